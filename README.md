# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![routed layout, run g](runs/routed.png)

The picture is the routed database of run g: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the Q store and state bank regions (blue) in the decoder area, with their read logic inside them, all under fill.

**The design is not signed off.**
Run g carried the RTL of commit ea77af4 from a clean build through synthesis, placement, clock tree, global route with no overflow, and a detailed route that was stopped after its first iteration with 93,222 router violations, to GDS, and `signoff run` judged that layout in both modes at every corner ([runs/full-pass-g.rst](runs/full-pass-g.rst)); all 34 checks ended, in 79 minutes, and the verdict is SIGNOFF FAIL, with drc failing and routing, lvs, antenna, slack, electrical, clocks and mutants open.
The router's markers there followed the cell density, which reached 80% to 100% of the rows in the Q store and state regions after the tree.

Run u, on the same RTL, keeps other logic out of 60% of each region during global placement, sizes the clock leaves for slew and repairs timing before detailed routing ([runs/full-pass-s.rst](runs/full-pass-s.rst)).
Its regions run at 64% and 61% after global placement, global routing ends without overflow, setup is -0.14 ns after the pre-route repair, and the detailed router, which had stopped runs m and g with tens of thousands of violations, ended with none after 20 iterations (83,326 after its first). The stage then stopped in its antenna repair, whose diodes found no free site beside the fill placed before routing, and wrote no database, so run u has no routed layout and no signoff run has judged it. Antenna repair now runs in a hook of the project's own that saves the routed database first and takes the fill out for the diodes.
Every miss of run g is listed in `signoff/pending` with its figure.
The earlier full pass, run m on the RTL of commit 557742c, is recorded in [runs/full-pass.rst](runs/full-pass.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | WNS -3.41 ns, 961 of 38,151 endpoints, on the layout routed for one iteration without the pre-route repair (listed miss); -0.20 ns after the tree on placement parasitics | g |
| placement target | within 5% of the period (-0.42 ns) | met (-0.20 ns, TNS -0.55 ns); 0.00 ns after the tree, -0.61 ns at global route and -0.14 ns after the pre-route repair | u |
| hold at fast corner | 50 ps uncertainty | -0.109 ns, 170 endpoints, Q store scan inputs (-0.261 ns and 125 at the slow corner; listed miss) | g |
| APB clock | 20 ns, 600 ps uncertainty | worst pclk path +8.87 ns setup at the slow corner, +0.015 ns hold at the fast | g |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | sdc, constrained and exceptions pass on the routed layout | g |
| outline | 1.5:1, long side east-west | 2635.7 x 1753.9 um core, 1.503:1 | g |
| starting utilization | 56% | 56.1% (64% after placement, 68% after routing) | g |
| macros | ten of the new release, none withdrawn | ten placed; no RM_IHPSG13_2P_1024x32 in the netlist, database or GDS; signoff's macros check passes | g |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 x 933 to 934 on clk, 1 x 99 on pclk; the shift simulation passes every chain on the routed netlist | g |
| clock skew and insertion, clk | 0.3 ns and 2.0 ns at the slow corner, 0.2 and 1.2 at the fast (clock check) | 1.038 and 2.62 ns slow, 0.462 and 1.216 ns fast (listed miss) | g |
| clock slew | 150 ps at the typical corner (signoff clocks) | 332 ps, 5,813 of 18,773 register clock pins over, behind resized leaf buffers (listed miss) | g |
| SRAM early clock tap | 0.25 to 0.55 ns before the read registers (clock check) | 0.188 to 0.284 ns at the slow corner, u_msg0_2 -0.081 ns (listed miss) | g |
| Q store and state region density | at most 70% (floorplan check, for the plan's datapath at about 60%) | 63.9% and 60.9% after global placement (run g: 75.9% and 75.4%) | u |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, no overflow at global route; the detailed route, stopped after one iteration, leaves 93,222 router violations, and signoff's routing check finds 35,119 markers, 18,310 of them shorts (listed miss) | g |
| global and detailed route of run u | no overflow, the router converges | no overflow at global route, 11.64 m; router violations 83,326, 34,386, 31,513, 4,353, 1,655, 753, 457, 273, 169, 149, 80, 75, 75, 22, 21, 21, 2, 2, 2, 0 after iterations 0 to 19; 9.55 m of wire, 823,572 vias; the stage then stopped in antenna repair and wrote no database | u |
| antenna | no violation | 514 nets, with repair after routing switched off (listed miss) | g |
| slew and capacitance | Liberty limits | 262 slew and 60 capacitance pins over at the slow corner (listed miss) | g |
| static IR drop | 3% per rail | 0.05% on VDD and VSS, fed over their TopMetal1 pins | g |
| DRC | the kit's deck finds nothing | 14,615 markers, all on the routing layers and vias, from the unfinished route; front-end, well and extra rule sets clean (listed miss) | g |
| LVS | clean | 3,378 shorts and 87 wires touching the channel buffer macro's inner Metal2, from the unfinished route (listed miss) | g |
| SRAM DOUT load after global route | at most 64 fF | 51.9 fF at most on 576 nets (run g: 13.8 fF) | u |
| cycles per iteration, rate 1/2 | exactly 704 | 704 | bench |
| cycles per iteration, rate 2/3 | exactly 704 | 704 | bench |
| frame cycles | at most 9,062 | 7,736 | bench |
| cells as placed | 32,000 planned (limit file bar 64,000) | 84,807 (69,606 synthesized without buffers and ties), 91,652 after the tree (listed miss) | u |
| RTL coverage | 90% of lines and branches | passed (98.7% lines, 97.7% branches) | bench |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30, control 18 of 20 (listed miss) | g |
| clock domain crossings | every crossing listed with its scheme | 8 of 8 items pass on the routed layout | g |
| gate-level simulation | the bench on the synthesized and the final netlist, from random starts and all ones | 24 of 24 items pass | g |
| equivalence with the synthesized netlist and with the RTL | proved | equiv 6 of 6; rtl 7 of 7, 2 of 59,858 points on 20,000 random cycles | g |

Runs: `u` is the flow of commit b61002e on the RTL of commit ea77af4 ([runs/full-pass-s.rst](runs/full-pass-s.rst)), with the flow's own reports and the floorplan check; `g` is `signoff run signoff/walrus_mdm.toml -D stage=final --record` on the layout of run g (RTL of commit ea77af4, flow of commit 8822d14, [runs/full-pass-g.rst](runs/full-pass-g.rst)), together with the project's clock, scan shift and withdrawn-macro checks on the same layout; `bench` is the `signoff run --only lock,design,bench,coverage,mutants` step of `make ci` on a clean clone of commit 560c81a; the earlier layout runs are listed in [runs/runs.rst](runs/runs.rst) with their commits and records.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

The RTL was frozen at commit 557742c and changed after that only for the five findings of a second reading of the plan (R11 to R15 in the review table of `doc/design_review.rst`), each shown by a test that failed on the frozen RTL: the transmit NCO keeps every fraction bit of its step (run `turnaround`), the core reset reaches the core and the east port only at `clk` edges (run `reset_beat`), the APB bridge answers from its synchronized copy of the core reset flag only, and `parity_ok` needs the last iteration to leave every hard decision as read (run `early_stop`). The RTL is frozen again at commit ea77af4.
A later RTL change needs a reason of the same kind: a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (twelve runs, all passing), the four-state check, constraints for both modes with the crossings listed, the flow from synthesis to GDS with the floorplan, power grid, scan, placement, tree and pre-route scripts, the scan shift simulation of every chain, and `signoff` runs on routed layouts in both modes (runs m and g).

Open:

- run u: the detailed route ended with no violation, and the stage then stopped in its antenna repair (DPL-0036 on 944 diodes, 542 antenna nets) without writing a database; the new hook (`flow/post_detail_route.tcl`) placed all 745 diodes of a trial on run g's routed database but has not yet run in a flow stage, so the route, final reports, ECO stage, views and a signoff run must be redone, and the signoff figures in `signoff/pending` are still those of run g
- the ECO stage (`flow/eco.tcl`) has not run on any routed database, so `make signoff` and `make views` are not shown to work from a clean checkout; the views script alone wrote the SDC, netlist, LEF abstract and the slow-corner SPEF and Liberty from run g's final database, about two minutes a step, and its typical and fast steps have not run
- mutants: 22 of 30 caught, against 26; every survivor was traced through all twelve bench runs and none changes a value that the specification defines at the ports ([runs/mutants.rst](runs/mutants.rst)), so no bench run can be written against them until the specification gives the demodulator's arithmetic and the symbol lock thresholds
- clock skew and insertion delay against the plan, the early SRAM clock taps and the cell count (each listed in `signoff/pending` with its figure)

Known weaknesses, none of them a failing check:

- the carrier loop does not acquire at the reset gains below an Es/N0 of about 8 dB (noise sigma 250 at amplitude 200), far above where the code works
- the code DLL's serial search is slow, so the testbench starts the received code within half a chip of the local reference; its arm sums wrap if 2^integration x samples a chip exceeds 32,768
- the ranging code adds self-interference to the in-phase soft symbols
- the APP load takes 402 cycles, not the planned 240, so a frame writer stretches it by up to 11 cycles instead of 7
- the flow constrains `scan_en` at the functional period, so repair spends buffers on the scan-enable tree that shift mode at 40 ns does not need
- in a four-state simulation the demodulator's datapath flops without reset hold unknowns until CTRL.demod_en has been low for about 40 cycles after reset
- the decoder's RTL assertions are guarded by the reset alone, so an RTL simulation from an all-ones start fires them before the reset has acted (the gate-level runs carry no assertions)
- the bench reads STATUS.symbol_locked nowhere, and STATUS.code_locked only through `tx_range_en`
- the first tie pass, ahead of the main placement, keeps the older column grouping, because row-ordered groups made the routability-driven placement diverge (run place-h); only the later pass groups by rows
- the clock tree's typical-corner slew estimate exceeds 150 ps on some register and SRAM clock pins, behind leaf buffers that drive 450 to 830 um of wire (runs cts-b to cts-e); run u gives sg13g2_buf_8 to the leaves over 150 ps at the slow corner on placement parasitics, which is an estimate, not the routed slew
- the global placement with the region strips comes close to diverging: it falls back to an earlier iteration at about 410 (runs s and u), and with the APP channels blocked as well it did diverge (run t)
- the early tap of message macro u_msg0_2 comes after its read registers, because no tree net near it with a free fanout arrives early enough (runs m and g)

## Running it

The test command is `make ci`, which `.ci/run` calls after installing what it uses.
It runs the schedule proof, `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database, and ends with a line `N passed, N failed`.
Every check that the project writes is also run once on its bad input there.

| target | what it does |
|---|---|
| `make cases` | writes `tests/cases/` from the model |
| `make schedule` | writes the decoder's schedule ROM and proves it |
| `make bench` | the testbench through `signoff` |
| `make xcheck` | the four-state Icarus run |
| `make synth`, `floorplan`, `place` | the flow, each stage saving a database in `build/walrus_mdm/` |
| `make flow-ci` | the flow through global placement, with the floorplan check |
| `make check-floorplan`, `place-timing` | floorplan targets and slow-corner timing of the placed database |
| `make cts`, `grt`, `route`, `final`, `eco`, `views` | the back end and the hand-off views |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the project's own checks |

All results go to `build/`, which may be a link to a folder elsewhere.

The project needs these tools, found on the path or through the usual variables:

- `signoff`, the sign-off command, which judges everything that the project builds
- OpenROAD-flow-scripts at `$FLOW_HOME`, with OpenROAD and Yosys (read_slang built in)
- the IHP SG13G2 PDK at `$PDK_ROOT`, with the sg13g2_stdcell library and the new sg13g2_sram release
- Verilator, Icarus Verilog, KLayout with its Python module at `$PYTHON_EXE`
- Python 3 with NumPy

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `ldpc_schedule_rom.svh` is generated by `tools/ldpc_schedule.py` |
| `tb/` | the testbench |
| `model/` | codes, bit-accurate decoder model, encoder, signal generator, case generator |
| `tests/cases/` | test inputs written by the project (generated by `model/make_cases.py`, or bad inputs of the project's own checks) |
| `flow/` | platform setup, constraints, ORFS configuration and hooks |
| `tools/` | schedule generator, floorplan, clock, scan and withdrawn-macro checks, CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
