First full pass: run m
======================

Run m is the whole flow from a clean build folder at commit 8e501b9 and later, eight threads for every stage but detailed routing, which runs on twelve.
It is the first run with the synthesis hook that maps the RTL arrays to flip-flops, so its netlist differs from that of runs place-j and cts-j in register names and in 178 logic cells.

Synthesis and the rtl check
---------------------------

The slang frontend reads every unpacked array as a memory, and the coarse synthesis passes folded each memory's words into one wide word.
The delay line of the matched filter, 33 words of 8 bits, came out as ``u_demod.u_matched.line[0][0..263]``, while the ``rtl`` check reads the RTL with each word mapped on its own (``line[32][7]``).
The check therefore found no partner for 516 RTL and 331 netlist registers, and left the next states of 11,473 registers that read them unmatched.
The frame sync's state, which was taken for a recoded state machine, was not recoded at all: it read ``u_sync.mismatches``, one of the arrays.

The hook ``flow/hooks/synth_canonicalize.tcl`` maps the arrays right after the design is read.
``signoff run --only rtl -D stage=synth`` on the synthesized netlist, before and after:

=======================================  ====================  ==================
figure                                   before                after
=======================================  ====================  ==================
verdict of rtl                           FAIL, 4 of 6 items    PASS, 7 of 7 items
registers without a partner (RTL, net)   516, 331              1, 0
registers' next states                   11,475 of 17,435      17,911 of 17,913
                                         differ                proved
points not proved                        11,521                2 undecided, no
                                                               difference in 64
                                                               random runs
cells                                    127,077               127,207
cells without buffers and ties           66,824                67,002
=======================================  ====================  ==================

The one RTL register still unpaired, ``u_dll.code_phase[31]``, is in neither netlist.
On the post-tree netlist of run m, with the scan chains in it, ``signoff run --only equiv,rtl -D stage=cts`` passes both checks: equiv 6 of 6 items in 35 s, and rtl 7 of 7 items in 514 s, with 2 of 56,447 compare points (``u_sync.mismatches[2][0]`` and ``[0][0]``) resting on 20,000 random cycles.

Placement and clock tree
------------------------

=================================  ============================  =================
figure                             place-j, cts-j (old netlist)  place-m, cts-m
=================================  ============================  =================
cells after placement              79,960                        80,247
worst setup slack after placement  -0.00 ns                      +0.09 ns
cells after the tree               86,512                        85,497
hold buffers of the tree stage     1,180                         1,434
setup and hold after the tree      +0.01 and +0.05 ns            0.00 and +0.05 ns
early tap of u_msg0_2              0.118 ns                      0.103 ns
=================================  ============================  =================

The floorplan check on place-m passes every item but the region density (73.9% and 76.6%, reported as open).
Synthesis took 3 minutes, placement 14 and the tree 7.

Global route
------------

Antenna repair was taken out of the global route stage (commit 8e501b9).
The stage then wrote its database after 23 minutes, with no overflow and 10.88 m of wire, and every SRAM DOUT net at 13.6 fF or less against the kit's 64 fF.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          508653        259813           51.08%             0 /  0 /  0
  Metal3          716985        390479           54.46%             0 /  0 /  0
  Metal4          859826        272145           31.65%             0 /  0 /  0
  Metal5         1123436        265739           23.65%             0 /  0 /  0
  Total          3208900       1188176           37.03%             0 /  0 /  0

On global route parasitics setup was -2.26 ns (TNS -93.2 ns) and hold -1.49 ns at the slow and fast corners.
The setup misses sit behind long nets that global routing took around the APP column and the Q store: an address net of the three APP macros, whose pins lie within 460 um of one another, was routed over 5.8 mm, and the worst path's last net over 4.4 mm for a span of 560 um.
The hold miss was message macro u_msg1_1: the branch from its early tap buffer, 786 um from the macro, was routed over 3.1 mm, and the clock reached the macro with 1.6 ns of slew, 0.46 ns after its address registers, where the macro's hold time came to 1.37 ns.

Before detailed routing
-----------------------

The pre-detail-route hook puts a buffer beside the clock pins of every SRAM branch longer than 200 um (nine of ten), routes the new nets, then repairs design and timing and routes the changes, each incremental route with ``-allow_congestion`` and ten iterations.
The global route stage's own incremental routes take neither, which is why the stage does not repair.
The variants were run on copies of the global route database of run m, and two of them on that of the old netlist (the database of run grt-j, written again):

=======  ==========================================  ==================  ========
netlist  variant                                     setup WNS, TNS      hold WNS
=======  ==========================================  ==================  ========
new      no repair                                   -2.26, -93.2 ns     -1.49 ns
old      repair once                                 -1.17, -24.9 ns     -0.13 ns
old      repair twice, other cells locked            -8.80, -87.6 ns     -0.13 ns
new      SRAM clock repeaters, then repair once      -1.04, -20.3 ns     -0.07 ns
=======  ==========================================  ==================  ========

With the other cells locked during legalization, new buffers were moved up to 300 um, which made the second round worse than the first.

Detailed route
--------------

The detailed route stage ran on twelve threads.
Pin access took about 12 minutes, and the pre-route hook 3.5 minutes.
The first start, with up to 30 iterations, was stopped during the second iteration, because the count of violations fell too slowly to end within the session:

::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 179274.     (44 minutes)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 60% with 156651 violations.           (18 minutes into it)

