First full pass: run m
======================

Run m is the whole flow from a clean build folder at commit 8e501b9 and later, eight threads for every stage but detailed routing, which runs on twelve.
It is the first run with the synthesis hook that maps the RTL arrays to flip-flops, so its netlist differs from that of runs place-j and cts-j in register names and in 178 logic cells.

Synthesis and the rtl check
---------------------------

The slang frontend reads every unpacked array as a memory, and the coarse synthesis passes folded each memory's words into one wide word.
The delay line of the matched filter, 33 words of 8 bits, came out as ``u_demod.u_matched.line[0][0..263]``, while the ``rtl`` check reads the RTL with each word mapped on its own (``line[32][7]``).
The check therefore found no partner for 516 RTL and 331 netlist registers, and left the next states of 11,473 registers that read them unmatched.
The frame sync's state, which was taken for a recoded state machine, was not recoded at all: it read ``u_sync.mismatches``, one of the arrays.

The hook ``flow/hooks/synth_canonicalize.tcl`` maps the arrays right after the design is read.
``signoff run --only rtl -D stage=synth`` on the synthesized netlist, before and after:

=======================================  ====================  ==================
figure                                   before                after
=======================================  ====================  ==================
verdict of rtl                           FAIL, 4 of 6 items    PASS, 7 of 7 items
registers without a partner (RTL, net)   516, 331              1, 0
registers' next states                   11,475 of 17,435      17,911 of 17,913
                                         differ                proved
points not proved                        11,521                2 undecided, no
                                                               difference in 64
                                                               random runs
cells                                    127,077               127,207
cells without buffers and ties           66,824                67,002
=======================================  ====================  ==================

The one RTL register still unpaired, ``u_dll.code_phase[31]``, is in neither netlist.
On the post-tree netlist of run m, with the scan chains in it, ``signoff run --only equiv,rtl -D stage=cts`` passes both checks: equiv 6 of 6 items in 35 s, and rtl 7 of 7 items in 514 s, with 2 of 56,447 compare points (``u_sync.mismatches[2][0]`` and ``[0][0]``) resting on 20,000 random cycles.

Placement and clock tree
------------------------

=================================  ============================  =================
figure                             place-j, cts-j (old netlist)  place-m, cts-m
=================================  ============================  =================
cells after placement              79,960                        80,247
worst setup slack after placement  -0.00 ns                      +0.09 ns
cells after the tree               86,512                        85,497
hold buffers of the tree stage     1,180                         1,434
setup and hold after the tree      +0.01 and +0.05 ns            0.00 and +0.05 ns
early tap of u_msg0_2              0.118 ns                      0.103 ns
=================================  ============================  =================

The floorplan check on place-m passes every item but the region density (73.9% and 76.6%, reported as open).
Synthesis took 3 minutes, placement 14 and the tree 7.

Global route
------------

Antenna repair was taken out of the global route stage (commit 8e501b9).
The stage then wrote its database after 23 minutes, with no overflow and 10.88 m of wire, and every SRAM DOUT net at 13.6 fF or less against the kit's 64 fF.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          508653        259813           51.08%             0 /  0 /  0
  Metal3          716985        390479           54.46%             0 /  0 /  0
  Metal4          859826        272145           31.65%             0 /  0 /  0
  Metal5         1123436        265739           23.65%             0 /  0 /  0
  Total          3208900       1188176           37.03%             0 /  0 /  0

On global route parasitics setup was -2.26 ns (TNS -93.2 ns) and hold -1.49 ns at the slow and fast corners.
The setup misses sit behind long nets that global routing took around the APP column and the Q store: an address net of the three APP macros, whose pins lie within 460 um of one another, was routed over 5.8 mm, and the worst path's last net over 4.4 mm for a span of 560 um.
The hold miss was message macro u_msg1_1: the branch from its early tap buffer, 786 um from the macro, was routed over 3.1 mm, and the clock reached the macro with 1.6 ns of slew, 0.46 ns after its address registers, where the macro's hold time came to 1.37 ns.

Before detailed routing
-----------------------

The pre-detail-route hook puts a buffer beside the clock pins of every SRAM branch longer than 200 um (nine of ten), routes the new nets, then repairs design and timing and routes the changes, each incremental route with ``-allow_congestion`` and ten iterations.
The global route stage's own incremental routes take neither, which is why the stage does not repair.
The variants were run on copies of the global route database of run m, and two of them on that of the old netlist (the database of run grt-j, written again):

=======  ==========================================  ==================  ========
netlist  variant                                     setup WNS, TNS      hold WNS
=======  ==========================================  ==================  ========
new      no repair                                   -2.26, -93.2 ns     -1.49 ns
old      repair once                                 -1.17, -24.9 ns     -0.13 ns
old      repair twice, other cells locked            -8.80, -87.6 ns     -0.13 ns
new      SRAM clock repeaters, then repair once      -1.04, -20.3 ns     -0.07 ns
=======  ==========================================  ==================  ========

With the other cells locked during legalization, new buffers were moved up to 300 um, which made the second round worse than the first.
