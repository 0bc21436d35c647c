# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![routed layout, run ae](runs/routed-ae.png)

The picture is the routed database of run ae, on the RTL of commit ea77af4: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the decoder's routing (red) between them; the picture is the flow's own routing view of the final report.

**The design is not signed off.**
The RTL is frozen at commit f5c1a7f. It mends three faults of the RTL of commit ea77af4, each shown by a bench phase that fails on that RTL: a test-input LLR of -32 stopped the simulation on an assertion of the APP load (run `clipped`), clearing CTRL.test_input while the frame sync was in lock misaligned every later frame (run `stream`), and with the data channel present the code DLL wandered by up to 0.3 chip, lost lock and declared lock without a code (run `turnaround`).
Run ag ([runs/full-pass-ag.rst](runs/full-pass-ag.rst)) takes this RTL from an empty build folder. Its detailed route ended with no violation after eighteen iterations, and sign-off's slack, electrical, clocks and antenna checks on that routed checkpoint (before antenna repair, fill and ECO) read setup -1.594 ns on 260 endpoints, hold -0.176 ns, 32 slew and 51 capacitance pins at the slow corner, typical clock slew 222 ps on 16 pins and 217 antenna nets, the misses that the ECO rounds are there to mend. Its first antenna round took 217 nets to 19 and rerouted clean; the second had not ended when the session closed, and its ECO rounds, hand-off views, full sign-off run and the project's checks on a routed database have not been run.

Every routed layout so far is of the RTL of commit ea77af4, so the figures of the routed design below are of that RTL, and none of those layouts is a hand-off of the present RTL.
The best is run ae ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)), a second ECO round on run ad, which `signoff run signoff/walrus_mdm.toml -j 10 --record` judged SIGNOFF OPEN with 26 checks passed, drc, lvs, routing and antenna among them, and slack, electrical and clocks open; each open item stands in `signoff/pending` with its figure.
The ECO rounds and metal-only stages (`flow/eco.tcl`, `flow/eco_fix.tcl`, `flow/rerouted_detours.py`) last ran at commit 8ba5081, on run ae and its rerun af; they stay in `make eco` and have not yet run on run ag.
The earlier layouts are listed in [runs/runs.rst](runs/runs.rst) with their commits and records.

## Targets and results