The second start, whose database is the one that was signed off, stopped the router after two iterations (``DETAILED_ROUTE_END_ITERATION=1`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line, not in the configuration), so that the rest of the flow and the sign-off command could run on a routed database, however dirty.
It took 88 minutes and left 136,934 violations, 3.26 m of wire on Metal4 and Metal5 among the rest, and 835,491 vias.
Of the first 20,080 markers in the report, 10,000 are shorts and 10,000 spacing violations, and 15,095 lie on Metal2, the pin access layer.
They crowd the decoder between the Q store and the south message bank: counted in a 10 x 10 grid over the die, the worst tile (x 1300 to 1560 um, y 350 to 520 um) holds 3,663 of them, and every tile with more than 500 lies between x 780 and 1820 um and y 350 and 870 um.
Global routing had left Metal2 at 51% of its capacity there, after a reserve of 40%, so the router cannot reach the pins of cells packed at 70% with the demand that global routing gave it.
The next start needs more room on Metal2 in the decoder: a larger Metal2 reserve at global route and a lower placement density there.
A reserve on Metal4 and Metal5 already cost overflow over the APP column (run grt-j), so the core may have to grow.

Final stage and sign-off
------------------------

The final stage took 9 minutes.
Its own report on the extracted layout gives setup -3.55 ns and TNS -614 ns, against -1.04 ns and -20.3 ns on global route parasitics before detailed routing: the dirty routes are longer and more loaded than the global routes.
The ECO stage was not run on this layout.

``signoff run signoff/walrus_mdm.toml -D stage=final -j 13 --record`` judged the layout of run m. Its lines, for each failing check:

::

  PASS  design, size, placement, bench, structure, grid, crossings, coverage, equiv, parasitics,
        corners, exceptions, constrained, sdc, macros, gatesim, power, ir, rtl
  OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught
  FAIL  antenna      0 of 1 items passed
        fail nets: 487 nets break an antenna rule: ... net28792 on Metal3 at
        u_decoder.u_app1.u_macro/B_DIN[30] (ratio 698.07, at most 200.00) and 484 more
  FAIL  electrical   6 of 19 items passed
        fail slew/func/slow_1p08V_125C: 195 pins over; worst
        u_decoder.u_qstore.word[6].u_gate.u_cell/GATE 4.273 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 93 pins over; worst
        u_decoder.u_qstore.load_select[37]$_DFF_P_/Q 534.6 fF (at most 300)
  FAIL  slack        35 of 42 items passed
        fail setup/func/slow_1p08V_125C: -4.7244 ns (at least 0), u_decoder.u_load.extract_word[0]
        to u_decoder.u_load.extract_column[4]; 638 of 35877 endpoints miss, by 647.3 ns in all
        fail hold/func/fast_1p32V_m40C: -0.042813 ns (at least 0), u_decoder.u_load.llrs[58][5] to
        u_decoder.u_qstore.word[17].value[39]/SCD; 35 of 35554 endpoints miss, by 0.4816 ns in all
  FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 213.02 ps (at most 150),
        u_decoder.u_qstore.word[37].value[75]$_DFF_P_/CLK; 12 of 17636 pins over
  FAIL  routing      4 of 22 items passed
        fail rules/Metal_Spacing/Metal2: 15078 ...
  FAIL  lvs          12 of 13 items passed
        fail shorts: 2231 shorts: VDD [FILLER_147_3904/VDD (1884.24, 568.89)] with VSS ...

The drc check had not ended 65 minutes into the run, when the session had to close, and the project group (goals, faults, levels, record) had not printed, so the run gave no verdict, no ``report.json`` and no ``runs/signoff.csv``; the figures above are the lines that it had printed.
Of the kit's DRC decks, five of the six extra rule sets had ended, each with ``Number of DRC errors for maximum rule set: 0``, after 9 to 29 minutes, and the well tables had ended too; the front-end and back-end decks were still running, and the run was stopped there.
The lock check was not applicable in this run, because the run was made in a second work tree of the repository beside which there is no copy of the locked files; the CI step of the same commits checks the lock.
The static drop is 0.07% on VDD and VSS, fed over their TopMetal1 pins.
Every failing check follows from the unfinished detailed route.
The routing and LVS misses are the router's own shorts and spacing violations, among them shorts of VDD to VSS in filler cells.
The setup misses and the slew and capacitance limits come from detoured wires in the decoder, with which the ECO stage's repair was not tried.
The antenna misses are there because antenna repair was switched off with the router's iterations.
The clocks check fails on the slew behind the longest leaf wires in the Q store. The plan's skew and early SRAM taps, which the project's clock check measures, are missed as well (below), the taps because the repeaters and the routed branches made the macro clocks later.

The project's own checks on the same layout:

::

  SCAN PASS                       (21 chains, tools/scan_shift.sh on the routed netlist)
  WITHDRAWN PASS: no RM_IHPSG13_2P_1024x32_c2_bm_bist in the netlist, database or GDS
  clk  17537 registers  insertion 2.489 ns (plan 2.00)  skew 0.712 ns (plan 0.30)    slow corner
  clk  17537 registers  insertion 1.163 ns (plan 1.20)  skew 0.341 ns (plan 0.20)    fast corner
  CLOCKS FAIL: u_decoder.u_msg0_2.u_macro/A_CLK is clocked -0.047 ns before its registers

Next fix
--------

The detailed router must finish before anything else in the list can be judged.
The violations sit on Metal2 inside the Q store and state regions and south of them, where placement packs cells at 74 to 77%.
The next run lowers the density there and keeps more of Metal2 for pin access at global route, and gives the detailed route its full 30 iterations and its antenna repair; the ECO stage then repairs timing on the extracted layout.
