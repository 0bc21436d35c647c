Full pass x
===========

Run x repeats run w's synthesis (RTL of commit ea77af4) and takes it through placement, tree, global route and detailed route with two changes aimed at the cell share where run w's router spent its last iterations (commit e439af0), from run w's synthesis and floorplan on.
All times are on this machine with the thread counts that the flow pins: 8 for placement and tree, 14 from global route on, 5 for the pre-route repair.

What was changed, and why
-------------------------

Run w's violations after its fifth router iteration lay at the east end of the Q store region, where it meets the APP column (``runs/full-pass-w.rst``).
``tools/region_columns.py`` splits the cell share of each 50 um column of the region rows by kind.
On run w's databases it showed two causes:

- at placement the last 250 um of the region (x = 1,650 to 1,900 um) held cells on 65% to 85% of each column, against 47% to 73% from x = 1,000 to 1,650 um, because that end had no soft blockage strips and the placer filled the gaps between the held members up to the placement density;
- after the tree, clock buffers took up to 16% of a column (x = 1,050, 1,350, 1,550 and 1,650 um): the tree builds each of the 88 gated Q store word clocks as an H-tree of 15 sg13g2_buf_16, every word spans the region, so their branch points coincide.

Changes:

- ``flow/hooks/post_global_place_skip_io.tcl``: the last 240 um of the region get strips over 30% of their width, half the share of the rest (run s had overflowed global routing with the full share there);
- ``flow/post_cts.tcl``: an inner tree buffer that drives at most four clock buffers is set to sg13g2_buf_8, and gets sg13g2_buf_16 back if one of its loads then sees over 150 ps of slew on placement parasitics.

Placement and tree
------------------

Placement took 26 minutes (8 threads): 85,010 cells (run w 84,807), setup -0.07 ns, TNS -0.07 ns (run w -0.20 and -0.55 ns), design area 2.995 mm2.
Global placement fell back to iteration 416 at an overflow of 0.155, as run w's did.
The floorplan check passes; the Q store region is 63.2% dense and the state region 61.8%.

Cell share per 50 um column of the region rows at placement, run w against run x (``tools/region_columns.py``, total of all kinds):

::

  x (um)   1650  1700  1750  1800  1850
  run w    64.9  85.2  70.1  80.5  68.9
  run x    58.6  84.2  54.6  75.4  59.1

Neighbouring columns alternate, since the members stand at an even gap in each row; two columns together hold members on about 50% of their area.

The tree stage took 13 minutes:

::

  [INFO FLW-2007] 2832 leaf clock buffers resized to sg13g2_buf_4
  [INFO FLW-2008] 1427 leaf clock buffers set to sg13g2_buf_8 for slew
  [INFO FLW-2013] 1388 inner clock buffers set to sg13g2_buf_8, 90 kept at sg13g2_buf_16 for slew
  worst slack max 0.01
  worst slack min 0.05

The early SRAM taps on placement parasitics came to 0.328 ns (``u_msg1_0``) to 0.426 ns (the channel buffer) against the tree script's 0.40 ns.
After the tree the clock buffer share of the columns where the word trees branch fell by 3 to 5 points, and the last 250 um of the region averaged 71% against run w's 81%:

::

  x (um)   1050  1350  1550  1650  1700  1750  1800  1850
  run w    76.6  65.3  61.1  78.7  92.4  77.9  83.2  72.9
  run x    69.9  61.6  57.1  68.0  90.1  60.4  77.0  61.2

The same tree script on run w's placement (a trial build of its own, 6 threads) set 1,401 inner buffers to sg13g2_buf_8 and ended at setup -0.13 ns and hold +0.05 ns.

Global route
------------

Global routing ended without overflow, with 11.82 m of wire (run w 11.65 m), in 14 minutes for the stage.
One read data net broke the 64 fF limit:

::

  [INFO FLW-2011] 576 DOUT nets, largest 69.7 fF on u_decoder.u_msg0_0.u_macro/A_DOUT[8], 1 over 64 fF
  [WARNING FLW-2012] 1 SRAM DOUT nets exceed 0.064 pF after global route

The next net read 16.2 fF.
Timing-driven global placement had put a sg13g2_buf_4 on that pin, so its read register was no load of the macro when the placement hook put the read registers at their pins, and it stayed 1,275 um south of the pin, with the buffer 320 um south of it.
Run w's largest DOUT net (57.6 fF on ``u_msg0_0`` A_DOUT[31]) also had a sg13g2_buf_4 as its only load, 270 um from the pin (Manhattan distance), in run w's global route database.
Commit 7a31aa4 takes such buffers off before the registers are placed; on run x's global placement the hook then removes the one buffer and places 300 read registers at their pins instead of 299.
Run x itself routes the placement without that fix.

