Full pass v
===========

Run v continued run u (RTL of commit ea77af4, flow of commit b61002e with the later route changes) from its global route database, with antenna repair after detailed routing in the project's own hook (``flow/post_detail_route.tcl``, commit d115fb6).
It is the first run whose detailed route ended clean and wrote a database, and the first full signoff run on a routed layout whose routing, LVS and DRC can be judged.

Detailed route and antenna repair
---------------------------------

The router repeated run u exactly (83,326 violations after its first iteration, none after its twentieth, 1 hour 53 minutes on 14 threads), and the hook then saved the routed database, took the fill out, and repaired antennas in up to two rounds, each followed by the detailed router:

=========================  ==========  ==========  ==========
                           route       round 1     round 2
=========================  ==========  ==========  ==========
antenna nets before        \-          542         48
diodes inserted            \-          944         98
router, first iteration    83,326      32,383      4,813
router iterations to 0     20          14          7
time                       1 h 53 min  35 min      28 min
=========================  ==========  ==========  ==========

Every diode was placed (105 cells moved, no failure), the fill went back in, and the stage ended after 2 hours 58 minutes with 9.57 m of wire and 833,619 vias.
Five nets still broke the antenna rule after the second round, which the hook allows.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 5 net violations.
  [INFO FLW-2050] 2 rounds of antenna repair

Final database
--------------

The final stage (extraction, reports, GDS) took ten minutes.
The flow's report, on its own nominal extraction:

::

  wns max -1.62
  tns max -66.82
  max slew violation count 184
  max cap violation count 68
  Design area 3180676 um^2 69% utilization.

Without fill the database holds 93,457 instances: 10 macros, 18,773 flops, 120 clock gates, 4,851 clock buffers and 722 clock inverters, 14,537 repair buffers, 1,042 antenna diodes and 53,402 other logic cells; fill adds 128,939 cells.

.. image:: routed-v.png

The picture is the final database of run v, written by ``flow/picture.py`` from its DEF: macros in red, the Q store and state regions in blue, all under fill.

Signoff on the final database
-----------------------------

``signoff run signoff/walrus_mdm.toml -D stage=final -j 7 --record`` judged the final database of run v in both modes at every corner.
The ECO stage had not produced a routed database (below), so this is the run's full signoff run.

The run took 83 minutes on 7 jobs, drc the last at 4,980 s:

