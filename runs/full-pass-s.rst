Full pass s
===========

Run s carried the RTL of commit ea77af4, frozen, through the flow again with three changes that the signoff run of run g called for: less logic in the Q store and state regions, clock leaves sized for slew, and the rebuffer chains taken out after the tree repair.

Region density
--------------

In run g the detailed router's markers followed the cell density bin by bin: 150 to 300 markers in each 100 um square where the cells took 80% or more of the rows after the tree, 30 to 60 where they took 50% to 60%.
The regions were the dense part, at 73% to 84% after global placement and 80% to 100% after the tree, while the area around the APP column stayed almost empty.
Their members are dealt over the whole region and held, and the global placer then fills the gaps between them up to the placement density of 0.62, so a region ends near 0.5 + 0.62 x 0.5 whatever its size, which is why the larger region of run place-p filled up as well.

The post-IO placement hook now puts soft placement blockages over 60% of each region, in strips 40 um apart, which the global placer respects and the legalizer does not, and the hook after global placement removes them.
Logic that the strips keep out goes to the empty area north and south of the APP column.
A blockage over the whole region instead (a trial on the placement of run g) kept the placer's overflow at 0.36, and so did blocking the APP channels as well (run t, 5,000 iterations, 2.2e7 um of wire), so run t was stopped.

================================  =========  =========
after global placement            run g      run s
================================  =========  =========
Q store region                    75.9%      61.2%
state region                      75.4%      60.2%
worst 100 um square, after tree   103%       96%
wire length at global route       11.03 m
================================  =========  =========

The floorplan check passes on the global placement of run s, and its region row in ``signoff/pending`` is closed.

Clock leaves and rebuffer chains
--------------------------------

The tree script still resizes every leaf buffer to sg13g2_buf_4, and then gives sg13g2_buf_8 to each leaf whose clock pins see over 150 ps of slew at the slow corner on placement parasitics.
On the tree of run g that rule picks the leaves behind the 5,813 pins over 150 ps at the typical corner.

::

  [INFO FLW-2007] 2843 leaf clock buffers resized to sg13g2_buf_4
  [INFO FLW-2008] 1389 leaf clock buffers set to sg13g2_buf_8 for slew
  [INFO FLW-2009] 0 chained rebuffer cells removed
  worst slack max -0.09
  worst slack min 0.05

The repair after the tree left no chain this time, with 646 hold buffers against 1,951 in run g, and every SRAM clock tap came within 0.03 ns of its 0.40 ns target.

Global routing around the APP column
------------------------------------

The global route of run s, with Metal2 and Metal3 keeping 50% and 35% of their tracks for pin access, ended after 40 iterations with 238 overflowing edges, every one within 200 um of the west end of the APP column:

::

  Metal2          418932        244099           58.27%             0 /  1 / 16
  Metal3          724690        456773           63.03%             4 /  0 / 51
  Metal4          888771        317563           35.73%             1 /  2 / 48
  Metal5         1164993        355909           30.55%             5 /  0 / 123
  Total          3197386       1374344           42.98%            10 /  3 / 238
  [INFO GRT-0018] Total wirelength: 12250216 um

Lower reserves over the APP column alone (0.3 and 0.15) drew more routes into it and did not converge (412 edges after ten iterations, 1,793 after 25), and reserves of 0.4 and 0.3 over the whole block, or none at all on Metal2 and Metal3 around the spot, still left about 100.
About half of those edges have no capacity at all: nets crossing the west ends of the APP macros.
The nets that cross there join cells in the APP channels, at 28% to 41% of their free rows against 6% to 26% in run g, to cells north and south of the column, which is where the strips had pushed the logic from the east end of the Q store region, and the tree had put sg13g2_buf_16 repeaters in the channels as well.
So the detour comes from placement, and reserves do not remove it.

Blocking the APP channels for global placement as well (run t) made the placer diverge.
Run u therefore leaves the last 240 um of the Q store region before the APP column without strips, so that the logic there stays in the region.

