Full pass aj, the RTL of commit 537873b
=======================================

Run aj takes the RTL frozen at commit 537873b from an empty build folder with the flow of that commit.
The RTL differs from that of run ah (commit 6bf8e63) in the code DLL alone, whose changes are recorded in ``code-dll-taps`` and ``code-dll-lock``.
The stages ran as ``make place FLOW_THREADS=8``, ``make grt FLOW_THREADS=8``, ``make route FLOW_THREADS=12 ROUTE_THREADS=12``, then ``make final``, ``make eco`` and ``make views`` on 12 threads.

Placement, tree and global route
--------------------------------

``make place`` took 15 minutes.
The Nesterov placement ended its timing-driven iterations at iteration 653 with an overflow of 0.194, as run ai did at 668.
``make check-floorplan`` on the placed database passed with 21 chains of at most 957 registers and 19,222 registers, and ``make place-timing`` read a worst setup slack of -0.046 ns (TNS -0.304 ns), within the placement target of -0.42 ns.
The tree and the global route took 17 minutes.
The global route ended with no overflow and 11.69 m of wire, and the repair at global route left a worst setup slack of -0.26 ns and a worst hold slack of +0.05 ns in the flow's estimate.
On the global route netlist ``signoff run -D stage=grt`` passed rtl 7 of 7 (3 of 61,109 compare points rest on random cycles), equiv 6 of 6, and gatesim 24 of 24 with the bench of commit 38ac44b.
With the bench of the RTL's own commit, gatesim failed run ``turnaround`` on both netlists, from every start, on the slip count after the loss of lock of ``range_fast``, which that bench still judged by the old slip rule.

Route stage
-----------

The route stage took 143 minutes (run ai 93.5, run ah 95.6).
The first detailed route went from 100,640 violations to 71 in eight iterations, then spent about 45 minutes in its guide-tile iterations at 19 to 22 Metal2 shorts at pin access before it reached none.
The antenna check after it found 231 nets, and the two antenna rounds, each with its own reroute, left 6 nets for the ECO rounds to repair.
``make final`` (7 minutes) read:

::

  tns max -7.93
  wns max -0.64
  clk period_min = 9.11 fmax = 109.78
  hold violation count 40

.. image:: routed-aj-route.png

The picture is the flow's routing view of the route stage.

``signoff run -D stage=final --only slack,electrical,clocks,routing,antenna,macros,drc,lvs -j 3`` on the route stage's database, before any ECO:

::

  FAIL  slack   setup/func/slow_1p08V_125C: -1.36 ns, u_decoder.u_qstore.load_select[65] to
                u_decoder.u_qstore.load_data[79]; 382 of 39049 endpoints miss, by 90.6 ns in all
                hold/func/fast_1p32V_m40C: -0.054 ns, 31 of 38726 endpoints (slow -0.075 ns on 13)
  FAIL  electrical  slew: 15 pins at the slow corner, worst 3.079 ns (at most 2.507)
                capacitance: 25 pins at the typical corner, worst 352.8 fF (at most 300)
  FAIL  antenna  6 nets, worst net33862 on Metal3 at u_decoder.u_app1.u_macro/B_DIN[12] (ratio 272.56)
  OPEN  clocks   slew at the typical corner 398.7 ps (at most 150), 5 of 19222 pins
  PASS  routing  6 of 6
  PASS  lvs      13 of 13, the SRAMs black boxes
  PASS  macros   19 of 19
  PASS  drc      3 of 3

The same run passed macros (19 of 19) and drc (3 of 3, the SRAMs black boxes, density not checked) on the route stage's GDS, drc after 79 minutes.

ECO rounds
----------

The first ECO round repaired the database to -0.083 ns of setup and +0.050 ns of hold before its reroute (284 hold buffers), routed clean with no antenna net left, and then read in the flow's final report:

::

  tns max -4.93
  wns max -1.23
  hold violation count 10

The setup lost in the reroute is larger than run ai's first round (-0.10 ns), and the round's metal-only stage, which routes again the nets that the round detoured, was running when the run was stopped to land within the session.

Not run
-------

The rest of the metal-only stage, the second ECO round and its metal-only stage, the chain stage, ``make views``, the full sign-off run with ``--record`` and the project's clock, scan shift, withdrawn-macro and four-state checks on the routed layout.
