Clock tree attempts on the place-d database
===========================================

The first tree (run cts-a) missed the plan's 0.3 ns of skew and 2.0 ns of insertion on clk.
Three attempts were made on the placed database of run place-d, each as the whole clock tree stage with its repair, on four threads, and measured alike by ``tools/check_clocks.tcl`` and by the mean arrival of each register group, at the slow corner on placement parasitics.
The stock scripts of commit a98d0bb give 0.897 ns and 3.631 ns on this placement (cts-a, on place-b, gave 0.965 and 3.75).

======================================  =========  =====  ================  =========  =====  ======  ==========  =====  ========
run                                     insertion  skew   free registers    Q store    state  SRAM    setup (ns)  hold   hold
                                        (ns)       (ns)   mean, range       mean       mean   pins    after       (ns)   buffers
                                                                                                      repair
======================================  =========  =====  ================  =========  =====  ======  ==========  =====  ========
cts-b, scripts of a98d0bb               3.631      0.897  3.555, 3.28-4.10  3.738      3.532  3.239   -0.23       0.05   1,467
cts-c, a tap of its own for each of     3.842      2.295  3.582, 3.30-4.13  3.973      4.018  3.250   -0.40       0.05   4,640
the 119 clock gates
cts-d, repeaters 300 um apart           2.915      0.615  2.847, 2.63-3.25  2.980      2.881  2.478   0.00        0.05   180
cts-e, cts-d with gates sharing taps    2.779      0.517  2.793, 2.58-3.03  2.788      2.744  2.438   0.00        0.05   832
and outlying leaf buffers re-fed
======================================  =========  =====  ================  =========  =====  ======  ==========  =====  ========

Cause
-----

At a buffer distance of 100 um the register tree was 16 to 17 buffers deep, and each repeater cost about 0.13 ns where 300 um of clock wire costs about 0.02 ns.
The tree builder balances the clock gates' own pins against the registers, so every gated register also arrives late by its gate's branch.
Each Q store word spreads its 96 flops over about 0.8 x 1.1 mm, so a word's own gated tree spreads 0.3 to 0.4 ns by itself.
The clock port stands at the south-west corner, and the tree's root is reached only after about 1.1 ns (the port's buffer drives 940 um of wire to the first repeater).

Result
------

A tap of its own for every gate (cts-c) loaded the trunk nets, made every free register 0.15 ns later, and left gates late once the early nets had no fanout left, so it failed.
Repeaters 300 um apart (cts-d) took most of the gain with the fewest hold buffers, and commit 4593ee7 makes it the flow's setting.
Shared gate taps and re-fed leaves (cts-e) gained another 0.1 ns of skew for 650 more hold buffers and a larger script, and were not taken.
No attempt reaches the plan, and ``signoff/pending`` lists the miss with the best figure.

The SRAM clock pins stayed 0.34 to 0.43 ns ahead of their read registers in every run, and pclk skew stayed under 0.2 ns.

Not checked: global route, extraction and the fast corner for these trees, and ``-balance_levels`` or buffer distances above 300 um.
The typical corner's clock slew estimate exceeds 150 ps on some register and SRAM clock pins in every run (26 registers at 0.38 ns worst with the scripts of a98d0bb, 15 with cts-d), behind leaf buffers that drive 450 to 830 um of wire.
The final post-tree reconnection of the SRAM taps does not check the fanout limit of 8 again, which left seven nets with nine loads in a trial with more taps.
