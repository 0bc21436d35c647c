# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![routed layout, run ah](runs/routed-ah.png)

The picture is the route stage's database of run ah, on the RTL of commit 6bf8e63, before its ECO rounds: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the decoder's routing (red) between them; it is the flow's own routing view of the final report.

**The design is not signed off.**
The RTL is frozen at commit 6bf8e63. Against the RTL of commit ea77af4, from which every routed layout so far was made, it mends four faults, each shown by a bench phase that fails on the older RTL: a test-input LLR of -32 stopped the simulation on an assertion of the APP load (run `clipped`), clearing CTRL.test_input while the frame sync was in lock misaligned every later frame (run `stream`), the code DLL wandered by up to 0.3 chip, lost lock and declared lock without a code with the data channel present, and it declared lock up to 0.3 chip off for a received code that did not start exactly in step, or never locked at 0.45 chip early (run `turnaround`, streams `range_late`, `range_early` and `range_moved`).
The code NCO's tick was also taken off a 32-bit carry path, with the same output at every edge.

Run ah ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)) takes this RTL from an empty build folder. Its route stage ended clean in 95.6 minutes, with no antenna violation left after two rounds, and `make final` read setup -0.55 ns on one endpoint; the ECO rounds were running when this was written, and the hand-off views, the sign-off run and the project's checks on its routed database follow in the next session. Sign-off's rtl check fails on its global route database, which it passed on run ag's: the registers that synthesis kept from merged sets are others than in run ag, so 205 RTL registers find no partner by name, and three registers are reported as differing, while gatesim passes 24 of 24 on the synthesized and global route netlists; this is open ahead of sign-off ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)).
Run ag ([runs/full-pass-ag.rst](runs/full-pass-ag.rst)), the layout of the RTL of commit f5c1a7f, which the DLL change superseded, carried the flow scripts of commit 986f1a3 through the route stage, `make final` and the ECO rounds, which last ran before at commit 8ba5081; its figures are in its record and are not a hand-off.

The last column of the table below gives the routed layouts of the RTL of commit ea77af4, none of which is a hand-off of the present RTL.
The best is run ae ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)), a second ECO round on run ad, which `signoff run signoff/walrus_mdm.toml -j 10 --record` judged SIGNOFF OPEN with 26 checks passed, drc, lvs, routing and antenna among them, and slack, electrical and clocks open; each open item stands in `signoff/pending` with its figure.
The earlier layouts are listed in [runs/runs.rst](runs/runs.rst) with their commits and records.

## Targets and results