::

  PASS  bench        16 of 16 items passed, 106 s
  PASS  crossings    8 of 8 items passed, 203 s
  OPEN  electrical   6 of 19 items passed, 311 s
  OPEN  slack        35 of 42 items passed, 325 s
  OPEN  antenna      0 of 1 items passed, 356 s
  OPEN  clocks       14 of 16 items passed, 580 s
  PASS  gatesim      24 of 24 items passed, 955 s
  PASS  power        4 of 4 items passed, 965 s
  FAIL  routing      6 of 7 items passed, 1238 s
          fail pending/*: nothing fails under the pending row walrus_mdm:routing: remove the row
  PASS  ir           2 of 2 items passed, 1323 s
  FAIL  lvs          13 of 14 items passed, 1616 s
          fail pending/*: nothing fails under the pending row walrus_mdm:lvs: remove the row
  OPEN  mutants      1 of 2 items passed, 1945 s
  PASS  rtl          7 of 7 items passed, 1991 s
  FAIL  drc          3 of 4 items passed, 4980 s
          fail pending/*: nothing fails under the pending row walrus_mdm:drc: remove the row
  SIGNOFF FAIL walrus_mdm (not signed off): 21 passed; failed: routing, drc, lvs; open: mutants, antenna, slack, clocks, electrical

Routing, DRC and LVS failed only because their pending rows, written for run g, had nothing left to cover: the router's checker, the kit's main deck and its front-end, well and five extra rule sets found no marker, and LVS matched.
The three rows were removed from ``signoff/pending``.
With the rows removed, ``signoff run signoff/walrus_mdm.toml -D stage=final --only routing,lvs -j 4`` on the same database gave:

::

  PASS  routing      6 of 6 items passed, 761 s
  PASS  lvs          13 of 13 items passed, 1258 s

DRC was not run again (83 minutes); its decks had found no marker in the full run.
The open checks, each in ``signoff/pending`` with its figure:

=====================  ==========================================================================
check                  run v, final database
=====================  ==========================================================================
slack                  setup -2.515 ns at the slow corner in both modes, 918 of 38,152 endpoints,
                       370.4 ns in all, worst from ``u_qstore.load_select[6]`` to
                       ``load_data[63]``; hold -0.101 ns slow (4 endpoints), -0.075 ns typical
                       (6), -0.057 ns fast (21), on Q store scan inputs
electrical             slow corner: 341 slew pins (worst 4.72 ns against 2.51 at the enable of
                       ``u_regs.u_read_gate``) and 115 capacitance pins (worst 492 fF against
                       300 on an APP read register); typical 18 and 68, fast 13 and 39
antenna                5 nets, worst ratio 443.9 against 200 on Metal4
clocks                 typical clock slew 186 ps against 150 on 26 of 18,773 register clock pins
mutants                22 of 30 (control 18 of 20), unchanged since run g
=====================  ==========================================================================

Against run g the layout has gone from 35,119 routing markers, 14,615 DRC markers, 3,378 LVS shorts and 514 antenna nets to none, none, none and 5; setup from -3.41 to -2.52 ns; hold at the slow corner from -0.261 to -0.101 ns; slow-corner slew pins from 262 to 341 and capacitance pins from 60 to 115; typical clock slew from 5,813 pins at 332 ps to 26 at 186 ps; power 108.2 mW and IR drop 0.06% on VDD and 0.07% on VSS.
The figures are in ``runs/signoff.csv``, written by the run's ``--record``.

The project's own checks on the same database (``6_final.v``, ``final.odb``, ``final.gds``, and the flow's nominal extraction for the clock check):

::

  SCAN PASS            (21 chains, 934 flops at most, 0 bits wrong)
  WITHDRAWN PASS       (no RM_IHPSG13_2P_1024x32_c2_bm_bist in netlist, database, GDS or platform copy)
  clk    18674 registers  insertion 2.525 ns (plan 2.00)  skew 0.799 ns (plan 0.30)  from 2.126 to 2.926
  clk    18674 registers  insertion 1.195 ns (plan 1.20)  skew 0.385 ns (plan 0.20)  from 1.012 to 1.397
  SRAM clock pins 0.207 to 0.392 ns before their read registers at the slow corner (plan 0.25 to 0.55),
  0.087 to 0.148 ns at the fast corner (plan 0.10 to 0.40)

So skew and insertion at the slow corner and skew at the fast corner stay over the plan, as do the early taps of seven macros (the channel buffer, u_app0, u_app1, u_msg0_0, u_msg0_2, u_msg1_1 and u_msg1_2 at the slow corner; the channel buffer, u_app0 and u_msg0_2 at the fast); insertion at the fast corner is within it.

Hand-off views
--------------

The views script (``flow/views.tcl``, one corner a session) wrote the SDC, netlist, LEF abstract, and SPEF and Liberty for the slow, typical and fast corners from the final database of run v, in 6 minutes 26 seconds on two threads; the typical and fast steps ran here for the first time.
The first rising arc of the three Liberty views reads 1.705, 1.137 and 0.796 ns at 1.08, 1.20 and 1.32 V, so each view carries its own corner.
These are views of the final database; ``make views`` writes them from the ECO's result, which does not exist yet.

Sign-off's parasitics against the flow's
----------------------------------------

The flow's final report reads setup -1.62 ns where sign-off reads -2.52 ns on the same database.
Sign-off extracts with the kit's nominal rules, as the flow does, and then scales capacitance by 1.12 at the slow corner and 0.88 at the fast (its SPEF headers carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``).
The worst paths are long wires behind weak drivers, where that 12% counts twice, in the wire's delay and in the driver's slew: the Q store's load select register drives 412 fF at 2.1 ns of slew, and the next inverter 246 fF at 1.9 ns.
Loaded with the flow's extraction scaled the same way, OpenSTA gave sign-off's figures, but for one slew pin:

::

  scaled: setup -2.515 hold -0.101 slew 342 cap 115
  tns max -370.41

against sign-off's -2.5151 ns, -0.10138 ns, 341 slew and 115 capacitance pins and 370.4 ns.
The ECO stage now reads the scaled copies (commit dfcc1ea).
The stages before routing still estimate with the nominal values, which is why a repair that meets timing there leaves the routed design short.
On run u's global route database, before the pre-route repair, OpenSTA with the platform's layer values gave the first line below, and with the same values and their capacitance scaled per corner (``set_layer_rc -corner``, 1.12 slow, 0.88 fast) the second:

::

  grt nominal: setup -0.607 hold -0.062 slew 54 cap 5
  tns max -16.01
  grt scaled: setup -1.322 hold -0.075 slew 77 cap 12
  tns max -132.96

So the pre-route repair, which ended at -0.14 ns on nominal values, was aiming at a target 0.7 ns too easy.
Scaling the flow's layer capacitance per corner from the tree on is the next change to the flow; it has not been run.

ECO stage
---------

The first ECO (nominal extraction) repaired the final database to setup +0.003 ns and hold +0.050 ns by resizing 55 cells and adding 400 hold buffers, and then stopped with a segmentation fault in ``GlobalRouter::removeNet`` inside ``remove_buffers``, where it took out rebuffer chains inside the incremental global route.
Without that step (commit f576c83) it rerouted 1,343 nets; the router stayed at 21 violations from its 32nd iteration to its last, and the antenna repair that followed stopped the router with DRT-0352 (route guides marked congested), so no database was written.
The ECO now allows congestion for the antenna repair, bounds the router at 30 iterations, and reads the scaled extraction (commit dfcc1ea).
On the scaled extraction its repair reached:

::

  [INFO FLW-2020] routed: setup -2.515 ns, hold -0.101 ns, 342 slew and 115 capacitance violations
  [INFO FLW-2020] repaired, before routing: setup 0.004 ns, hold 0.050 ns, 111 slew and 70 capacitance violations
  [INFO FLW-2022] 1589 nets rerouted

Its router went from 23,640 violations after the first iteration to between 230 and 295 from the seventh to the 29th, and to 72 after the 30th and last; the antenna check then found 50 nets, the repair put in 76 diodes, and the router stopped again with DRT-0352:

::

  [INFO DRT-0199]   Number of violations = 72.
  [INFO ANT-0002] Found 50 net violations.
  [INFO GRT-0015] Inserted 76 diodes.
  Error: eco.tcl, 147 DRT-0352

So ``grt::set_allow_congestion 1`` ahead of the repair does not keep its guides from being marked congested, and no ECO attempt has written a routed database; no signoff run has judged an ECO result.
This repair also resized 187 cells and added 177 buffers and 326 hold buffers, against 55, 168 and 400 in the first attempt, and its reroute did not converge where the first one had come to 21.

Next
----

- Scale the flow's capacitance per corner as sign-off does, from placement on, so that the repairs before routing aim at the figures that sign-off reads.
- Find why the design repair leaves 111 slew and 70 capacitance pins: long nets from weak drivers to the clock gates' enable pins (a sg13g2_nor3_1 driving 935 um to ``u_regs.u_read_gate``) and APP read registers driving 490 fF.
- Make the ECO's antenna repair route without congested guides (DRT-0352 in both attempts), or repair antennas only in the route stage and keep the ECO's reroute away from them.
- Strips at a lower share in the last 240 um of the Q store region before the APP column, where the router spent iterations 13 to 19.