| target | specification | run ag, RTL of commit f5c1a7f | routed layout, RTL of commit ea77af4 |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | placement -0.041 ns (TNS -0.041 ns); -1.594 ns on 260 endpoints, TNS -50.93 ns, on the routed checkpoint before ECO | WNS -0.298 ns, 8 of 38,152 endpoints, TNS -0.889 ns (run ae, listed miss); run ad -0.289 ns on 13 endpoints |
| placement target | within 5% of the period (-0.42 ns) | met, -0.041 ns | met, -0.07 ns (run x) |
| hold at fast corner | 50 ps uncertainty | +0.05 ns after the tree's repair; -0.176 ns at the slow corner and -0.080 ns at the fast on SRAM data inputs, on the routed checkpoint before ECO | -0.062 ns on 6 scan inputs of Q store word 2, -0.037 ns typical, -0.013 ns slow (run ae, listed miss); met at every corner in both modes on run ad |
| APB clock | 20 ns, 600 ps uncertainty | +8.06 ns at placement | worst pclk path +8.28 ns (run v) |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | sdc, constrained and exceptions pass on the placed database (`signoff run --early`) | pass on the routed layout (run ae) |
| outline | 1.5:1, long side east-west | 2635.7 x 1753.9 um core, 1.503:1 | the same |
| starting utilization | 56% | 56.1%; 65% after placement, 68% at global route | 69% routed (run v) |
| macros | ten of the new release, none withdrawn | ten placed, none withdrawn (floorplan check) | no RM_IHPSG13_2P_1024x32 in the netlist, database or GDS; signoff's macros check passes (run ae) |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 of 939 to 940 on clk, 1 of 99 on pclk | 20 of 933 to 934 and 1 of 99; the shift simulation passes every chain on the routed netlist (run ae) |
| clock skew and insertion, clk | 0.3 ns and 2.0 ns at the slow corner, 0.2 and 1.2 at the fast (clock check) | 0.636 and 3.183 ns slow, 0.346 and 1.628 ns fast on the tree database (placement parasitics); pclk skew 0.247 ns fast | 0.824 and 2.737 ns slow, 0.409 and 1.242 ns fast (run ae, listed miss) |
| clock slew | 150 ps at the typical corner (signoff clocks) | 222.16 ps on 16 of 18,889 register clock pins, on the routed checkpoint before ECO | 264.83 ps on 12 of 18,773 register clock pins (run ae, listed miss) |
| SRAM early clock tap | 0.25 to 0.55 ns before the read registers at the slow corner, 0.10 to 0.40 at the fast (clock check) | every macro within the plan on the tree database (0.313 to 0.476 ns slow, 0.111 to 0.223 ns fast) | four macros at 0.208 to 0.247 ns slow, two at 0.070 ns fast (run ae, listed miss) |
| Q store and state region density | at most 70% (floorplan check) | 63.3% and 61.7% | 63.2% and 61.8% (run x) |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, no overflow at global route (11.46 m) | signoff's routing check passes (run ae) |
| detailed route | the router converges | clean after 18 iterations, 1 h 56 min on 12 threads | clean after 14 iterations in 1 h 47 min on 12 threads (run aa) |
| antenna | no violation | 507 nets on the global routes, 335 after their repair, 217 on the routed checkpoint; the route stage's antenna rounds not ended | none (run ae) |
| slew and capacitance | Liberty limits | 32 slew and 51 capacitance pins at the slow corner on the routed checkpoint before ECO | no slew pin, 1 capacitance pin at the slow corner, 613.2 fF against 600 fF (run ae, listed miss) |
| static IR drop | 3% per rail | not measured | ir passes; 0.06% on VDD and 0.07% on VSS on run v; power 107.18 mW on the bench's workload (run ae) |
| DRC | the kit's deck finds nothing | not run | no marker in the main, front-end, well and extra rule sets (run ae) |
| LVS | clean | not run | signoff's lvs check passes, 13 items, the SRAMs black boxes (run ae) |
| SRAM DOUT load after global route | at most 64 fF | 15.8 fF at most over the 576 nets | 16.2 fF (run y) |
| cycles per iteration, rate 1/2 | exactly 704 | 704 (bench) | 704 |
| cycles per iteration, rate 2/3 | exactly 704 | 704 (bench) | 704 |
| frame cycles | at most 9,062 | 7,736 (bench) | 7,736 |
| cells as placed | 32,000 planned (specification limit 64,000) | 85,430 (listed miss); 90,983 after the tree, 92,369 at global route | 85,010 (run x) |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 97.9% of branches (bench) | 98.7% and 97.7% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 in control (bench) | 26 of 30, 18 of 20 |
| clock domain crossings | every crossing listed with its scheme | 8 of 8 on the global route database | 8 of 8 (run ae) |
| gate-level simulation | the bench on the synthesized and the final netlist, from random starts and all ones | not run | 24 of 24 (run ae) |
| equivalence with the synthesized netlist and with the RTL | proved | equiv 6 of 6, rtl 7 of 7 (2 of 60,206 points on 20,000 random cycles) on the global route database | equiv 6 of 6, rtl 7 of 7 (run ae, against its own RTL) |

