Full pass g
===========

Run g carried the RTL of commit ea77af4, with the changes for R11 to R15 of the review table, from a clean build to GDS, and ``signoff run`` judged its layout in both modes at every corner.
Like run m, its detailed route was cut short to reach sign-off within the session, here after one iteration with 93,222 router violations (run m: 136,934 after two).
The changes that made the difference are smaller clock leaves and more threads for the router.

Clock tree leaves
-----------------

After the tree of run m every clock buffer was an sg13g2_buf_16 (45.4 um2), about 4,700 of them and 213,000 um2, although a leaf drives at most eight clock pins.
The 2,552 buffers of the Q store's 88 gated word clocks alone took a tenth of the Q store region, where the detailed route of run m failed.

Three runs on the placement of run m gave the tree builder its own arguments (``CTS_ARGS``).
With ``-sink_clustering_buffer sg13g2_buf_4`` (cts-d) the leaves of the main register net became sg13g2_buf_4, with ``-tree_buf sg13g2_buf_4`` (cts-e) the middle levels as well, and with ``-buf_list`` holding sg13g2_buf_4 alone (cts-f) nothing more changed.
In each the last level of every gated word tree, 1,408 buffers named ``clkbuf_*__f_*``, stayed sg13g2_buf_16, and ``CTS_ARGS`` also drops the flow's own ``-sink_clustering_enable`` and ``-repair_clock_nets``.
So the tree is built as before, and ``flow/post_cts.tcl`` resizes every sg13g2_buf_16 that drives only clock pins, at most eight, to sg13g2_buf_4 before the SRAM taps are hung (commit 3960a6c):

::

  [INFO FLW-2007] 2917 leaf clock buffers resized to sg13g2_buf_4     (cts-h, placement of run m)
  [INFO FLW-2007] 2944 leaf clock buffers resized to sg13g2_buf_4     (cts-g)

That frees about 90,000 um2.
On the placement of run m (run h) setup after the tree stayed at -0.00 ns with 1,384 hold buffers (run m: 0.00 ns and 1,434), global routing needed 10.14 m against 10.88 m without overflow, and the first router iteration had 76,830 violations at 90% of the die against 118,286 in run m.
Run h was stopped there, to give run g the cores.

Run g
-----

Synthesis gave 132,182 cells (69,606 without buffers and ties), placement 83,788 with a WNS of +0.07 ns, and the tree 91,710.
The Q store now holds 88 words of 108 bits, 1,072 flops more than in run m, and the chains 934 flops at most.
The floorplan check, as in run m, reports the Q store and state regions over 70% after global placement (75.9% and 75.4%).
After the tree the regions are fuller still; counted by the cells' origins in ``cts.odb``:

================  ========  ========
share of region   qstore    state
================  ========  ========
flops             57.4%     52.9%
logic             14.1%     18.1%
clock tree        7.6%      5.0%
repair buffers    4.1%      4.7%
hold buffers      1.8%      1.2%
tie cells         0.8%      0.8%
all               86.1%     82.8%
================  ========  ========

The tree repair ended at -0.20 ns (a scan-enable path of the APB holders) with 1,951 hold buffers, but it left 226 rebuffer cells (run m: 13), 154 of them in chains.
One chain of 45 sg13g2_buf_1 within 30 um sits on a carry of the demodulator's loop integrator, where it makes the path 1.9 ns short at the slow corner on placement parasitics while its hold slack is 2.7 ns.
The flow's own report after the repair did not show that path, and why is not known.
Removing the chained cells before the pre-route repair, inside the incremental global route, made that repair stop with GRT-0229 (an edge usage of 65,535) after 712 passes; without the removal it stopped the same way.
The pre-route hook can therefore leave its repair out (``PRE_ROUTE_REPAIR=0``), and run g did, so only the SRAM clock repeaters were added before routing.

Global routing needed 11.03 m with no overflow, and the largest SRAM read-data load was 13.8 fF against 64 fF.
On its parasitics setup was -2.62 ns (TNS -90.8 ns) and hold -0.27 ns.

The detailed router ran on 14 threads with ``DETAILED_ROUTE_END_ITERATION=0`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line.
Its first iteration took 15 minutes (run m: 44 minutes on 12 threads):

::

  [INFO DRT-0199]   Number of violations = 93222.
  Total wire length = 8952298 um.
  Total number of vias = 838154.

The violations lie across the whole decoder and demodulator area, 100 to 300 markers in each 100 um square between x 200 and 1900 um and y 300 and 1400 um, most of them Metal2 spacing and shorts.
The final stage's own report gives setup -2.81 ns and TNS -200 ns (run m: -3.55 ns and -614 ns).

Sign-off
--------

``signoff run signoff/walrus_mdm.toml -D stage=final -j 12 --record`` judged the layout of run g in 79 minutes, the kit's deck taking 64 of them.
Every check ended:

::

  PASS  lock design size structure placement bench grid coverage crossings equiv parasitics
        corners exceptions constrained sdc gatesim macros power ir rtl goals
  OPEN  antenna      0 of 1 items passed       514 nets
  OPEN  electrical   6 of 19 items passed      262 slew, 60 capacitance pins at the slow corner
  OPEN  slack        35 of 42 items passed     setup -3.4066 ns, 961 of 38151 endpoints; hold -0.26101 ns
  OPEN  clocks       14 of 16 items passed     331.95 ps at the typical corner, 5813 of 18773 pins over
  OPEN  mutants      1 of 2 items passed       22 of 30 caught
  OPEN  routing      4 of 23 items passed      35,119 markers
  OPEN  lvs          11 of 13 items passed     3378 shorts
  FAIL  drc          3 of 17 items passed      14,615 markers, M2.b 11219 of them
  SIGNOFF FAIL walrus_mdm (not signed off): 21 passed; failed: drc; open: mutants, routing,
        antenna, lvs, slack, clocks, electrical

drc failed because no pending row named it; it now has one.
Against run m, setup improved from -4.72 to -3.41 ns and the routing markers stayed about the same (35,119 against 34,143), while the clock slew got worse (5,813 pins over 150 ps against 12), behind the resized leaves.
The worst setup paths are carries of the demodulator's loop integrator behind the rebuffer chains, then Q store reads behind detours.
Static IR drop was 0.054% and power 107 mW on the bench's workload.
The run's figures are in ``runs/signoff.csv``, which ``--record`` wrote.

The project's own checks on the same layout: the scan shift simulation passes all 21 chains, no withdrawn macro is found, and the clock check fails with a skew of 1.038 ns and an insertion delay of 2.62 ns at the slow corner (0.462 and 1.216 ns at the fast), and SRAM taps of 0.188 to 0.284 ns, u_msg0_2 at -0.081 ns.

Larger regions
--------------

Run place-p placed the synthesis of run g with the regions sized for a member density of 0.44 instead of 0.50 and 60 um channels instead of 80 um, an edit of ``flow/regions.tcl`` for that run only.
The Q store region grew by 14% to 1.41 mm2, but placement filled it to 75.1% (run g: 76.6%), with logic 15.8% of it against 14.1%: the global placer moves more of the decoder's logic into a larger region instead of spreading it, as run place-k had found.
So the regions' size alone does not bring the decoder's density down.

Next
----

The router's first iteration takes 15 minutes on 14 threads, so the next run can afford all of its iterations, once the decoder has room.
A lower placement density inside the regions, rather than larger regions, and a tree that builds its leaves small (or resizes only short leaf nets) come first, then the pre-route repair without GRT-0229 and the ECO stage on the routed database.
