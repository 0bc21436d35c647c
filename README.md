# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![routed layout, run ah](runs/routed-ah.png)

The picture is run ah's routed layout as handed over (the chain stage after its two ECO rounds), on the RTL of commit 6bf8e63: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the decoder's routing (red) between them; it is the flow's own routing view of the chain stage's final report.

**The design is not signed off.**
The RTL is frozen at commit 537873b.
It differs from the RTL of commit 6bf8e63, whose layout (run ah) is the last one finished, in the code DLL alone.
The code DLL steers its narrow gears on transition taps, which the data channel barely reaches, and it locks within 1/25 chip of the received code after a start anywhere within half a chip or a phase step before lock ([runs/code-dll-taps.rst](runs/code-dll-taps.rst), [runs/code-dll-lock.rst](runs/code-dll-lock.rst)).
Run aj, the layout of this RTL from an empty build folder ([runs/full-pass-aj.rst](runs/full-pass-aj.rst)), passed placement (worst setup slack -0.046 ns, floorplan check passed) and global route (no overflow, 11.69 m of wire; rtl 7 of 7, equiv 6 of 6 and gatesim 24 of 24 on its netlist). Its route stage took 143 minutes and left setup at -1.36 ns on 382 endpoints, hold at -0.054 ns at the fast corner and 6 antenna nets by sign-off's count, with drc, lvs, routing and macros passing; its first ECO round routed clean with no antenna net and left the flow's final report at -1.23 ns, and the round's metal-only stage was running when the run was stopped to land within the session.
Until run aj has been through its ECO rounds, views and a full sign-off run, the picture, the table of targets and the rows of `signoff/pending` are those of run ah, whose code DLL can lock off the received code after a phase step before lock and can fail to lock from a start 0.37 chip early or more.

The RTL of commit 6bf8e63, against that of commit ea77af4, from which the routed layouts up to run ae were made, mended four faults, each shown by a bench phase that fails on the older RTL: a test-input LLR of -32 stopped the simulation on an assertion of the APP load (run `clipped`), clearing CTRL.test_input while the frame sync was in lock misaligned every later frame (run `stream`), the code DLL wandered by up to 0.3 chip, lost lock and declared lock without a code with the data channel present, and it declared lock up to 0.3 chip off for a received code that did not start exactly in step, or never locked at 0.45 chip early (run `turnaround`, streams `range_late`, `range_early` and `range_moved`).
The code NCO's tick was also taken off a 32-bit carry path, with the same output at every edge.

Run ah ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)) takes the RTL of commit 6bf8e63 from an empty build folder to the layout that `make eco` hands over: the route stage (clean in 95.6 minutes, no antenna violation left), two ECO rounds with their metal-only stages, and a chain stage (`flow/eco_chains.tcl`) that cuts to its first cell each chain of rebuffer cells that the route stage's pre-route repair left; one such chain of 43 cells had cost a carrier loop path 4.6 ns. `signoff run signoff/walrus_mdm.toml -j 10 --record` on the chain stage (commit 3beabf7) ended SIGNOFF OPEN: 25 checks passed, drc, lvs, routing, antenna, ir, rtl, equiv and gatesim among them, and slack, electrical and clocks open, with every failing item under a row of `signoff/pending`. The open items are setup at the slow corner in functional mode, -0.056 ns on 2 of 39,009 endpoints, 0.109 ns in all, from u_demod.middle_sum[1] to u_demod.symbol_locked, one capacitance pin at 301.4 fF against 300 fF, and register clock slew at the typical corner, 186.02 ps against 150 ps on 7 of 19,202 pins; each stands in `signoff/pending` with its figure. The project's clock check on the same database fails on skew and insertion delay as planned and on two macros' early clock taps, each listed too. Sign-off's rtl check passes there with two RTL registers listed under `[[retimed]]`, since synthesis merged or re-encoded them under other flop names ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)).
Run ag ([runs/full-pass-ag.rst](runs/full-pass-ag.rst)), the layout of the RTL of commit f5c1a7f, which the DLL change superseded, carried the flow scripts of commit 986f1a3 through the route stage, `make final` and the ECO rounds, which last ran before at commit 8ba5081; its figures are in its record and are not a hand-off.

