First clock tree and the gated Q store branches
===============================================

The clock tree stage (``flow/cts.tcl`` and ``flow/post_cts.tcl``, commit c773e86's scripts in their state of that time) ran on the placed database of run place-b (20 scan chains), with the kit's fanout limit of 8 (cluster size 8, buffer distance 100 um), the macros' clock pins tapped early, the SDC sourced again after the tree, and setup and hold repaired at the slow and fast corners.
The stage took 13 minutes on four threads.
``tools/check_clocks.tcl`` then measured the tree on placement parasitics.

::

  clk    17537 registers  insertion 3.754 ns (plan 2.00)  skew 0.965 ns (plan 0.30)  from 3.323 to 4.288
  pclk      99 registers  insertion 1.204 ns (plan 2.00)  skew 0.117 ns (plan 0.30)  from 1.155 to 1.272
  u_decoder.u_app0.u_macro                 A_CLK 0.392 ns before 32 read registers (plan 0.25 to 0.55)
  CLOCKS FAIL: clk insertion delay 3.7544599073387928 ns is over the planned 2.0 ns
  CLOCKS FAIL: clk skew 0.9648715000000001 ns is over the planned 0.30 ns

=====================================  ==============  ==============
figure                                 slow corner     fast corner
=====================================  ==============  ==============
clk insertion delay (plan)             3.75 ns (2.0)   1.96 ns (1.2)
clk skew (plan)                        0.965 ns (0.3)  0.695 ns (0.2)
SRAM clock pins before read registers  0.37 to 0.41    0.14 to 0.36
setup after repair                     -0.01 ns        -
hold after repair                      -               +0.05 ns
hold buffers inserted                  741             741
=====================================  ==============  ==============

Cause
-----

The early tap of the ten macros works as planned.
The skew comes from the Q store: its 8,632 registers sit behind the 88 word clock gates and arrive at a mean of 4.11 ns (3.57 to 4.50), against about 3.70 ns for the free part of the tree.
The tree builder balances gated branches against free ones only coarsely, and the gates hang at the leaves of the trunk.

Next fix
--------

Build the gated Q store branches as their own level of the tree, with the word gates driven from a point of the trunk that is as early as the gates' own delay, or hang the gates higher in the tree, and judge the result at the clock tree stage before routing.

Not run
-------

Global route on the real design did not finish: the ORFS stage was still in pin access after 16 minutes, and a quick global route with layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 kept cycling through overflow removal and was stopped.
So there is no overflow figure, no read-data capacitance of the SRAMs at global route (review finding R5), and no detailed route, GDS or full sign-off run yet.
The scan shift simulation passed on the post-tree netlist of this run (20 chains, 19 x 923 + 99 flops).
