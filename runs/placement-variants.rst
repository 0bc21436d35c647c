Placement variants for global routing
=====================================

Six placements were made from the same synthesis and judged by three iterations of global routing on the legal placement (``-allow_congestion``, four threads), as in the congestion analysis of run place-d.
Overflow after three iterations measures the work left to the router, not a converged result.

=========  ==========================================================  ========  ============  ==============  =========
run        change from place-d                                         WNS (ns)  wire (m)      overflow,       overflow,
                                                                                               committed adj.  adj. 0.4
=========  ==========================================================  ========  ============  ==============  =========
place-e    scan chains in row order (commit 60f05c5)                   -0.02     15.05         114,027         49,789
place-f    same, tie groups in row order, Q store and state flops       -0.30     14.96         227,612         not run
           dealt as register arrays (strips of rows, one per gate)
place-g    place-f without routability-driven global placement         -0.07     12.25         181,239         110,538
place-h    place-e with tie groups in row order in both tie passes     not reached (global placement diverged, stopped)
place-i    place-e, Q store and state flops dealt over their whole     -0.07     8.79          not run         2,242
           region at 50%, tie groups in row order after the main
           placement only
place-j    place-i without routability-driven global placement         -0.00     8.81          not run         2,350
           (commit e4e7a04)
=========  ==========================================================  ========  ============  ==============  =========

The committed adjustments were 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, and the second column uses 0.4, 0.3, 0.15 and 0.15.

Findings
--------

The register arrays lay every bit of a Q store word in the same column of each strip, so the store and read nets of a bit run north and south through the whole region.
Metal4 came to 93% use in place-f, and the vertical layers carried nearly all the overflow of place-g (63,103 of 70,765 counted in the congestion report), so the arrays were not taken further.

Without routability-driven placement (place-g) the logic packs west of the APP column and the wire falls by 19%, but the band between the message banks then overflows on Metal2 and Metal4 over the whole core width.

Tie groups in row order change the netlist that the main global placement sees.
In place-h the placement's overflow stalled near 0.25 while the wirelength rose by 82% within ten iterations, as in the clean CI clone that led to the revert of commit 523677c, so the run was stopped.
The first tie pass, ahead of the main placement, therefore keeps the older grouping, and only the pass after it groups by rows.

In place-e the remaining overflow came from three places: a band of horizontal overflow along the west edge of the Q store region, where the read gates that the blockage kept out connect to the flops, vertical overflow over the APP column, mostly from shared tie nets of the macros' constant pins that ran 400 um north and south, and the pins of the south message bank.
Place-i and place-j deal the Q store and state flops over the whole region, sized at 50% for the flops alone, with no blockage, so the placer puts the read and select gates in the gaps beside their flops.
The tie pass after the main placement groups by rows, ends a group at a gap and keys a macro's pins by the pin.
The wire fell from 15.05 m to 8.8 m and the overflow after three iterations from 49,789 to about 2,300, mostly on Metal4, and global routing took 16 s instead of 215 s.
Routability-driven placement (place-i) took 1,710 iterations against 375 without it (place-j) and gave the same overflow with worse setup, so commit e4e7a04 takes place-j's settings.

Every variant routes with far less overflow once Metal2 gives more of its tracks to global routing, because the vertical layers bind.
Commit a98d0bb sets 0.4 and 0.3 on Metal2 and Metal3.

Not checked: timing after the tree for place-f and place-g, and the scan shift simulation of any of them.