Run u
-----

Run u placed the same synthesis with the strips ending 240 um before the APP column.
The regions came to 63.9% and 60.9% after global placement, the east end of the Q store region to 74% to 81%, and the floorplan check passes.
Setup after placement was -0.20 ns (TNS -0.55 ns), within the placement target, and 0.00 ns after the tree, with 1,254 hold buffers and no rebuffer chain.
Global routing ended without overflow after 23 edges at its tenth iteration, in nine minutes:

::

  Total          3267242       1298469           39.74%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 11643271 um
  576 DOUT nets, largest 51.9 fF on u_decoder.u_msg0_0.u_macro/A_DOUT[31], 0 over 64 fF

On global route parasitics setup was -0.61 ns (TNS -16.0 ns) and hold -0.24 ns, against -2.62 ns, -90.8 ns and -0.27 ns in run g.
The repair before detailed routing, which stopped run g twice with GRT-0229, ran through in 82 seconds and left -0.14 ns (TNS -0.59 ns) and hold -0.03 ns:

::

  tns max -16.02
  wns max -0.61
  worst slack min -0.24
  ...
  tns max -0.59
  wns max -0.14
  worst slack min -0.03

.. image:: placed-u.png

The picture is the detailed placement of run u, written by ``make place`` (``flow/picture.py``): the regions (blue) with the strips' traces, the logic north and south of the APP column, and the last 240 um of the Q store region without strips.

The project's clock check on the tree database of run u, on placement parasitics at the slow corner, gives a clk skew of 0.544 ns and an insertion delay of 2.95 ns against 0.30 and 2.0 planned (run g, routed and extracted: 1.038 and 2.62 ns).

Detailed route of run u
-----------------------

The router runs on 14 threads with up to 30 iterations and antenna repair after it.
Its first iteration took 13 minutes, against 15 for run g on the same threads, and the count then fell as it had not in runs m and g:

===========  ==========  ==========
iteration    run u       run g
===========  ==========  ==========
0            83,326      93,222
1            34,386      stopped
2            31,513
3            4,353
4            1,655
5            753
6            457
7            273
8            169
9            149
10           80
11 and 12    75
13           22
14 and 15    21
16 to 18     2
19           0
===========  ==========  ==========

At the tenth iteration 61 of the 80 markers lay in one 50 um square at (1700, 650) um, Metal2 shorts and spacing between a handful of nets, and the rest within 100 um of it.
That square is in the last 240 um of the Q store region, which run u leaves without strips, and cells take 94% of it on the global route database, among them 18 sg13g2_buf_1 of the repairs and two sg13g2_buf_16 of the tree.
So the next placement needs the strips, at a lower share, in that band too, or a density cap for the repair buffers, rather than a change of routing settings.

The router ended without a violation after its twentieth iteration, 1 hour 53 minutes after it started:

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  [INFO GRT-0006] Repairing antennas, iteration 1.
  [INFO GRT-0012] Found 542 antenna violations.

The stubborn square at (1700, 650) um took iterations 13 to 19, so the placement fix above still stands for the next run, to shorten the route.

The stage then stopped in its antenna repair and wrote no database:

::

  [INFO GRT-0012] Found 542 antenna violations.
  [INFO DPL-0034] Detailed placement failed on the following 944 instances:
  [ERROR DPL-0036] Detailed placement failed.

The pre-route hook places the fill before routing, so the repair found no free site for its diodes, and the flow's stage writes its database only after the repair, so the clean route of run u was lost.
The same order on the routed database of run g (514 antenna nets) failed the same way on 745 diodes, and with the fill taken out first all 745 were placed with no failure.
Antenna repair now runs in the project's hook after detailed routing (``flow/post_detail_route.tcl``, with ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``), which saves the routed database first, takes the fill out, repairs and reroutes for at most two rounds and puts the fill back.
That hook has not yet run inside a flow stage.