| target | specification | run ah, RTL of commit 6bf8e63 | routed layout, RTL of commit ea77af4 |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | placement +0.009 ns (TNS 0); -1.34 ns and TNS -1.62 ns on the global route estimate after the route stage's repair; -0.55 ns on one endpoint in the final report of the route stage's database (`make final`, before ECO) | WNS -0.298 ns, 8 of 38,152 endpoints, TNS -0.889 ns (run ae, listed miss); run ad -0.289 ns on 13 endpoints |
| placement target | within 5% of the period (-0.42 ns) | met, +0.009 ns | met, -0.07 ns (run x) |
| hold at fast corner | 50 ps uncertainty | -0.091 ns, with setup -0.871 ns, 30 slew and 87 capacitance pins at the slow corner, on the route stage's database as the first ECO round measured it (capacitance scaled as sign-off scales it) | -0.062 ns on 6 scan inputs of Q store word 2, -0.037 ns typical, -0.013 ns slow (run ae, listed miss); met at every corner in both modes on run ad |
| APB clock | 20 ns, 600 ps uncertainty | +8.82 ns at placement | worst pclk path +8.28 ns (run v) |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | sdc, constrained and exceptions pass on the global placement of the same RTL (`make ci`) | pass on the routed layout (run ae) |
| outline | 1.5:1, long side east-west | 2635.7 x 1753.9 um core, 1.503:1 | the same |
| starting utilization | 56% | 56.1%; 65% after placement, 69% after the tree, 68% at global route | 69% routed (run v) |
| macros | ten of the new release, none withdrawn | ten placed, none withdrawn (floorplan check) | no RM_IHPSG13_2P_1024x32 in the netlist, database or GDS; signoff's macros check passes (run ae) |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 of 955 to 956 on clk, 1 of 99 on pclk | 20 of 933 to 934 and 1 of 99; the shift simulation passes every chain on the routed netlist (run ae) |
| clock skew and insertion, clk | 0.3 ns and 2.0 ns at the slow corner, 0.2 and 1.2 at the fast (clock check) | 0.668 and 3.438 ns slow, 0.641 and 1.778 ns fast on the tree database (placement parasitics); pclk skew 0.319 ns slow, 0.203 ns fast | 0.824 and 2.737 ns slow, 0.409 and 1.242 ns fast (run ae, listed miss) |
| clock slew | 150 ps at the typical corner (signoff clocks) | not yet measured | 264.83 ps on 12 of 18,773 register clock pins (run ae, listed miss) |
| SRAM early clock tap | 0.25 to 0.55 ns before the read registers at the slow corner, 0.10 to 0.40 at the fast (clock check) | every macro within the plan on the tree database (0.281 to 0.409 ns slow, 0.116 to 0.235 ns fast) | four macros at 0.208 to 0.247 ns slow, two at 0.070 ns fast (run ae, listed miss) |
| Q store and state region density | at most 70% (floorplan check) | 63.5% and 61.5% | 63.2% and 61.8% (run x) |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, no overflow at global route (11.87 m) | signoff's routing check passes (run ae) |
| detailed route | the router converges | clean after 10 iterations, about 55 min on 10 threads; the route stage with its two antenna rounds 95.6 min | clean after 14 iterations in 1 h 47 min on 12 threads (run aa) |
| antenna | no violation | 345 nets on the global routes, none after their repair; 197 on the detailed routes, 13 after the first round, none after the second | none (run ae) |
| slew and capacitance | Liberty limits | 30 slew and 87 capacitance pins at the slow corner on the route stage's database, before ECO | no slew pin, 1 capacitance pin at the slow corner, 613.2 fF against 600 fF (run ae, listed miss) |
| static IR drop | 3% per rail | not measured | ir passes; 0.06% on VDD and 0.07% on VSS on run v; power 107.18 mW on the bench's workload (run ae) |
| DRC | the kit's deck finds nothing | not run | no marker in the main, front-end, well and extra rule sets (run ae) |
| LVS | clean | not run | signoff's lvs check passes, 13 items, the SRAMs black boxes (run ae) |
| SRAM DOUT load after global route | at most 64 fF | 14.6 fF at most over the 576 nets | 16.2 fF (run y) |
| cycles per iteration, rate 1/2 | exactly 704 | 704 (bench) | 704 |
| cycles per iteration, rate 2/3 | exactly 704 | 704 (bench) | 704 |
| frame cycles | at most 9,062 | 7,736 (bench) | 7,736 |
| cells as placed | 32,000 planned (specification limit 64,000) | 88,308 (listed miss); 95,086 after the tree | 85,010 (run x) |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 97.9% of branches (bench) | 98.7% and 97.7% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 in control (bench) | 26 of 30, 18 of 20 |
| clock domain crossings | every crossing listed with its scheme | 8 of 8 on the global route database | 8 of 8 (run ae) |
| gate-level simulation | the bench on the synthesized and the final netlist, from random starts and all ones | 24 of 24 on the synthesized and global route netlists | 24 of 24 (run ae) |
| equivalence with the synthesized netlist and with the RTL | proved | equiv 6 of 6; rtl fails on the global route database (3,002 of 19,307 registers unproved or differing, 205 RTL registers unpaired), open | equiv 6 of 6, rtl 7 of 7 (run ae, against its own RTL) |