Runs: `ag` is the flow of commit 884e013 (RTL of f5c1a7f) from an empty build folder, `make grt FLOW_THREADS=8` and `make route FLOW_THREADS=12 ROUTE_THREADS=12`, with `make place-timing`, `make check-floorplan`, `make check-clocks` on the tree database, `signoff run --early` on the placed database, `signoff run --only size,structure,equiv,rtl,crossings -D stage=grt` and `signoff run --only slack,electrical,clocks,antenna -D stage=drt` on a copy of the route stage's routed checkpoint ([runs/full-pass-ag.rst](runs/full-pass-ag.rst)); `bench` is `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants -j 6`, the step of `make ci` on a clean clone of commit f9780e6; `ae` is the second ECO round and its metal-only stage of commit e2de06e on run ad's routed database, then `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift and withdrawn-macro checks ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)); `ad`, `aa`, `v`, `x` and `y` are earlier runs on the RTL of commit ea77af4, listed in [runs/runs.rst](runs/runs.rst) with their records.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

The RTL was first frozen at commit 557742c, again at commit ea77af4 for the five findings R11 to R15 of the review table in `doc/design_review.rst`, and again at commit f5c1a7f for the three faults above.
A later RTL change needs a reason of the same kind: a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (twelve runs, all passing), the four-state check, constraints for both modes with the crossings listed, the flow from synthesis to GDS with the floorplan, power grid, scan, placement, tree, pre-route, antenna and ECO scripts, the scan shift simulation of every chain, and `signoff` runs on routed layouts of the RTL of commit ea77af4 in both modes, the last of which (run ae) passes drc, lvs, routing and antenna.

Open:

- run ag, the layout of the present RTL: its route stage, ECO rounds, hand-off views, sign-off run and the project's checks on its routed database; on this machine the stages after global route take longer than one session (run aa's route stage 1 h 47 min, the two ECO rounds with their metal-only stages about 3 hours, a full sign-off run about 2 h 35 min, most of it drc)
- setup, hold, slew, capacitance and clock slew on the routed layout, which run ae misses by the figures above, each listed in `signoff/pending`
- `make views` writes a shift-mode SDC and shift-mode Liberty at each corner since commit 5388cf0, which so far ran only on a placed database in a scratch build; the views of runs eco2-x, eco3-x and ac were the functional ones alone
- `make signoff` from a clean checkout has not run as one command, because it takes more than one session
- clock skew and insertion delay against the plan, the early SRAM clock taps and the cell count (each listed in `signoff/pending` with its figure)

Known weaknesses, none of them a failing check:

- the carrier loop does not acquire at the reset gains below an Es/N0 of about 8 dB (noise sigma 250 at amplitude 200), far above where the code works
- the code DLL keeps a transition of `tx_range_chip` within 1/25 chip of the received code from lock on only when the received code starts in step with the local code; with the data channel present a code that starts further off is pulled in at about one sample in 200,000 cycles and can lock before it is within the tolerance, and the bench's workload stream, which starts about 0.58 chip off, locks about 5 samples off after one slip (Walrus-MDM specification, section Code DLL)
- the bench's checks of the DLL use two streams with the data channel and the code, two without the code and two of the code alone 100 ppm off its rate; four mutants survive, for which no port or register shows a difference: the schedule's `reading` stuck at 1 in its gap, the APB side's reset flag synchroniser and `u_adc.sample_q` without their reset, and an APP macro's B_MEN stuck at 1 (its idle writes land on words that are written again before they are read)
- the ranging code adds self-interference to the in-phase soft symbols
- the APP load takes 402 cycles, not the planned 240, so a frame writer stretches it by up to 11 cycles instead of 7
- the flow constrains `scan_en` at the functional period, so repair spends buffers on the scan-enable tree that shift mode at 40 ns does not need; run ag's tree report reads -0.60 ns on such pins
- in a four-state simulation the demodulator's datapath flops without reset hold unknowns until CTRL.demod_en has been low for about 40 cycles after reset
- the RTL assertions of the decoder and the channel buffer are guarded by the reset alone, so an RTL simulation from an all-ones start fires them before the reset has acted (the gate-level runs carry no assertions)
- the bench reads STATUS.symbol_locked nowhere
- the first tie pass, ahead of the main placement, keeps the older column grouping, because row-ordered groups made the routability-driven placement diverge (run place-h); only the later pass groups by rows
- the global placement with the region strips comes close to diverging: it falls back to an earlier iteration at about 410 (runs s and u), and with the APP channels blocked as well it did diverge (run t)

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
| `make cts`, `grt`, `route`, `final`, `eco` | the back end, each stage saving a database |
| `make views` | the hand-off views: GDS, LEF abstract, netlist, the functional and shift-mode SDC, and at each corner the SPEF and the functional and shift-mode Liberty |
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
| `model/` | codes, bit-accurate decoder model, encoder, signal generator, cycle model of the receive chain, case generator |
| `tests/cases/` | test inputs written by the project (generated by `model/make_cases.py`, or bad inputs of the project's own checks) |
| `flow/` | platform setup, constraints, ORFS configuration and hooks |
| `tools/` | schedule generator, floorplan, clock, scan and withdrawn-macro checks, CI steps, tile counts of cells and router violations, cell shares per column of the placement regions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
