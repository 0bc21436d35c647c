Clock tree and global route of place-j
======================================

The placed database of run place-j went through the clock tree stage (run cts-j) and the global route stage (run grt-j) of the flow, eight threads each.

Clock tree
----------

With repeaters 300 um apart the tree and its repair took 11 minutes and added 1,180 hold buffers, for 86,512 cells.
The stage's own report after repair, slow and fast corners loaded, placement parasitics:

::

  worst slack max 0.01
  worst slack min 0.05

``tools/check_clocks.tcl`` on the post-tree database at the slow corner:

::

  CLOCKS FAIL: clk insertion delay 2.790491231139875 ns is over the planned 2.0 ns
  CLOCKS FAIL: clk skew 0.5272825000000001 ns is over the planned 0.30 ns
  CLOCKS FAIL: u_decoder.u_msg0_2.u_macro/A_CLK is clocked 0.134 ns before its registers

The other nine macros are tapped 0.37 to 0.45 ns ahead of their read registers.
On the same database, ``signoff run --early`` passes sdc, constrained and exceptions; ``--only size,structure,crossings`` passes all three; ``--only gatesim`` passes 16 of 16 items on the synthesized and the post-tree netlist, in 482 s; and the scan shift simulation passes every chain (20 clk chains of 876 and 877 flops, the pclk chain of 99).

``--only equiv,rtl`` on the same database passes equiv (6 of 6 items, 61 s) and fails rtl (4 of 6 items, 1,008 s):

::

  fail registers: 11475 of 17435 registers' next states differ from the RTL: u_decoder.u_output.arrive_word[0], u_decoder.u_state.update_select, ...
  fail macros: 42 of 2824 macro inputs differ from the RTL: u_decoder.u_msg1_2.u_macro/A_ADDR[0], ...
  note: 516 registers of the RTL have no partner: u_sync.state[1], u_sync.found_count[1], u_sync.state[0], u_carrier.history_q[2][10], ...
  note: 331 registers of the final netlist have no partner: u_decoder.read_slot_d[0][28], u_decoder.u_state.update_select[0], ...

The check's list of points gives 2 registers that differ, 4 undecided, and 11,473 left unmatched because their cones read registers without a partner.
The unpaired registers are arrays in the RTL (the matched filter's delay line, products and pairs, the code DLL's correlator bank, the carrier loop's history, the delayed read slots) and a few vectors (the state banks' update select, the frame sync's state and counters), which the synthesized netlist names differently, so the failure is taken to be one of pairing until the next run shows otherwise.

Global route
------------

Six starts reached the router.

=====  =============================================================  ==========================================
start  settings                                                       outcome
=====  =============================================================  ==========================================
1      30 iterations, Metal4 and Metal5 at 0.15                       6,635 overflow (summed over reported edges)
                                                                      after 20 iterations, stopped
2      15 iterations with ``-allow_congestion``, Metal4 and Metal5    after 15 iterations the router dropped the
       at 0.05                                                        double-spacing rule of one Q store gated
                                                                      clock net and repeated all 15, five times
                                                                      in 50 minutes, stopped
3      same, rule taken off the 582 gated clock nets                  the same with the load shift clock, stopped
4      same, rule taken off all 620 clock nets                        761 overflow after 15 iterations; the
                                                                      stage's repair then ran its incremental
                                                                      route for over 20 minutes, stopped
5      same, no repair inside the stage                               761 overflow; the incremental route after
                                                                      power recovery stopped the stage (GRT-0116)
6      no reserve on Metal4 and Metal5, up to 40 iterations           no overflow after the main route (10 min),
                                                                      10.94 m of wire; the antenna repair put in
                                                                      564 diodes, and its incremental route had
                                                                      not ended after 30 minutes, when the stage
                                                                      was stopped unwritten
=====  =============================================================  ==========================================

After start 4 the overflow lay over the APP column, where the macros leave only half of Metal4 to the APP and message read data and the read addresses that cross it.
Lowering the reserve on Metal4 and Metal5 from 15% to 5% cut the overflow at the fifth iteration from 28,730 to 1,969.
The final report of start 4:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          508420        262505           51.63%             0 /  2 / 203
  Metal3          716739        399141           55.69%             2 /  1 / 26
  Metal4          795168        270915           34.07%             1 /  3 / 452
  Metal5         1056130        278447           26.36%             4 /  0 / 80
  Total          3076457       1211008           39.36%             7 /  6 / 761
  [INFO GRT-0018] Total wirelength: 11112559 um

Pin access took 12 to 15 minutes at each start.
The stage's incremental routes take neither the iteration limit nor ``-allow_congestion``, so the main route must end without overflow.
Outside the stage, global routing of the post-tree database with no reserve on Metal4 and Metal5 left 1,570, 562, 92, 16 and 1 overflow after 5 to 25 iterations and none after 28 (316 s, four threads, 10.91 m of wire).
The repair inside the stage was dropped (commit 3d0a735).
Timing is to be repaired on the routed database, with extracted parasitics, by the ECO stage.

The antenna repair's incremental route takes no iteration limit or ``-allow_congestion`` either, so the next start should leave antenna repair to the detailed route stage or find what the diodes crowd.
Not checked: timing on global route parasitics, which the stage no longer repairs.
