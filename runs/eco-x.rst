ECO on run x and sign-off on its routed result
=============================================

Two ECO runs on run x's route stage database (detailed route clean, two rounds of antenna repair,
2 nets left; ``runs/full-pass-x.rst``), each through the flow's final reports and GDS, then
``signoff run signoff/walrus_mdm.toml`` in full (both modes, slow, typical and fast corners, drc
and lvs) and the project's own checks on the result. All on this machine; the thread counts are
those given below.

ECO 1: the repair of commit afe58b2
-----------------------------------

``make eco`` on run x's build, 12 threads, 1 hour 35 minutes from the final database to the ECO's
GDS. The repair read the scaled extraction (capacitance times 1.12 slow, 0.88 fast):

::

  [INFO FLW-2020] routed: setup -1.800 ns, hold -0.054 ns, 17 slew and 34 capacitance violations
  [INFO RSZ-0038] Inserted 205 buffers in 181 nets.
  [INFO RSZ-0032] Inserted 368 hold buffers.
  [INFO FLW-2020] repaired, before routing: setup 0.004 ns, hold 0.050 ns, 7 slew and 22 capacitance violations
  [INFO FLW-2022] 1366 nets rerouted
  [INFO ANT-0002] Found 43 net violations.
  [INFO GRT-0015] Inserted 65 diodes.
  [INFO ANT-0002] Found 4 net violations.
  [INFO GRT-0015] Inserted 6 diodes.
  [INFO ANT-0002] Found 0 net violations.

The router took the 1,366 nets from 16,228 violations to none in nine iterations; each antenna
round rerouted to none.

Sign-off on ECO 1's routed database (``signoff run signoff/walrus_mdm.toml -j 10 --record``):