The last column of the table below gives the routed layouts of the RTL of commit ea77af4, none of which is a hand-off of the present RTL.
The best is run ae ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)), a second ECO round on run ad, which `signoff run signoff/walrus_mdm.toml -j 10 --record` judged SIGNOFF OPEN with 26 checks passed, drc, lvs, routing and antenna among them, and slack, electrical and clocks open; each open item stands in `signoff/pending` with its figure.
The earlier layouts are listed in [runs/runs.rst](runs/runs.rst) with their commits and records.

## Targets and results

| target | specification | run ah, RTL of commit 6bf8e63 | routed layout, RTL of commit ea77af4 |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | -0.056 ns on 2 of 39,009 endpoints, 0.109 ns in all, from u_demod.middle_sum[1] to u_demod.symbol_locked on the routed layout (chain stage, sign-off); -0.256 ns on 3 endpoints after the second ECO round, before the chain stage; placement +0.009 ns | WNS -0.298 ns, 8 of 38,152 endpoints, TNS -0.889 ns (run ae, listed miss); run ad -0.289 ns on 13 endpoints |
| placement target | within 5% of the period (-0.42 ns) | met, +0.009 ns | met, -0.07 ns (run x) |
| hold at fast corner | 50 ps uncertainty | +0.006 ns at the fast corner, met at every corner in both modes (chain stage, sign-off) | -0.062 ns on 6 scan inputs of Q store word 2, -0.037 ns typical, -0.013 ns slow (run ae, listed miss); met at every corner in both modes on run ad |
| APB clock | 20 ns, 600 ps uncertainty | met (sign-off, chain stage) | worst pclk path +8.28 ns (run v) |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | sdc, constrained and exceptions pass on the routed layout (chain stage) | pass on the routed layout (run ae) |
| outline | 1.5:1, long side east-west | 2635.7 x 1753.9 um core, 1.503:1 | the same |
| starting utilization | 56% | 56.1%; 65% after placement, 69% after the tree, 68% routed (sign-off's utilisation figure 68.3%) | 69% routed (run v) |
| macros | ten of the new release, none withdrawn | ten placed, none withdrawn: the withdrawn-macro check passes on the routed netlist, database and GDS, and signoff's macros check passes | no RM_IHPSG13_2P_1024x32 in the netlist, database or GDS; signoff's macros check passes (run ae) |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 of 955 to 956 on clk, 1 of 99 on pclk; the shift simulation passes every chain on the routed netlist | 20 of 933 to 934 and 1 of 99; the shift simulation passes every chain on the routed netlist (run ae) |
| clock skew and insertion, clk | 0.3 ns and 2.0 ns at the slow corner, 0.2 and 1.2 at the fast (clock check) | 0.892 and 3.157 ns slow, 0.393 and 1.422 ns fast on the routed layout (clock check, listed miss); pclk skew 0.443 ns slow, 0.229 ns fast | 0.824 and 2.737 ns slow, 0.409 and 1.242 ns fast (run ae, listed miss) |
| clock slew | 150 ps at the typical corner (signoff clocks) | 186.02 ps on 7 of 19,202 register clock pins (listed miss) | 264.83 ps on 12 of 18,773 register clock pins (run ae, listed miss) |
| SRAM early clock tap | 0.25 to 0.55 ns before the read registers at the slow corner, 0.10 to 0.40 at the fast (clock check) | u_app0 0.197 ns and u_msg1_1 0.153 ns slow, 0.097 and 0.068 ns fast; the other eight within the plan (clock check, listed miss) | four macros at 0.208 to 0.247 ns slow, two at 0.070 ns fast (run ae, listed miss) |
| Q store and state region density | at most 70% (floorplan check) | 63.5% and 61.5% | 63.2% and 61.8% (run x) |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5; signoff's routing check passes | signoff's routing check passes (run ae) |
| detailed route | the router converges | clean after 10 iterations, about 55 min on 10 threads; the route stage with its two antenna rounds 95.6 min; the ECO rounds and chain stage left no router violation | clean after 14 iterations in 1 h 47 min on 12 threads (run aa) |
| antenna | no violation | none (signoff's antenna check, routed layout) | none (run ae) |
| slew and capacitance | Liberty limits | no slew pin; 1 capacitance pin, u_decoder.u_msg1_1.rdata[26] at 301.4 fF against 300 fF (listed miss) | no slew pin, 1 capacitance pin at the slow corner, 613.2 fF against 600 fF (run ae, listed miss) |
| static IR drop | 3% per rail | ir passes, 0.10% (power 107.85 mW on the bench's workload) | ir passes; 0.06% on VDD and 0.07% on VSS on run v; power 107.18 mW on the bench's workload (run ae) |
| DRC | the kit's deck finds nothing | no marker from the kit's deck (862 rules) on the routed GDS; the GDS holds every shape and cell of the database | no marker in the main, front-end, well and extra rule sets (run ae) |
| LVS | clean | signoff's lvs check passes, 13 items, the SRAMs black boxes | signoff's lvs check passes, 13 items, the SRAMs black boxes (run ae) |
| SRAM DOUT load after global route | at most 64 fF | 14.6 fF at most over the 576 nets | 16.2 fF (run y) |
| cycles per iteration, rate 1/2 | exactly 704 | 704 (bench) | 704 |
| cycles per iteration, rate 2/3 | exactly 704 | 704 (bench) | 704 |
| frame cycles | at most 9,062 | 7,736 (bench) | 7,736 |
| cells as placed | 32,000 planned (specification limit 64,000) | 88,308 (listed miss); 95,086 after the tree; 97,654 in the routed layout (sign-off's count) | 85,010 (run x) |
| RTL coverage | 90% of lines and branches | 98.7% of lines, 97.9% of branches (bench) | 98.7% and 97.7% |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 in control (bench) | 26 of 30, 18 of 20 |
| clock domain crossings | every crossing listed with its scheme | 8 of 8 on the routed layout | 8 of 8 (run ae) |
| gate-level simulation | the bench on the synthesized and the final netlist, from random starts and all ones | 24 of 24 on the synthesized and routed netlists | 24 of 24 (run ae) |
| equivalence with the synthesized netlist and with the RTL | proved | equiv 6 of 6; rtl 7 of 7, with u_bridge.state and u_decoder.read_group_d compared over its random runs (`[[retimed]]`) | equiv 6 of 6, rtl 7 of 7 (run ae, against its own RTL) |

Runs: `aj` is the flow of commit 537873b from an empty build folder, recorded in [runs/full-pass-aj.rst](runs/full-pass-aj.rst) and not yet through sign-off; `ai` is the flow of commit 37266b6, superseded by the RTL of commit 537873b and stopped in its first ECO round ([runs/full-pass-ai.rst](runs/full-pass-ai.rst)); `ah` is the flow of commit 6bf8e63 from an empty build folder, `make grt FLOW_THREADS=6` and `make route FLOW_THREADS=10 ROUTE_THREADS=10`, then the two ECO rounds with the scripts of commit 652817a on 12 threads and the chain stage of commit 3beabf7 on 4 threads, then `make views`, `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift, withdrawn-macro and four-state checks on the chain stage's database; `make place-timing` and `make check-floorplan` ran on its placed database ([runs/full-pass-ah.rst](runs/full-pass-ah.rst)); `bench` is `signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants -j 6`, the step of `make ci` on a clean clone of commit c36d0d2; `ae` is the second ECO round and its metal-only stage of commit e2de06e on run ad's routed database, then `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift and withdrawn-macro checks ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)); `ag` (RTL of commit f5c1a7f) and `ad`, `aa`, `v`, `x` and `y` (RTL of commit ea77af4) are earlier runs, listed in [runs/runs.rst](runs/runs.rst) with their records.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

The RTL was first frozen at commit 557742c, again at commit ea77af4 for the five findings R11 to R15 of the design review's table of findings, again at commit f5c1a7f for the first three faults above, again at commit 6bf8e63 for the code DLL's lock off the received code, again at commit 37266b6 for the code DLL's lock off the received code after a phase step before lock, and again at commit 537873b for the code DLL's late lock or none from a start 0.28 to 0.48 chip early and after a phase step before lock.
A later RTL change needs a reason of the same kind: a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (twelve runs, all passing), the four-state check, constraints for both modes with the crossings listed, the flow from synthesis to GDS with the floorplan, power grid, scan, placement, tree, pre-route, antenna and ECO scripts, the scan shift simulation of every chain, the hand-off views in both modes at every corner on run ah's routed layout, and a full `signoff` run in both modes on that layout (run ah, RTL of commit 6bf8e63), which passes drc, lvs, routing, antenna, rtl, equiv and gatesim.

Open:

- the layout of the present RTL: run aj's ECO rounds, chain stage, `make views`, the full sign-off run and the project's scan shift, clock, withdrawn-macro and four-state checks on its routed layout have not run to their end; until they have, the table's figures are those of run ah
- the code DLL misses the specification's lock time of about 66 dumps (68,000 cycles) for a start within half a chip in 23 of the 390 air-format starts of run dll-lock ([runs/code-dll-lock.rst](runs/code-dll-lock.rst)), about one in seventeen, the latest after 90,083 cycles; with the data channel present, gear 0 can hand over a code 4 to 11 samples off, beyond the narrow gears' reach, and gear 3 sends it back; every lock in that run was within 1/25 chip and was kept, and the 116 phase steps locked within 119,806 cycles against 123,000
- setup at the slow corner in functional mode (-0.056 ns on 2 of 39,009 endpoints, 0.109 ns in all, from u_demod.middle_sum[1] to u_demod.symbol_locked), one capacitance pin at 301.4 fF against 300 fF, and register clock slew at the typical corner (186.02 ps on 7 pins) on run ah's routed layout, each listed in `signoff/pending`; a further ECO round from the chain stage, or a route stage whose pre-route repair leaves no rebuffer chain, is next
- the pre-route hook's setup repair (`flow/pre_detail_route.tcl`) still strings rebuffer chains, which the chain stage cuts after the ECO rounds; taking them out in the hook itself needs a new route stage and has not run
- `make signoff` from a clean checkout has not run as one command, because it takes more than one session (on this machine run ah's route stage took 95.6 minutes, the ECO rounds 99, the chain stage 19, a full sign-off run one to one and three quarter hours, most of it drc)
- the rtl check pairs two RTL registers with no netlist flop by name (the third read group stage, merged with the read slot stage, and the APB bridge's state, in four flops), so they rest on its random runs, not on proof; a synthesis that keeps the flops' RTL names would let them be proved, and needs a new layout
- clock skew and insertion delay against the plan, the early SRAM clock taps and the cell count (each listed in `signoff/pending` with its figure)

Known weaknesses, none of them a failing check:

- the carrier loop does not acquire at the reset gains below an Es/N0 of about 8 dB (noise sigma 250 at amplitude 200), far above where the code works
- the bench's checks of the DLL use fifteen streams with the data channel and the code (two in step, one 0.3 chip late, seven 0.23 to 0.48 chip early, four whose code moves before lock by 9, 15 and 16 samples late and 11 early, and one that steps 11 samples early at edge 19,187), two without the code and three of the code alone, 100 ppm fast, 100 ppm slow and 60 ppm fast with a move of 6 samples after lock; they lock 27,630 to 79,865 cycles after the enable; four mutants survive, for which no port or register shows a difference: the schedule's `reading` stuck at 1 in its gap, the core's synchroniser of the reset flag and `u_adc.sample_q` without their reset, and an APP macro's B_MEN stuck at 1 (its idle writes land on words that are written again before they are read)
- the bench holds a start to edge 68,000 as a strict bound, which the specification states as an approximate figure that some data sequences miss, and its five early starts are draws of run dll-lock that lock within it; the step stream `range_step_early_tuned`, the specification's case of an 11-sample step at edge 19,187, passes on the RTL of commit 37266b6 too, since none of 116 draws of such steps failed there
- the ranging code adds self-interference to the in-phase soft symbols
- the APP load takes 402 cycles, not the planned 240, so a frame writer stretches it by up to 11 cycles instead of 7
- the flow constrains `scan_en` at the functional period, so repair spends buffers on the scan-enable tree that shift mode at 40 ns does not need; run ah's tree report reads -4.17 ns on the scan enable of a Q store clock gate (run ag -2.68 ns)
- in a four-state simulation the demodulator's datapath flops without reset hold unknowns until CTRL.demod_en has been low for about 40 cycles after reset
- the RTL assertions of the decoder and the channel buffer are guarded by the reset alone, so an RTL simulation from an all-ones start fires them before the reset has acted (the gate-level runs carry no assertions)
- the bench reads STATUS.symbol_locked nowhere
- the first tie pass, ahead of the main placement, keeps the older column grouping, because row-ordered groups made the routability-driven placement diverge (run place-h); only the later pass groups by rows
- the global placement with the region strips comes close to diverging: it falls back to an earlier iteration at about 410 (runs s and u), and with the APP channels blocked as well it did diverge (run t); on the netlist of commit a7df61f it blew up at the default step coefficient of 1.05 and ran to its iteration limit at an overflow of 0.32, and with the coefficient at 1.03 run ai fell back to iteration 668 at an overflow of 0.192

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
