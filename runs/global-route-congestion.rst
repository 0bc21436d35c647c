Global route congestion on the place-d database
===============================================

Global route was run on the placed database of run place-d (21 scan chains), outside the ORFS stage and without its pin-access step, with ``-allow_congestion`` and three iterations, on four threads.
Each run took 3 to 5 minutes.
With the committed layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5) the router was still cycling through overflow removal after 9 minutes, so the runs below use 0.3 on every layer to compare placements.
The overflow figures compare the effort left after three iterations, not converged results.

=================================  ===========  ========  ==============================
placement                          wire (m)     overflow  by layer (Metal2/3/4/5)
=================================  ===========  ========  ==============================
place-d as placed                  18.96        315,891   92k / 65k / 113k / 45k
tie groups in row order            17.90        247,920   60k / 57k / 87k / 43k
tie groups and scan chains fixed   14.48        62,669    4.5k / 21k / 15k / 22k
same, committed adjustments        14.24        80,208    5.7k / 23k / 21k / 31k
=================================  ===========  ========  ==============================

Cause
-----

The scan stitching and the tie sharing sorted their cells by row and then by x, and Tcl's stable sort made x the main key.
Every chain therefore ran along x over the whole core height: the 17,520 shift links came to 3.54 m, mostly vertical (90th percentile 923 um), where 0.28 m (25 um) is possible.
Tie nets had the same fault, and a macro's tie pins were keyed by the macro's centre, so about 32 tie cells stood at one spot per macro with nets spanning 700 um.
Commit 523677c sorted both by x first and row second, keyed macro pins by the pin, and ended a tie group at a gap of more than three bands.
In the whole flow of a clean clone, though, the main global placement after stitching then did not converge (2,260 iterations at an overflow of 0.24, with about twice the wirelength of the run before), so the change was reverted before landing and stays as next work.

What is left
------------

The remaining overflow has two sources.
The Q store's region holds its flops, but 4,921 of its 8,466 read gates are placed outside it, because the members are packed into part of the region and the rest is blocked during global placement; their nets add 2.53 m and give the hot band at x of about 690 um.
All 88 word clock gates sit in one corner of the region, and a word's 96 flops spread over about 0.8 x 1.1 mm.
The APP column on the east edge gives the router no vertical capacity (the macros block Metal2 and Metal3 and half of Metal4), while decoder logic is placed in the pockets north and south of it and connects across it, which is about three quarters of the remaining vertical overflow.
The next placement should lay each Q store word and state set out as a strip of rows with its clock gate at the middle, keep the read logic inside the region at a lower region density, and block the pockets beyond the read-register strips.

The clock tree was also built on the fixed placement: insertion 3.63 ns and skew 0.897 ns at the slow corner, and 0.883 ns with the word gates moved to their registers' median and balanced levels.
The tree builder balances the gates' own clock pins to the registers, so every gated register arrives late by the gate's branch, and the free tree alone spreads 0.94 ns.
Not checked: convergence of global route, setup and hold after the tree, and a scan shift simulation of the re-stitched chains (only the chain counts, 20 x 876 to 877 and 99, were checked).
