Full pass w
===========

Run w took the RTL of commit ea77af4 from a clean build through synthesis, placement, tree, global route and detailed route, with the flow's wire capacitance scaled by corner from the tree on (commit 629b0f4) and a pre-route repair with margins, antenna repair on the global routes and unmarked congested guides (commit 440d156).
Its synthesis and placement repeat run u's.
All times are on this machine with the thread counts that the flow pins (8 for the stages, 5 for the pre-route repair, 14 for the router).

Why the capacitance is scaled
-----------------------------

Sign-off extracts with the kit's nominal rules, as the flow does, and then scales capacitance by 1.12 at the slow corner and 0.88 at the fast (run v, ``runs/full-pass-v.rst``).
Every estimate of the flow read nominal values, so each repair stopped short of what sign-off reads.
``flow/rc_corners.tcl`` reads the platform's layer and wire values again and gives them to the slow and fast corners scaled; it stops on a line of the platform's file that it cannot read, or on any count of layers other than five (seen on a copy without Metal5: ``FLW-2061 setRC.tcl gave 4 layer and 2 wire values, not 5 and 2``).
The tree script and every later stage source it; placement keeps the nominal values, so that it repeats run u.

Placement and tree
------------------

Synthesis took 5 minutes and placement 18 (8 threads): 84,807 cells, setup -0.20 ns and TNS -0.55 ns, as in run u.
The tree stage took 13 minutes.
On the scaled placement estimate its repair ended at setup -0.05 ns and hold +0.05 ns (run u, nominal: 0.00 and +0.05), with 1,423 leaf buffers kept at sg13g2_buf_8 for slew and 4 chained rebuffer cells removed:

::

  [INFO FLW-2062] wire capacitance scaled by corner (slow 1.12, fast 0.88) on 5 layers
  [INFO FLW-2007] 2865 leaf clock buffers resized to sg13g2_buf_4
  [INFO FLW-2008] 1423 leaf clock buffers set to sg13g2_buf_8 for slew
  worst slack max -0.05
  worst slack min 0.05

The early taps on placement parasitics, slow corner: 0.344 ns (``u_msg1_1``) to 0.440 ns (``u_msg1_0``) against the tree script's target of 0.40 ns.

Global route
------------

Global routing ended without overflow, with 11.65 m of wire, in 18 minutes for the stage:

::

  Total          3267242       1298906           39.76%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 11648347 um
  [INFO FLW-2011] 576 DOUT nets, largest 57.6 fF on u_decoder.u_msg0_0.u_macro/A_DOUT[31], 0 over 64 fF

The DOUT figure is the slow corner's, scaled; run u's 51.9 fF on the same net was nominal.
On the scaled global route estimate setup was -1.40 ns (TNS -57.0 ns), hold -0.06 ns, with 72 slew and 20 capacitance pins over their limits; run u read -0.61 ns nominal and -1.32 ns scaled on its own database.
The worst path ends at ``u_rotate_forward.data_out[91]``: a sg13g2_o21ai_1 drives 156 fF at 2.41 ns of slew, and a sg13g2_a21oi_1 before it 146 fF at 1.49 ns.

Pre-route repair
----------------

On run v the flow's nominal figures went from -0.14 ns after this repair to -1.62 ns on the extracted layout, and weak gates driving long wires just inside the slew limit made the worst paths.
Three trials of the repair ran on run w's global route database, five threads each:

============================================  =========  =====================================
trial                                         margins    result
============================================  =========  =====================================
A                                             none       stopped with GRT-0228 in the timing repair
B                                             slew 40%,  stopped with GRT-0228 in the timing repair
                                              cap 20%
C                                             as B, and  setup -0.26 ns, TNS -1.48 ns, hold -0.03 ns,
                                              setup      4 slew and 0 capacitance pins; 1,247 cells
                                              0.3 ns     added
============================================  =========  =====================================

GRT-0228 reports an edge usage of 65,535 in the incremental global route, as GRT-0229 did twice in run g.
The route stage therefore runs the repair with trial C's margins on trial C's thread count (``set_thread_count 5`` in ``flow/pre_detail_route.tcl``) and gives the router its 14 threads after it.
In the stage the repair ran through and ended as trial C had, after the SRAM clock repeaters (nine branches of 303 to 998 um):

::

  tns max -1.47
  wns max -0.26
  worst slack min -0.03

The antenna repair on the global routes then put in 635 diodes and 413 jumpers, and no guide was left congested:

::

  [INFO GRT-0302] Inserted 413 jumpers for 242 nets.
  [INFO GRT-0015] Inserted 635 diodes.
  [INFO FLW-2071] antenna repair on global routes: no congested route guide

The route guide check (``flow/guides.tcl``) was seen to act on a bad input: with three guides of run w's global route database marked congested by hand, it wrote them again unmarked and reported them, and a second call found none.

Detailed route
--------------

The router started on 14 threads and was stopped in its tenth iteration after 3 hours 50 minutes, to close the session; the stage wrote no database.
Its first iterations took about half an hour each on this machine, against 1 hour 53 minutes for all twenty of run v's:

=========  ==========  ========
iteration  violations  minutes
=========  ==========  ========
0          110,819     33
1          56,996      30
2          53,720      29
3          10,943      30
4          4,474       19
5          2,481       17
6          1,711       15
7          1,117       11
8          913         17
=========  ==========  ========

Run v's router began at 83,326.
Run w has more cells to route around: the pre-route repair added 1,247 cells (236 for slew and capacitance, 249 setup buffers, the rest hold buffers), its legalization moved one of them 243 um, and the 635 diodes and 413 jumpers of the antenna repair came before the router.

After the fifth iteration (``5_route_drc.rpt-5.rpt``) 1,807 of the 2,481 violations were shorts and 672 metal spacing, 1,482 of them on Metal2, and 2,151 lay in the 100 um tiles from x = 1,500 to 1,800 um and y = 500 to 900 um or 1,000 to 1,300 um, the east end of the Q store region where it meets the APP column, with 303 more from x = 1,900 to 2,000 um (``tools/route_tiles.py`` on that report).
The route stage's hook, run again on the global route database in a session of its own (same repair, diodes and jumpers), gives the placement that the router started from; counted in the same tiles without fill and decap (``tools/cell_tiles.py``), it puts cells on 80% to 96% of the area there, against a median of 62% over all tiles with cells:

::

  cell area share per 100 um tile (0-9 = 0-90%+), top row north, x from 0 to 2,700 um
   1101001
  05655532
  555678742211121111100100000
  36666666556665656654444312
  456667784677766778622456640
    6657674688666798853544310
    65666746987987998
    7667674787767789801100000
    6556674666686678800000
    66567746767986888
    6657674777767778701111100
    66577747978888998
    6656574788667889825555530
  347658684777767789967776641
  566666574666565567877665200
  566666744334343333333211000
  24534562
  11002231

So the router spends its iterations where run v's did, at the east end of the Q store region, and the repairs of run w crowd that corner further.

Next
----

- Lower the cell share at the east end of the Q store region, where both runs' routers spend their iterations, before adding cells there: the 100 um tiles at x = 1,500 to 1,800 um hold cells on 80% to 96% of their area.
- Correlate the global route estimate with the extraction layer by layer on a routed database; the estimate put 936 um of a clock gate's enable net at 101 fF.
- Time the antenna repair on the global routes against its cost in the router (635 diodes and 413 jumpers ahead of a first iteration of 110,819 violations, against 83,326 in run v without them).
- Run the ECO with its unmarked guides on a routed database, then signoff and the views.