On the scaled global route estimate setup was -1.92 ns (TNS -121.4 ns) and hold -0.08 ns (run w -1.40, -57.0 and -0.06 ns).
The worst path, from ``u_decoder.message_old[43]`` to ``u_decoder.lanes[7].u_cnu.magnitude_q[4]``, crosses three nets of 110 to 150 fF behind sg13g2_nand2_1 and sg13g2_o21ai_1 at 1.3 to 1.8 ns of slew.

Pre-route repair and antenna repair
-----------------------------------

The route stage's hook ran in 9.4 minutes: nine SRAM clock branches of 215 to 962 um got their repeaters, the repair ended at setup -0.71 ns, TNS -3.71 ns and hold -0.03 ns on the scaled estimates (run w -0.26, -1.47 and -0.03 ns), and the antenna repair on the global routes put in 702 diodes and 179 jumpers, leaving no guide congested.

Detailed route
--------------

The router runs on 14 threads, as in run w, and ended with no violation after its nineteenth iteration, 2 hours 42 minutes after it started (run v needed 1 hour 53 minutes on the earlier machine; run w was stopped in its tenth iteration after 3 hours 50 minutes):

=========  ==========  =======  ==========  =======
iteration  run x                run w
---------  -------------------  -------------------
\          violations  minutes  violations  minutes
=========  ==========  =======  ==========  =======
0          98,514      24       110,819     33
1          45,700      18       56,996      30
2          42,131      19       53,720      29
3          5,777       18       10,943      30
4          1,910       12       4,474       19
5          887         7        2,481       17
6          610         6        1,711       15
7          333         5        1,117       11
8          190         13       913         17
9          146         12       -           -
10         38          5        -           -
11 to 17   27 to 2     22       -           -
18         0           0        -           -
=========  ==========  =======  ==========  =======

The project's CI dry run (8 threads, 21 minutes) ran beside the router during iterations 10 to 13.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 9723631 um.
  Total number of vias = 839999.

.. image:: routed-x.png

The picture is the final database made from the routed checkpoint (``5_2_route_drt.odb``, before the antenna rounds, with its fill), through the flow's final stage in a build of its own.

Of the 9.72 m, Metal2 carries 2.24 m, Metal3 3.57 m, Metal4 1.89 m and Metal5 2.03 m.

After the fifth iteration 731 of the 887 violations were on Metal2 (570 shorts, 317 metal spacing), and 822 lay in the 100 um tiles from x = 1,500 to 1,800 um and y = 400 to 800 um, the south half of the same east end of the Q store region (``tools/route_tiles.py``).

Antenna repair after routing
----------------------------

The routed database was saved first (``5_2_route_drt.odb``).
The antenna check then found 208 nets (224 pins) over the rule, despite the 702 diodes put in on the global routes, and the first round of repair put in 392 diodes and moved 44 cells to make room; the router's first pass over the repaired layout began with 4,347 violations.

The antenna check of the routed checkpoint, run again on its own with a report, gives the 208 nets by layer and ratio: the worst segment lies on Metal4 on 131 of them, on Metal3 on 67 and on Metal2 on 10; 41 exceed the rule by up to 10% and 45 by more than twice, the worst 6.3 times (a scan input of ``u_decoder.u_rotate_forward``).
147 of the 208 are nets that the repairs made (named ``net`` and a number), and on 49 the worst gate is a sg13g2_buf_1.
Why the repair on the global routes passed them has not yet been found; a ratio margin there would cover only the nets close to the rule.

The stage's two rounds took 2 hours 12 minutes, most of it in the router's reruns, and left 2 nets over the rule:

::

  [INFO ANT-0002] Found 208 net violations.
  [INFO GRT-0015] Inserted 392 diodes.
  [INFO ANT-0002] Found 21 net violations.
  [INFO GRT-0015] Inserted 32 diodes.
  [INFO ANT-0002] Found 2 net violations.
  [INFO FLW-2050] 2 rounds of antenna repair
  Took 7900 seconds: source /work/main/flow/post_detail_route.tcl

The route stage therefore took 5 hours 9 minutes in all: 9 minutes of repair before routing, 6 minutes of pin access, 2 hours 42 minutes of detailed routing and 2 hours 12 minutes of antenna rounds.

Timing of the routed checkpoint
-------------------------------

An analysis run of its own (one thread, beside the antenna round) extracted the routed checkpoint with the kit's extraction rules, scaled the capacitance by 1.12 at the slow corner and 0.88 at the fast as sign-off does, and read it with the route stage's constraints.
It is no sign-off figure: the ECO stage and sign-off read the final database, after the antenna rounds.

::

  tns max -94.39
  wns max -1.82
  worst slack min -0.05
  slew 15 cap 34