::

  FAIL  antenna      1 of 2 items passed, 235 s
          fail pending/*: nothing fails under the pending row walrus_mdm:antenna: remove the row
  OPEN  electrical   6 of 19 items passed, 532 s
          fail slew/func/slow_1p08V_125C: 345 pins over; worst place25552/A 6.342 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 78 pins over; worst fanout33636/X 940.5 fF (at most 300)
  OPEN  slack        40 of 42 items passed, 542 s
          fail setup/func/slow_1p08V_125C: -6.6536 ns (at least 0), u_decoder.u_qstore.load_select[27]$_DFF_P_/Q to u_decoder.u_qstore.load_data[105]$_DFF_P_/D; 1858 of 38152 endpoints miss, by 1072 ns in all
          fail setup/func/typ_1p20V_25C: -0.29274 ns (at least 0), u_decoder.u_qstore.load_select[27]$_DFF_P_/Q to u_decoder.u_qstore.load_data[105]$_DFF_P_/D; 1 of 38152 endpoints miss, by 0.2927 ns in all
  OPEN  clocks       14 of 16 items passed, 873 s
          fail slew/func/typ_1p20V_25C: 441.15 ps (at most 150), u_decoder.u_app2.rdata[0]$_DFF_P_/CLK; 28 of 18773 pins over
  PASS  lvs          13 of 13 items passed, 2342 s
  PASS  drc          3 of 3 items passed, 7870 s
          note: density was not checked
  SIGNOFF FAIL walrus_mdm (not signed off): 24 passed; failed: antenna; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

(lines shortened.) Hold passes at every corner (worst +0.038 ns), and every other check passes but
mutants, as on the checkpoint. This is the first run of every check to its end on a routed database
that went through the ECO: the kit's DRC deck, with its extra rule sets, found no marker (2 hours
11 minutes), and antenna failed only because its pending row covered nothing, so the row was
removed. Power on the bench's workload 107.3 mW, 9.90 m of wire (this run's own report;
``runs/signoff.csv`` now holds the figures of run eco3-x, written by its ``--record``).

The ECO made setup worse, from -1.800 ns to -6.654 ns. The worst path runs through
``fanout33694``, an sg13g2_buf_1 that repair_design put in, driving 0.59 pF at 3.69 ns of slew, and
``fanout33575`` (0.39 pF). The cause: repair_design and repair_timing read the extraction, which
holds only the nets that existed when it was made. A buffer splits a net into two that the
extraction does not hold, and OpenSTA reads such nets with no wire at all, so the repair judged
each new buffer by its pin loads alone. With ``estimate_parasitics -placement`` run first and the
extraction read again over it, the new nets got estimates (0.21 pF on one), but repair_timing then
stopped with GRT-0703 inside the incremental global route; with ``-global_routing`` repair_design
stopped with RSZ-0074.

Project checks on ECO 1's routed database (``make check-withdrawn check-floorplan scan-shift
check-clocks xcheck`` on the same build):

::

  WITHDRAWN PASS: no RM_IHPSG13_2P_1024x32_c2_bm_bist in .../routed.v, .../routed.odb, .../routed.gds or .../platform/ihp-sg13g2
  FLOORPLAN PASS
  18773 of 18773 scan flops on 21 chains
  SCAN PASS
  clk    18674 registers  insertion 2.896 ns (plan 2.00)  skew 0.861 ns (plan 0.30)  from 2.468 to 3.329
  pclk      99 registers  insertion 1.633 ns (plan 2.00)  skew 0.237 ns (plan 0.30)  from 1.560 to 1.797
  CLOCKS FAIL: u_decoder.u_app0.u_macro/A_CLK is clocked 0.214 ns before its registers
  CLOCKS FAIL: u_decoder.u_app1.u_macro/A_CLK is clocked 0.222 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg1_1.u_macro/A_CLK is clocked 0.233 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg1_2.u_macro/A_CLK is clocked 0.239 ns before its registers
  XCHECK PASS: no control output unknown in 400 cycles after reset

(slow corner; the clock check stopped the make target before its fast corner, and the B_CLK lines
equal the A_CLK lines.)

``make views`` on the same build wrote, one corner a session, ``walrus_mdm.gds``, ``.lef``,
``.sdc``, ``.v`` and the slow, typical and fast ``.spef`` and ``.lib``, in 10 minutes on 2 threads.

The clock slew misses at the typical corner: the worst register, ``u_app2.rdata[0]`` (441 ps),
hangs with three leaf buffers on the net of ``clkbuf_8_226_0_clk_regs``, an sg13g2_buf_16 at
(2127, 1280) um, while the register stands at (1964, 578) um; the net carries 0.39 pF of wire.
``u_app0.rdata[24]`` (263 ps) is on ``clkbuf_8_230_0_clk_regs`` in the same way (0.25 pF). The
tree builder joined these registers to the branch net that feeds the leaf buffers beside them
rather than to one of those leaves.

ECO 2: sizing only (commit 84c4921)
-----------------------------------

``flow/eco.tcl`` now changes cell sizes only for setup, slew and capacitance, which keeps every
net's extraction: the driver of each pin over its slew or capacitance limit grows to the next size
of its own family, and repair_timing runs with ``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``. Hold repair still inserts buffers, each beside the input that it delays.
A trial on the same database (4 threads, no routing) read:

::

  STATE spef: setup -1.800 tns -92.3 hold -0.054 slew 17 cap 34
  [INFO FLW-2027] 36 drivers grown for slew and capacitance
  STATE after_upsize: setup -1.797 tns -83.7 hold -0.054 slew 6 cap 0
  [INFO RSZ-0051] Resized 104 instances: 104 up, 0 up match, 0 down, 0 VT
  STATE after_setup: setup 0.004 tns 0.0 hold -0.054 slew 6 cap 0
  STATE after_hold: setup 0.004 tns 0.0 hold 0.006 slew 6 cap 0

The six slew pins left: three on one net behind ``_217458_``, which has no larger size, and the
APP macros' B_DIN[2], B_DIN[26] and B_DIN[22] (limit 0.38 ns).

``make eco`` in a copy of run x's build, 10 threads:

::

  [INFO FLW-2027] 36 drivers grown for slew and capacitance
  [INFO RSZ-0051] Resized 96 instances: 96 up, 0 up match, 0 down, 0 VT
  [INFO FLW-2020] repaired, before routing: setup 0.004 ns, hold 0.006 ns, 6 slew and 0 capacitance violations
  [INFO FLW-2022] 1090 nets rerouted

The router on ECO 2's 1,090 nets went 8,423, 2,287, 2,040, 269, 175, 111, 73, 41, 32, 30, 19 and 0
violations in twelve iterations. The antenna check then found 16 nets (26 diodes; the reroute
converged in six iterations) and 3 (8 diodes; four iterations), and then none. The ECO took 2
hours from the final database to its routed database, and 2 hours 13 minutes to its GDS, on 10
threads. The flow's final report on the nominal extraction, with the flow's constraints: setup
-0.078 ns (TNS -0.147 ns), hold -0.020 ns, 4 slew and no capacitance pins (ECO 1: -5.362 ns).

Sign-off on ECO 2's routed database (``signoff run signoff/walrus_mdm.toml -j 10 --record``, in a
copy of run x's build; lines shortened):

::

  PASS  antenna      1 of 1 items passed, 223 s
  OPEN  electrical   10 of 19 items passed, 477 s
          fail slew/func/slow_1p08V_125C: 5 pins over; worst _217494_/A2 2.727 ns (at most 2.507), _217462_/B 2.726 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place21111/X 310.7 fF (at most 300)
          fail slew/func/typ_1p20V_25C: 2 pins over; worst u_decoder.u_app0.u_macro/B_DIN[2] 0.569 ns (at most 0.476), u_decoder.u_app1.u_macro/B_DIN[26] 0.5011 ns (at most 0.476)
          fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_decoder.u_app0.u_macro/B_DIN[2] 0.483 ns (at most 0.38), u_decoder.u_app1.u_macro/B_DIN[26] 0.4238 ns (at most 0.38)
          fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[10], scan_in[12], scan_in[13], scan_in[14], scan_in[17] and 13 more
  OPEN  slack        39 of 42 items passed, 497 s
          fail setup/func/slow_1p08V_125C: -0.62774 ns (at least 0), u_decoder.message_old[26]$_SDFF_PP0_/Q to u_decoder.lanes[4].u_cnu.magnitude_q[3]$_SDFF_PN1_/D; 47 of 38152 endpoints miss, by 6.826 ns in all
          fail hold/func/fast_1p32V_m40C: -0.008397 ns (at least 0), u_decoder.u_load.llrs[39][1]$_DFF_P_/Q to u_decoder.u_msg1_1.rdata[4]$_DFF_P_/SCD; 1 of 37828 endpoints miss, by 0.008397 ns in all
  OPEN  clocks       14 of 16 items passed, 926 s
          fail slew/func/typ_1p20V_25C: 443.41 ps (at most 150), u_decoder.u_app2.rdata[0]$_DFF_P_/CLK; 27 of 18773 pins over

(shift mode repeats the functional lines at the same corners but for slow-corner setup, which
passes in shift mode.) The other checks that had ended when this was written all pass: lock,
design, size, structure, placement, bench, antenna, grid, crossings, coverage, equiv, parasitics,
corners, exceptions, constrained, sdc, gatesim, macros, power, routing, ir, rtl and lvs (23 in
all); mutants stays open at 22 of 30. The drc check was still running (ECO 1's layout, which
differs in the nets that the two ECOs rerouted, passed it with no marker).

Setup went from -1.800 ns on the route stage's database to -0.628 ns, and from 402 failing
endpoints to 47; slew and capacitance from 17 and 34 pins to 5 and 1 at the slow corner. The worst
path now runs from ``u_decoder.message_old[26]`` through an sg13g2_xnor2_1 that drives 120 fF
(1.55 ns of slew) and an sg13g2_nand2b_1 that drives 151 fF (1.41 ns): nets whose routes the ECO
moved or that its estimate, read before rerouting, did not see. A second round of sizing on the
rerouted extraction would read them; it has not been run.

The port_buffers item also failed on ECO 1's database: the scan stitcher joined each scan input to
its first register directly (``scan_in[10]`` has only its register's SCD and an antenna diode on it
in run x's routed checkpoint), and no later step buffers it. Commit d6aacbc puts a buffer beside
each scan port when the chains are stitched.

Project checks on ECO 2's routed database (``make check-withdrawn check-floorplan scan-shift
check-clocks``):

::

  WITHDRAWN PASS
  FLOORPLAN PASS
  SCAN PASS
  clk    18674 registers  insertion 2.888 ns (plan 2.00)  skew 0.859 ns (plan 0.30)  from 2.453 to 3.311
  pclk      99 registers  insertion 1.633 ns (plan 2.00)  skew 0.237 ns (plan 0.30)  from 1.560 to 1.797
  CLOCKS FAIL: u_decoder.u_app0.u_macro/A_CLK is clocked 0.222 ns before its registers
  CLOCKS FAIL: u_decoder.u_app1.u_macro/A_CLK is clocked 0.230 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg0_0.u_macro/A_CLK is clocked 0.243 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg1_1.u_macro/A_CLK is clocked 0.234 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg1_2.u_macro/A_CLK is clocked 0.240 ns before its registers
  clk    18674 registers  insertion 1.295 ns (plan 1.20)  skew 0.472 ns (plan 0.20)  from 1.109 to 1.582
  pclk      99 registers  insertion 0.707 ns (plan 1.20)  skew 0.136 ns (plan 0.20)  from 0.666 to 0.802
  CLOCKS FAIL: u_decoder.u_app0.u_macro/A_CLK is clocked 0.093 ns before its registers
  CLOCKS FAIL: u_decoder.u_msg0_0.u_macro/A_CLK is clocked 0.097 ns before its registers

(slow corner first, then fast; the clock check now measures both corners, commit 2cda4ab.)
``make views`` wrote the hand-off views from ECO 2's routed database (GDS, LEF abstract, netlist,
SDC, and SPEF and Liberty for each corner, one corner a session).

.. image:: routed-eco2-x.png

The picture is ECO 2's routed database, drawn by ``flow/picture.py`` from its DEF.

ECO 3: a second round on ECO 2's result (run eco3-x)
----------------------------------------------------

Run eco3-x is the ECO round of commit 6c48c8a (``flow/eco.tcl``; the guard FLW-2041 came after
the run started), run as the second round, variant ``eco2``, from ECO 2's routed database, in the
same build, on 8 threads, with the typical corner loaded for clock slew (``make
.../eco2/6_final.gds``). It read the rerouted extraction of ECO 2 and, before rerouting:

::

  [INFO FLW-2020] routed: setup -0.628 ns, hold -0.008 ns, 6 slew and 1 capacitance violations
  [INFO FLW-2038] clock driver clkbuf_3_1__f_pclk_regs from sg13g2_buf_8 to sg13g2_buf_16 for 7 pins up to 0.178 ns
  ... (19 leaf drivers in all, 13 of them in the Q store)
  [INFO FLW-2039] clock buffer eco_clock_0 for u_decoder.u_app0.rdata\[24\]$_DFF_P_ (0.266 ns on clknet_8_230_0_clk_regs)
  [INFO FLW-2039] clock buffer eco_clock_1 for u_decoder.u_app2.rdata\[0\]$_DFF_P_ (0.443 ns on clknet_8_226_0_clk_regs)
  [INFO FLW-2040] clock slew: 6973 pins read at the typical corner, 19 drivers grown, 2 buffers
  [INFO FLW-2027] 1 drivers grown for slew and capacitance
  [INFO FLW-2034] 4 buffers for slew
  [INFO FLW-2036] 18 ports buffered
  [INFO RSZ-0051] Resized 22 instances: 22 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 15 instances.
  [INFO FLW-2020] repaired, before routing: setup 0.006 ns, hold 0.050 ns, 2 slew and 0 capacitance violations
  [INFO FLW-2022] 209 nets rerouted

The router went 3,548, 367, 239, 14, 2, 2 and 0 violations; the antenna check then found 16 nets
(reroute 915, 29, 15, 0), then 1 (61, 0), then none. 1 hour 22 minutes to the GDS. The flow's
final report on the nominal extraction: setup -0.52 ns, TNS -2.40 ns, hold -0.35 ns, 1 slew pin.

Sign-off (``signoff run signoff/walrus_mdm.toml -j 10 --record``; lines shortened, the shift mode
repeats the hold lines):

::

  OPEN  electrical   17 of 19 items passed, 536 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_decoder.u_app1.rdata[31]$_DFF_P_/Q 300.7 fF (at most 300)
  OPEN  slack        35 of 42 items passed, 544 s
          fail setup/func/slow_1p08V_125C: -1.1137 ns (at least 0), u_decoder.message_old[26]$_SDFF_PP0_/Q to u_decoder.lanes[4].u_cnu.magnitude_q[3]$_SDFF_PN1_/D; 12 of 38152 endpoints miss, by 6.388 ns in all
          fail hold/func/slow_1p08V_125C: -0.25343 ns (at least 0), u_decoder.u_qstore.word[82].value[60]$_DFF_P_/Q to u_decoder.u_qstore.word[13].value[62]$_DFF_P_/SCD; 5 of 37828 endpoints miss
          fail hold/func/typ_1p20V_25C: -0.2937 ns; 9 of 37828 endpoints miss
          fail hold/func/fast_1p32V_m40C: -0.30599 ns; 17 of 37828 endpoints miss, by 1.362 ns in all
  OPEN  clocks       14 of 16 items passed, 972 s
          fail slew/func/typ_1p20V_25C: 584.09 ps (at most 150), u_decoder.u_qstore.word[13].value[62]$_DFF_P_/CLK; 19 of 18773 pins over
  OPEN  mutants      1 of 2 items passed, 1755 s

lock, design, size, structure, placement, bench, grid, crossings, coverage, equiv, antenna,
parasitics, corners, exceptions, constrained, sdc, gatesim, macros, power, routing, ir, rtl and
lvs pass (23), and so do drc (3 of 3 items, no marker, 8,237 s) and goals. The run ended::

  SIGNOFF OPEN walrus_mdm (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record


The slew pins and the port_buffers item are gone, and the two registers on far branch nets left
the clock slew list. Everything else is worse than ECO 2. The cause is the reroute: comparing the
two routed databases net by net, 343 nets changed their wire and four Q store leaf clock nets whose
drivers had grown came out at twice their length (word 13: 685 to 1,570 um, word 80: 738 to 1,817
um), which gave word 13's registers 584 ps of clock slew and its scan inputs hold -0.306 ns at the
fast corner; data nets of the decoder's east half, next to cells that had grown and moved (one load of ``_048757_``
by 12.5 um), came out up to 2.8 times their half-perimeter (``_048757_``: 562 to 1,012
um, driver and loads 130 x 235 um apart). The worst setup path keeps the two weak drivers of ECO 2
(an sg13g2_xnor2_1 on 118 fF, an sg13g2_nand2b_1 on 157 fF, each 1.27 ns) and gains an
sg13g2_nor2b_2 on a lengthened 103 fF net. The sizing read +0.006 ns before the reroute, on the
wires that the reroute then replaced. An attempt to see whether the detours come from the global
route's reserves (the incremental global route of the same 25 nets with the route stage's
adjustments and with none) gave no answer: with the cells unchanged, the incremental route kept
their old guides in both cases.

Project checks on the same database: WITHDRAWN PASS, FLOORPLAN PASS, SCAN PASS; the clock check
fails at both corners (slow: skew 1.144 ns, insertion 2.969 ns; fast: 0.686 and 1.326 ns; early
taps at the slow corner 0.185 to 0.242 ns on u_app0, u_app1, u_msg0_0, u_msg1_1 and u_msg1_2, at
the fast corner 0.062 and 0.097 ns on u_app0 and u_msg0_0). ``make views`` (``-o eco``) wrote the
views from it.

Commit cfb945b therefore makes one round the default again and leaves clock drivers at their size;
the buffer beside a register on a far branch net, the port buffers and the slew buffers stay. That
combination has not run from a route stage database. ECO 2 stays the best routed result.

Next
----

- The decoder's east half is too crowded to reroute in: an ECO there needs the placement to leave
  room first (the route stage's late violations sat in the same area, x 1,500 to 1,800 um and y 400
  to 800 um in run x).
- Setup: the two weak drivers on the worst path (sg13g2_xnor2_1, which has no larger size, and
  sg13g2_nand2b_1) need a buffer or a larger cell before routing, where the repair sees the wire.
- Run z (a clean clone with the scan port buffers and the tree's branch register move) has reached
  global route; its route stage and the one-round ECO come next.
