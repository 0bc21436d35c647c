# Walrus-MDM

Walrus-MDM is the coherent turnaround crosslink modem of a navigation satellite's transponder ASIC.
It tracks the uplink carrier with a Costas loop and a 32-bit NCO, steers the transmit NCO at a programmable turnaround ratio, tracks and regenerates the ranging code with a DLL, demodulates the QPSK data channel, finds the frame marker, and decodes each frame of the IEEE 802.16e-2005 rate 1/2 and rate 2/3 (class A) codes of 2,304 bits with a 12-lane layered scaled min-sum decoder.
Decoded bits leave on a 32-bit AXI4-Stream port, and the block is controlled over APB.
It is one flat block, `walrus_mdm`, on IHP SG13G2 at 118 MHz with ten SRAM macros of the kit's new release.

![routed layout, run ae](runs/routed-ae.png)

The picture is the routed database of run ae, a second ECO round and its metal-only stage on run ad: the channel buffer on the west edge, message bank 0 on the north edge, bank 1 on the south edge, the three APP macros stacked on the east edge, and the decoder's routing (red) between them; the picture is the flow's own routing view of the final report.

**The design is not signed off.**
Run v carried the RTL of commit ea77af4 through placement with the regions kept at 64% and 61%, clock tree, global route with no overflow, a detailed route that ended with no violation, antenna repair and GDS, and `signoff run` judged that final database in both modes at every corner ([runs/full-pass-v.rst](runs/full-pass-v.rst)).
The run ended after 83 minutes with SIGNOFF FAIL: 21 checks pass, and routing, drc and lvs fail only on their pending rows, which no longer had any marker to cover (signoff's routing check, the kit's DRC deck with all its rule sets, and LVS found nothing), so the rows were removed, and routing and lvs, run again without them on the same database, pass; mutants, antenna (5 nets), slack (setup -2.515 ns, hold -0.101 ns), clocks (typical slew on 26 pins) and electrical (341 slew and 115 capacitance pins at the slow corner) stay open.
The ECO stage has not yet written a routed database: its attempts stopped in OpenROAD, once with a segmentation fault in buffer removal and twice with DRT-0352 in the router after its antenna repair, as recorded in the same file.

Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast, which the flow did not: the flow's final report read setup -1.62 ns where sign-off reads -2.52 ns, and OpenSTA on the flow's extraction scaled the same way gives sign-off's slack and capacitance figures, and its slew count but for one pin.
Since commit 629b0f4 the flow scales its wire capacitance the same way from the clock tree on, and the ECO reads the scaled extraction.
Run w ([runs/full-pass-w.rst](runs/full-pass-w.rst)) took the same RTL from a clean build with these changes and with a pre-route repair that keeps margins (slew 40%, capacitance 20%, setup 0.3 ns): on its scaled global route estimate setup went from -1.40 ns to -0.26 ns (TNS -57.0 to -1.47 ns) and hold from -0.06 to -0.03 ns. Its detailed route was stopped after 3 hours 50 minutes, in its tenth iteration with 913 violations left after the ninth (most at the east end of the Q store region), to close the session, so run w has no routed database and no signoff run.
Run x ([runs/full-pass-x.rst](runs/full-pass-x.rst)) repeats run w's synthesis with soft blockage strips over the east end of the Q store region and smaller inner clock buffers (commit e439af0): that end held cells on 71% of its area after the tree against 81% in run w, and the router ended with no violation after nineteen iterations, 2 hours 42 minutes on 14 threads.
A final database made from its routed checkpoint (detailed route clean, before the antenna rounds, no ECO) went through `signoff run signoff/walrus_mdm.toml -D stage=final -j 7 --record`: of the checks that had ended, 22 pass, among them routing, lvs, gatesim, equiv, rtl, power and ir (0.06%), and slack (setup -1.819 ns on 402 of 38,152 endpoints, 94.22 ns in all; hold -0.045 ns), electrical (14 slew and 34 capacitance pins at the slow corner, against run v's 341 and 115), clocks (typical clock slew 449 ps on 27 pins), antenna (208 nets) and mutants (22 of 30) stay open; its drc check had not ended when this was written.
The route stage's two antenna rounds then took those 208 nets to 21 and 2 in 2 hours 12 minutes, and the ECO stage wrote its first routed database from that layout (run eco1-x, [runs/eco-x.rst](runs/eco-x.rst)): its repair on the scaled extraction read +0.004 ns before rerouting, and its antenna rounds left no net. `signoff run signoff/walrus_mdm.toml -j 10 --record` ran every check to its end on it (SIGNOFF FAIL: 24 pass, antenna failed only on its pending row, which covered nothing and was removed; mutants, slack, clocks and electrical open): it passes drc (the kit's deck with its extra rule sets, no marker), lvs, routing, antenna (0 nets), hold at every corner, gatesim, equiv, crossings, power and ir, but setup fell to -6.654 ns (1,858 endpoints) with 345 slew and 78 capacitance pins at the slow corner: the 205 buffers that repair_design put in made nets that the extraction does not hold, and the repair judged them with no wire. Commit 84c4921 makes the ECO resize cells only, for setup, slew and capacitance, which keeps every net's extraction; on the same database it reached +0.004 ns setup, +0.006 ns hold, no capacitance and 6 slew pins before its reroute, and its routed database (run eco2-x, the best so far) reads in sign-off setup -0.628 ns on 47 endpoints at the slow corner (typical setup and shift mode pass), hold -0.008 ns on one scan input at the fast corner, 5 slew and 1 capacitance pins at the slow corner, 18 scan ports without a port buffer, typical clock slew 443 ps on 27 pins, and no antenna violation; its other checks pass (23, lvs among them), but for mutants and drc, which was still running when this was written.
A second ECO round on that result (run eco3-x, commit 6c48c8a), which also grew 19 leaf clock drivers and buffered the 18 scan ports, two far clock pins and the four nets that sizing could not mend, read +0.006 ns before its reroute; sign-off then read setup -1.114 ns, hold -0.306 ns at the fast corner and typical clock slew 584 ps, because its 209 rerouted nets came out with detours in the decoder's east half (four Q store leaf clock nets at twice their length), while electrical fell to one capacitance pin and port_buffers passed; every other check passes, drc (the kit's deck, no marker) and lvs among them, and the run ended with SIGNOFF OPEN (25 passed; mutants, slack, clocks and electrical open).
Commit cfb945b therefore keeps one ECO round as the default and no longer grows clock drivers; the port, slew and far-register buffers stay, a combination that has not yet run from a route stage database.
Run z ([runs/full-pass-z.rst](runs/full-pass-z.rst)), a clean clone of commit d491641 with the scan port buffers and the tree's branch register move, reached global route with no overflow (11.80 m, setup -1.55 ns on the scaled estimate, every scan port buffered).
Run aa ([runs/full-pass-aa.rst](runs/full-pass-aa.rst)), commit 761b73f from an empty build folder on a new machine, repeated run z's figures to global route and took the route stage to a clean routed database in 1 hour 47 minutes on 12 threads (run x 5 hours 9 minutes): fourteen router iterations and two antenna rounds, setup -1.879 ns and hold -0.041 ns on the scaled extraction.
Its one-round ECO (commit cfb945b) read setup +0.008 ns and hold +0.050 ns before rerouting 1,296 nets; its views, sign-off run and own checks were not run in that session.
Run ab ([runs/full-pass-ab.rst](runs/full-pass-ab.rst)) repeated run aa from an empty build folder on another new machine with every figure the same, to the ECO's reroute, whose router ended its thirty iterations with 32 shorts to the power grid on the net of its one slew buffer and a neighbour at the APP macros (run eco2-x's reroute ended clean), and whose antenna rounds had not ended when the session closed; sign-off on its route stage database read setup -1.879 ns on 429 endpoints, hold -0.041 ns, 7 slew and 55 capacitance pins at the slow corner, and 4 nets over the antenna rule, which the ECO's own antenna rounds are there to repair.
Run ac ([runs/full-pass-ac.rst](runs/full-pass-ac.rst), commit 7a31140) ran the ECO on run ab's route stage database with the slew buffer beside its load. The round's router left 7 shorts (14 after its antenna round) on one net, `u_decoder.app_rdata[94]`, whose incremental global route had given it a Metal2 guide straight across the APP macro `u_app2`, where the detailed router cannot pass; the route stage had taken the same net round the APP column. A new metal-only stage (`flow/eco_fix.tcl`) keeps such a net's ECO guides that stay clear of the macros, adds its route stage guides, and routes again: 81 violations to none. `signoff run signoff/walrus_mdm.toml -j 10 --record` then ran in full on that database, both modes at every corner: routing, lvs, antenna, hold at every corner, gatesim, equiv, rtl, crossings, power, ir, mutants and the rest pass; slack (setup -6.389 ns on 36 endpoints), electrical (14 slew and 6 capacitance pins at the slow corner) and clocks (typical clock slew 200.86 ps on 16 pins) stay open. Its drc check passes too (the kit's deck with all its rule sets, no marker), and the run ended with SIGNOFF OPEN: 26 passed; open: slack, clocks, electrical.
The setup and electrical misses sat on 15 nets that the round's reroute had detoured (`_061620_` from 132 to 574 fF). Commit f2d6602 gives those nets, found by comparing the extraction before and after the round, to the same stage; run ad, that stage again on run ac's round, routed clean and reads in sign-off setup -0.289 ns on 13 endpoints (TNS -1.537 ns, the best of any run), hold met at every corner, 3 slew pins (the APP macros' B_DIN inputs) and 3 capacitance pins at the slow corner, and antenna clean. Its other checks pass, lvs, routing, gatesim, rtl and mutants among them, but clocks (as run ac) and drc, which had not ended when the session closed.
A separate `signoff run signoff/walrus_mdm.toml --only drc -D stage=ad -j 3` then passed drc on run ad (3 of 3 items, 8,090 s), so every check has ended on run ad: all pass but slack, electrical and clocks.
Run ae ([runs/full-pass-ae.rst](runs/full-pass-ae.rst), commit e2de06e) is a second ECO round on run ad, with its own metal-only stage: the round splits the five spread clock leaves (and five more with a pin over 140 ps) with a copy of the leaf driver, buffers the three slow B_DIN inputs beside the macros and puts a repeater halfway on the 355 fF clock gate enable, and the stage routes again the four new nets that came out with a detour. `signoff run signoff/walrus_mdm.toml -j 10 --record` on it ended SIGNOFF OPEN with 26 passed (drc, lvs, routing, antenna, gatesim, rtl and mutants among them): electrical is down to one capacitance pin (613.2 fF against 600 fF) and no slew pin, setup reads -0.298 ns on 8 endpoints (TNS -0.889 ns, run ad -1.537 ns), but hold now misses by 0.062 ns at the fast corner on six scan inputs of Q store word 2 and typical clock slew reaches 264.83 ps on 12 pins: four old leaves that lost registers to their copies were rerouted at 2.3 to 3.3 times their pins' half perimeter, which the stage's comparison of extractions did not find.
Run af (commit 8ba5081) runs that stage again with those leaves as well; OpenSTA alone on its extraction (no sign-off run yet) reads setup -0.290 ns, one capacitance pin and no register clock pin over 150 ps at the typical corner (worst 137 ps), hold not measured.
Every miss is listed in `signoff/pending` with its figure, from runs ae, ad and ac where their sign-off runs measured it, from run x and run v otherwise.
The earlier full passes, runs m and g, are recorded in [runs/full-pass.rst](runs/full-pass.rst) and [runs/full-pass-g.rst](runs/full-pass-g.rst), and the placement changes of runs s to u in [runs/full-pass-s.rst](runs/full-pass-s.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow corner | 8.474 ns (118 MHz), 250 ps uncertainty | WNS -0.298 ns, 8 of 38,152 endpoints, TNS -0.889 ns, after the second ECO round (listed miss); run ad, after one round: -0.289 ns on 13 endpoints, TNS -1.537 ns; -6.389 ns before its metal-only stage routed the 15 nets that the round had detoured (run ac); -1.879 ns on the route stage database (run ab); run x: -0.628 ns after its sizing-only ECO | ae, ad, ac, ab, eco2-x |
| placement target | within 5% of the period (-0.42 ns) | met (-0.07 ns, TNS -0.07 ns); with capacitance scaled by corner, +0.01 ns after the tree, -1.92 ns at global route and -0.71 ns after the pre-route repair (run w: -0.20, -0.05, -1.40 and -0.26 ns) | x |
| hold at fast corner | 50 ps uncertainty | -0.062 ns on 6 scan inputs of Q store word 2 at the fast corner, -0.037 ns typical, -0.013 ns slow, behind an old clock leaf that the second round rerouted long (listed miss); met at every corner in both modes on run ad and run ac; -0.041 ns and 10 endpoints on the route stage database | ae, ad, ac, ab |
| APB clock | 20 ns, 600 ps uncertainty | worst pclk path +8.28 ns setup at the slow corner; no pclk endpoint among the hold misses | v |
| port budgets, modes func and shift | west 3.4 ns, east 4.6 ns, north 9 ns, scan 25% | sdc, constrained and exceptions pass on the routed layout | v |
| outline | 1.5:1, long side east-west | 2635.7 x 1753.9 um core, 1.503:1 | v |
| starting utilization | 56% | 56.1% (64% after placement, 69% in the routed database) | v |
| macros | ten of the new release, none withdrawn | ten placed; no RM_IHPSG13_2P_1024x32 in the netlist, database or GDS; signoff's macros check passes | v |
| scan | chains of one domain, at most 1,000 flops | 21 chains: 20 x 933 to 934 on clk, 1 x 99 on pclk; the shift simulation passes every chain on the routed netlist | v |
| clock skew and insertion, clk | 0.3 ns and 2.0 ns at the slow corner, 0.2 and 1.2 at the fast (clock check) | 0.824 and 2.737 ns slow, 0.404 and 1.242 ns fast, on the flow's nominal extraction (listed miss; run x after its sizing-only ECO: 0.859, 2.888, 0.472 and 1.295 ns) | ac |
| clock slew | 150 ps at the typical corner (signoff clocks) | 264.83 ps at `u_decoder.u_qstore.word[7].value[93]`, 12 of 18,773 register clock pins over, on four old Q store leaves that the second round rerouted at 2.3 to 3.3 times their pins' half perimeter (listed miss); runs ac and ad: 200.86 ps on 16 pins, on five spread leaves of sg13g2_buf_8, which that round split; run x after its sizing-only ECO: 443 ps on 27 pins | ae, ad, ac, eco2-x |
| SRAM early clock tap | 0.25 to 0.55 ns before the read registers (clock check) | four macros at 0.205 to 0.247 ns at the slow corner, two at 0.067 and 0.069 ns at the fast against 0.10, the others within the plan (listed miss; run x: five short at the slow corner) | ac |
| Q store and state region density | at most 70% (floorplan check, for the plan's datapath at about 60%) | 63.2% and 61.8% after detailed placement (run g: 75.9% and 75.4%); the last 250 um of the Q store region 71% after the tree, against 81% in run w (`tools/region_columns.py`) | x |
| routing layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5, no overflow at global route (11.64 m), no router violation after detailed routing and antenna repair (9.57 m, 833,619 vias); signoff's routing check passes | v |
| detailed route | the router converges | violations 98,514 after the first iteration, none after the nineteenth (2 h 42 min on 14 threads, on this machine; run w had 913 left after nine iterations and 3 h 21 min); run v: 83,326 after the first, none after the twentieth (1 h 53 min on the earlier machine) | x, v |
| antenna | no violation | none on the routed databases of runs ae, ad and ac (signoff's antenna check); 4 nets on run ab's route stage database, which the ECO's rounds repair; 208 nets on run x's routed checkpoint before the route stage's rounds ([runs/antenna-x.rst](runs/antenna-x.rst)) | ae, ad, ac, ab, x |
| slew and capacitance | Liberty limits | no slew pin at any corner, 1 capacitance pin at the slow corner (`u_decoder.u_app0.rdata[2]` 613.2 fF against 600 fF) (listed miss); run ad: 3 slew pins at every corner (the APP macros' B_DIN inputs, worst 0.915 ns against 0.595 ns) and 3 capacitance pins (worst 355 fF against 300 fF); run ac, before the detoured nets were routed again, 14 slew and 6 capacitance pins | ae, ad, ac |
| static IR drop | 3% per rail | 0.06% on VDD and 0.07% on VSS, fed over their TopMetal1 pins; power 108.2 mW on the bench's workload | v |
| DRC | the kit's deck finds nothing | no marker in the main, front-end, well and extra rule sets on the routed databases of runs ae, ad and ac (density not checked by the command), as on the first ECO's of run x | ae, ad, ac, eco1-x |
| LVS | clean | signoff's lvs check passes (13 items; the SRAMs are black boxes) on the routed databases of runs ae, ad and ac, as on the first ECO's of run x | ae, ad, ac, eco1-x |
| SRAM DOUT load after global route | at most 64 fF | 16.2 fF at most over the 576 nets, at the slow corner with capacitance scaled by 1.12 ([runs/full-pass-y.rst](runs/full-pass-y.rst)); run x had 69.7 fF on one net, whose pin global placement had buffered, which commit 7a31aa4 undoes before the read registers are placed | y |
| cycles per iteration, rate 1/2 | exactly 704 | 704 | bench |
| cycles per iteration, rate 2/3 | exactly 704 | 704 | bench |
| frame cycles | at most 9,062 | 7,736 | bench |
| cells as placed | 32,000 planned (specification limit 64,000) | 85,010 (run u: 84,807; 69,606 synthesized without buffers and ties), 91,398 after the tree, 93,457 routed in run v with 1,042 antenna diodes (listed miss) | x, v |
| RTL coverage | 90% of lines and branches | passed (98.7% lines, 97.7% branches) | bench |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, control 18 of 20, once the specification defined the receive chain bit for bit ([runs/mutants.rst](runs/mutants.rst)); 22 of 30 before | mutants, v |
| clock domain crossings | every crossing listed with its scheme | 8 of 8 items pass on the routed layout | v |
| gate-level simulation | the bench on the synthesized and the final netlist, from random starts and all ones | 24 of 24 items pass | v |
| equivalence with the synthesized netlist and with the RTL | proved | equiv 6 of 6; rtl 7 of 7, 2 of 59,858 points on 20,000 random cycles | v |

Runs: `v` is `signoff run signoff/walrus_mdm.toml -D stage=final --record` on the routed final database of run v (RTL of commit ea77af4, placement, tree and global route of run u, route stage with the antenna hook of commit d115fb6; [runs/full-pass-v.rst](runs/full-pass-v.rst)), together with the project's clock, scan shift and withdrawn-macro checks on the same database and the flow's own reports; `u` is the flow of commit b61002e on the same RTL ([runs/full-pass-s.rst](runs/full-pass-s.rst)), with the flow's own reports and the floorplan check; `bench` is the `signoff run --only lock,design,bench,coverage,mutants` step of `make ci` on a clean clone of commit 560c81a; `w` is the flow of commit 440d156 on the same RTL from a clean build to its pre-route repair, with the flow's own reports ([runs/full-pass-w.rst](runs/full-pass-w.rst)); `x` is the flow of commit e439af0 from run w's synthesis and floorplan through detailed routing, with the flow's own reports and the floorplan check ([runs/full-pass-x.rst](runs/full-pass-x.rst)); `eco2-x` is `make eco` with the sizing-only ECO of commit 84c4921 on a copy of run x's build, then `signoff run signoff/walrus_mdm.toml -j 10 --record`, `make views` and the project's clock, scan shift, withdrawn-macro and floorplan checks on its routed database ([runs/eco-x.rst](runs/eco-x.rst)); `eco1-x` is `make eco` with the ECO of commit afe58b2 on run x's route stage database, then `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift, withdrawn-macro, floorplan and four-state checks on its routed database ([runs/eco-x.rst](runs/eco-x.rst)); `y` is `make grt` on a clean clone of commit afe58b2 ([runs/full-pass-y.rst](runs/full-pass-y.rst)); `eco3-x` is the ECO round of commit 6c48c8a run as a second round (variant eco2, 8 threads) on eco2-x's routed database, then `signoff run signoff/walrus_mdm.toml -j 10 --record`, `make views` and the project's clock, scan shift, withdrawn-macro and floorplan checks ([runs/eco-x.rst](runs/eco-x.rst)); `z` is `make grt FLOW_THREADS=6` on a clean clone of commit d491641 ([runs/full-pass-z.rst](runs/full-pass-z.rst)); `mutants` is `signoff run signoff/walrus_mdm.toml --only design,bench,mutants -j 3` with the receive chain model's cases ([runs/mutants.rst](runs/mutants.rst)); `ab` is `signoff run signoff/walrus_mdm.toml --only slack,electrical,clocks,antenna -D stage=final -j 3` on run ab's route stage database ([runs/full-pass-ab.rst](runs/full-pass-ab.rst)); `ac` is `make eco FLOW_THREADS=12 ROUTE_THREADS=12` of commit 7a31140 on run ab's route stage database, then `make -o eco views`, `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift, withdrawn-macro, floorplan and four-state checks on its routed database; `ad` is the metal-only stage of commit f2d6602 on run ac's ECO round, then `signoff run signoff/walrus_mdm.toml -D stage=ad -j 8 --record`, `signoff run signoff/walrus_mdm.toml --only drc -D stage=ad -j 3` and the project's clock check (both [runs/full-pass-ac.rst](runs/full-pass-ac.rst)); `ae` is the second ECO round and its metal-only stage of commit e2de06e on run ad's routed database (`make` of the stage's GDS, 12 threads), then `signoff run signoff/walrus_mdm.toml -j 10 --record` and the project's clock, scan shift and withdrawn-macro checks ([runs/full-pass-ae.rst](runs/full-pass-ae.rst)); the earlier layout runs are listed in [runs/runs.rst](runs/runs.rst) with their commits and records.

The cell count is more than twice the plan's.
Synthesized alone, the decoder came to about 30,700 logic cells against the planned 20,000 (the 88-word Q store and its read selection, the state banks, a 624-flop load buffer), and the demodulator to about 17,800 against 11,000 (mixer multipliers, the Farrow interpolator and the programmable 32-bit loops).
The specification's size table carries the measured counts.

## Status

The RTL was frozen at commit 557742c and changed after that only for the five findings of a second reading of the plan (R11 to R15 in the review table of `doc/design_review.rst`), each shown by a test that failed on the frozen RTL: the transmit NCO keeps every fraction bit of its step (run `turnaround`), the core reset reaches the core and the east port only at `clk` edges (run `reset_beat`), the APB bridge answers from its synchronized copy of the core reset flag only, and `parity_ok` needs the last iteration to leave every hard decision as read (run `early_stop`). The RTL is frozen again at commit ea77af4.
A later RTL change needs a reason of the same kind: a report, a review finding or a failing test.

Closed: the specification, interface and review table (`doc/`), the reference model and cases (`model/`, `tests/cases/`), the schedule generator with its proof, the whole RTL at full size, the self-checking testbench (twelve runs, all passing), the four-state check, constraints for both modes with the crossings listed, the flow from synthesis to GDS with the floorplan, power grid, scan, placement, tree, pre-route and antenna scripts, the scan shift simulation of every chain, a detailed route without violations, and `signoff` runs on routed layouts in both modes (runs m, g and v); on run v signoff's routing, DRC and LVS checks find nothing.

Open:

- the ECO stage (`flow/eco.tcl`): its first version inserted buffers that it judged with no wire and took setup to -6.654 ns (run eco1-x); the sizing-only version (commit 84c4921) reached -0.628 ns on 47 endpoints (run eco2-x), and a second round on its rerouted extraction (run eco3-x) fell to -1.114 ns because its reroute detoured in the decoder's east half; since commit e2de06e the default (`ECO_ROUNDS`) is two rounds, the second of which splits spread clock leaves and puts repeaters on nets over their capacitance limit (runs ae and af); `make views` wrote the GDS, LEF abstract, netlist, SDC and the slow, typical and fast SPEF and Liberty (one corner a session) from both ECO results; `make signoff` from a clean checkout is not shown, since its stages take more than one session on this machine (runs y and z, clean clones, have reached global route)
- the route stage takes most of a session: run x's router ended with no violation after nineteen iterations and 2 hours 42 minutes on 14 threads (run w had 913 left after nine iterations and 3 hours 50 minutes), once strips over the east end of the Q store region and smaller inner clock buffers had taken that end from 81% to 71% of its area after the tree; the antenna check then found 208 nets despite the 702 diodes put in on the global routes, and the first round of repair and rerouting took over an hour; a pass from a clean checkout to sign-off therefore does not yet fit one session on this machine
- setup, hold, slew and capacitance on the routed layout: after the sizing-only ECO (run eco2-x), setup -0.628 ns on 47 endpoints at the slow corner, hold -0.008 ns on one scan input at the fast corner, 5 slew and 1 capacitance pins at the slow corner, the APP macros' B_DIN[2] and B_DIN[26] over their slew limit at the typical and fast corners, and 18 scan ports without a port buffer (commit d6aacbc adds them when the chains are stitched; not yet through a full run); the worst paths are weak gates (an sg13g2_xnor2_1, which has no larger size, and an sg13g2_nand2b_1) on 118 and 157 fF of wire, which a second sizing round read but could not mend: its reroute detoured in the decoder's east half and gave -1.114 ns (run eco3-x), so those drivers need a buffer or a larger cell before routing; before any ECO: -1.819 ns, -0.045 ns, 14 and 34 (run v: -2.515 ns, -0.101 ns, 341 and 115)
- antenna: met on both ECO results (no net), but at a cost: the routed layout of run x broke the rule on 208 nets although the repair on the global routes had put in 702 diodes, because the router's one-micrometre hops onto the layer above cut long wires from their drivers' diffusion ([runs/antenna-x.rst](runs/antenna-x.rst)), and the route stage's two rounds after routing took 2 hours 12 minutes
- clock skew and insertion delay against the plan, clock slew at the typical corner, the early SRAM clock taps and the cell count (each listed in `signoff/pending` with its figure)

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
- the early taps of seven macros fall short of the plan's 0.25 ns at the slow corner (run v), because the repeaters beside the macros' clock pins and the routed branches make them later than the tree's 0.40 ns on placement parasitics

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
| `model/` | codes, bit-accurate decoder model, encoder, signal generator, cycle model of the receive chain, case generator |
| `tests/cases/` | test inputs written by the project (generated by `model/make_cases.py`, or bad inputs of the project's own checks) |
| `flow/` | platform setup, constraints, ORFS configuration and hooks |
| `tools/` | schedule generator, floorplan, clock, scan and withdrawn-macro checks, CI steps, tile counts of cells and router violations, cell shares per column of the placement regions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