Run v's final database read setup -2.515 ns, TNS -370.4 ns, 341 slew and 115 capacitance pins at sign-off.
The worst path runs from a load select register of the Q store, ``u_decoder.u_qstore.load_select[54]``, to ``load_data[66]``: the register's own output drives 296 fF at 1.53 ns of slew, a sg13g2_inv_1 behind it 307 fF at 2.07 ns and a sg13g2_buf_1 245 fF at 1.54 ns, 4.1 ns of the path in three weak drivers whose loads the global route estimate put lower.
The largest capacitance is 426 fF on the output of a setup buffer of the placement repair (``place19072``, limit 300 fF), and the worst slew 2.75 ns against 2.51 ns at ``u_decoder.lanes[5].u_cnu.q_out[3]``.
The hold misses, at most 0.05 ns, are Q store scan inputs, which the ECO stage gives delay cells.

Sign-off on the routed checkpoint
---------------------------------

While the route stage ran its antenna rounds, a build of its own made a final database from the routed checkpoint (``5_2_route_drt.odb`` as ``5_route.odb``, through the flow's final stage on 6 threads, 20 minutes), and ``signoff run signoff/walrus_mdm.toml -D stage=final -j 7 --record`` judged it in both modes at every corner.
That database is run x's route before its antenna rounds: detailed route clean, 208 antenna nets, no ECO.
The tool's lines:

::

  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  bench        16 of 16 items passed, 131 s
  PASS  placement    3 of 3 items passed, 155 s
  PASS  crossings    8 of 8 items passed, 246 s
  PASS  grid         7 of 7 items passed, 271 s
  OPEN  antenna      0 of 1 items passed, 296 s
  PASS  coverage     3 of 3 items passed, 316 s
  PASS  equiv        6 of 6 items passed, 353 s
  PASS  parasitics   3 of 3 items passed, 692 s
  OPEN  electrical   6 of 19 items passed, 693 s
  OPEN  slack        35 of 42 items passed, 702 s
  PASS  corners      12 of 12 items passed, 703 s
  PASS  exceptions   3 of 3 items passed, 1387 s
  PASS  constrained  19 of 19 items passed, 1388 s
  OPEN  clocks       14 of 16 items passed, 1389 s
  PASS  sdc          21 of 21 items passed, 1393 s
  PASS  gatesim      24 of 24 items passed, 1633 s
  PASS  macros       19 of 19 items passed, 1960 s
  PASS  routing      6 of 6 items passed, 2269 s
  PASS  power        4 of 4 items passed, 2399 s
  PASS  ir           2 of 2 items passed, 2622 s
  PASS  lvs          13 of 13 items passed, 2991 s
  OPEN  mutants      1 of 2 items passed, 3421 s
  PASS  rtl          7 of 7 items passed, 3423 s

The open items, each in ``signoff/pending`` with its figure:

- slack: setup -1.819 ns at the slow corner in both modes, 402 of 38,152 endpoints, 94.22 ns in all, the path of the analysis above; hold -0.045 ns at the slow and fast corners (6 and 8 endpoints) and -0.037 ns typical, Q store scan inputs;
- electrical: 14 slew and 34 capacitance pins at the slow corner (worst 2.749 ns against 2.507 ns, 425.8 fF against 300 fF), 1 and 16 typical, 2 and 5 fast (run v: 341 and 115 slow);
- clocks: typical clock slew 449 ps against 150 ps at ``u_decoder.u_app2.rdata[0]``, 27 of 18,773 register clock pins over;
- antenna: 208 nets, as counted above;
- mutants: 22 of 30, unchanged.

Static IR drop was 0.06% on both rails.

ECO
---

The make chain went on from the route stage to the final stage and the ECO on the route stage's own database (two antenna rounds, 2 nets left), on 14 threads.
On the scaled extraction the ECO read, and after its repair, before rerouting:

::

  [INFO FLW-2020] routed: setup -1.800 ns, hold -0.054 ns, 17 slew and 34 capacitance violations
  [INFO FLW-2025] 0 delay cells on scan inputs
  [INFO FLW-2020] repaired, before routing: setup 0.004 ns, hold 0.050 ns, 7 slew and 22 capacitance violations
  [INFO FLW-2022] 1366 nets rerouted

The router then took the layout with the 1,366 touched nets from 16,228 violations after its first iteration to none after its ninth, in 38.5 minutes on 14 threads.
The antenna check after it found 43 nets (46 pins) over the rule, and the ECO's first round of antenna repair and rerouting was running when this record was written, so the ECO has still not written a routed database, and neither the views nor sign-off have run on an ECO result.

Next
----

- Let run x's ECO write its routed database, then the views and sign-off on it; the ECO's repair on the scaled extraction reached +0.004 ns before rerouting, against -1.800 ns as routed, where the worst paths were weak drivers on wires that the global route estimate put lower (296 fF on a load select register's output).
- Find why the antenna repair on the global routes passed nets that the routed layout breaks by up to 6.3 times, since each round after routing reruns the router for about an hour.
- Run the read register fix of commit 7a31aa4 through a whole pass, with the DOUT figure after global route.
- The router's last violations sat in the south half of the Q store region's east end (x = 1,500 to 1,800 um, y = 400 to 800 um).