Runs: `ah` is the flow of commit 6bf8e63 from an empty build folder, `make grt FLOW_THREADS=6` and `make route FLOW_THREADS=10 ROUTE_THREADS=10`, with `make place-timing` and `make check-floorplan` on the placed database, `make check-clocks` on the tree database and `signoff run --only size,structure,equiv,rtl,crossings -D stage=grt` ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)); `bench` is `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants -j 6`, the step of `make ci` on a clean clone of commit c36d0d2; `ae` is the second ECO round and its metal-only stage of commit e2de06e on run ad's routed database, then `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift and withdrawn-macro checks ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)); `ag` (RTL of commit f5c1a7f) and `ad`, `aa`, `v`, `x` and `y` (RTL of commit ea77af4) are earlier runs, listed in [runs/runs.rst](runs/runs.rst) with their records.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

The RTL was first frozen at commit 557742c, again at commit ea77af4 for the five findings R11 to R15 of the review table in `doc/design_review.rst`, again at commit f5c1a7f for the first three faults above, and again at commit 6bf8e63 for the code DLL's lock off the received code.
A later RTL change needs a reason of the same kind: a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (twelve runs, all passing), the four-state check, constraints for both modes with the crossings listed, the flow from synthesis to GDS with the floorplan, power grid, scan, placement, tree, pre-route, antenna and ECO scripts, the scan shift simulation of every chain, and `signoff` runs on routed layouts of the RTL of commit ea77af4 in both modes, the last of which (run ae) passes drc, lvs, routing and antenna.

Open:

- the rtl check on run ah's netlist (three registers reported as differing and 2,999 unproved behind 205 unpaired RTL registers), to be settled before its sign-off run
- run ah, the layout of the present RTL: the ECO rounds (running when this was written), hand-off views, sign-off run and the project's checks on its routed database; on this machine the stages after global route take longer than one session (run ag's route stage 3 h 50 min with two antenna rounds, the two ECO rounds with their metal-only stages about 3 hours, a full sign-off run about 2 h 35 min, most of it drc)
- setup, hold, slew, capacitance and clock slew on the routed layout, which run ae misses by the figures above, each listed in `signoff/pending`
- `make views` writes a shift-mode SDC and shift-mode Liberty at each corner since commit 5388cf0, which so far ran only on a placed database in a scratch build; the views of runs eco2-x, eco3-x and ac were the functional ones alone
- `make signoff` from a clean checkout has not run as one command, because it takes more than one session
- clock skew and insertion delay against the plan, the early SRAM clock taps and the cell count (each listed in `signoff/pending` with its figure)

Known weaknesses, none of them a failing check:

- the carrier loop does not acquire at the reset gains below an Es/N0 of about 8 dB (noise sigma 250 at amplitude 200), far above where the code works
- the code DLL locks 27 to 66 dumps (about 28,000 to 68,000 cycles) after the enable in the air format; the bench asks lock within the first half of each stream, which its fixed streams meet, but 2 of 10 harness draws with the code in step locked later than 40,000 cycles (at most 52,208), so a new stream of 80,000 samples can fail on lock time alone; the harness sweep drew 10 streams for each start, so misses rarer than a few in a hundred would not have shown
- a received code whose phase steps by 6 to 16 samples before lock can lock with transitions up to 10 samples off (scratch runs of the `range_moved` stream with other steps); no bench stream holds such a step, since it would fail, and the specification states the condition
- the bench's checks of the DLL use five streams with the data channel and the code (two in step, one 0.3 chip late, one 0.45 chip early, one that moves 9 samples late before lock), two without the code and two of the code alone 100 ppm off its rate; four mutants survive, for which no port or register shows a difference: the schedule's `reading` stuck at 1 in its gap, the APB side's reset flag synchroniser and `u_adc.sample_q` without their reset, and an APP macro's B_MEN stuck at 1 (its idle writes land on words that are written again before they are read)
- the ranging code adds self-interference to the in-phase soft symbols
- the APP load takes 402 cycles, not the planned 240, so a frame writer stretches it by up to 11 cycles instead of 7
- the flow constrains `scan_en` at the functional period, so repair spends buffers on the scan-enable tree that shift mode at 40 ns does not need; run ah's tree report reads -4.17 ns on the scan enable of a Q store clock gate (run ag -2.68 ns)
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
