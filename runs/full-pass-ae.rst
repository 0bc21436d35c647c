Full pass ae, a second ECO round and a full sign-off run
=======================================================

Run ae starts from run ad's routed database (the first ECO round of commit 7a31140 and the
metal-only stage of commit f2d6602 on run ab's route stage database) and runs the second round of
commit e2de06e as ``make`` of its results (``ECO_ROUNDS="eco eco2"``, round two only, 12 threads),
then ``signoff run signoff/walrus_mdm.toml -j 10 --record`` on the result, with the project's own
checks on the same layout.

Cause
-----

Run ad's sign-off misses sat in three places, none of which the first round could see:

- setup -0.289 ns on 13 endpoints, on paths whose nets the metal-only stage had routed again
  (``place19697``, an ``sg13g2_buf_1``, drove 164 fF);
- three APP B_DIN inputs at 0.87 to 0.91 ns of slew, each one load on 0.29 to 0.37 pF of wire
  behind an ``sg13g2_buf_8`` or ``sg13g2_buf_16`` 600 to 700 um away, and an ``sg13g2_nor2_2``,
  which has no larger size, driving 355 fF over 640 um to a Q store word's clock gate enable;
- 16 register clock pins at 150 to 201 ps of clock slew at the typical corner, on five leaf nets
  of ``sg13g2_buf_8`` whose registers lie 300 to 790 um apart (the APB bridge's
  ``request_write`` 700 um from the rest of its leaf, the carrier gain registers and Q store
  words 10 and 47 on both sides of their drivers).

Round two
---------

The round (``ECO_SPLIT_CLOCK_LEAVES=1 ECO_CAP_REPEATERS=1``) splits each leaf with a pin over
140 ps at the typical corner: a copy of the leaf driver, fed from the same net, takes the
registers nearer the far one; it keeps the slew buffer beside slow loads and adds a repeater
halfway on a net over its capacitance limit whose driver has no larger size:

::

  [INFO FLW-2020] routed: setup -0.289 ns, hold 0.033 ns, 3 slew and 3 capacitance violations
  [INFO FLW-2040] clock slew: 7081 pins read at the typical corner, 12 drivers left, 10 leaves split, 0 buffers
  [INFO FLW-2027] 3 drivers grown for slew and capacitance
  [INFO FLW-2034] 3 buffers for slew
  [INFO FLW-2095] repeater eco2_cap_0 on net u_decoder.u_qstore.word\[83\].u_gate.enable at (1602, 616) um
  [INFO FLW-2020] repaired, before routing: setup 0.003 ns, hold 0.050 ns, 0 slew and 1 capacitance violations
  [INFO FLW-2022] 150 nets rerouted

The first try stopped with ODB-0440, since the round named its new nets as round one had; cells
and nets are now named after the round's variant. Its router ended with no violation. OpenSTA on
its extraction (scaled by 1.12, slow corner) then read setup -0.336 ns and, at the typical corner,
18 register clock pins over 150 ps (worst 293 ps): the reroute had made four new nets 2.0 to 5.2
times their pins' half perimeter (``eco2_leaf_5_net`` 1,013 um against 196 um) and lengthened
15 old nets by more than 20 fF and half.

Metal-only stage
----------------

The stage (``ECO_FIX_LONG_NETS=1``) routed the 15 grown nets again as in run ad, and the four new
nets within guides over their pins' box as well (``FLW-2100 new net eco2_leaf_5_net routed over
1013.1 um, its pins' half perimeter 196.3 um``). Its router read 20, 14, 3, 3 and 0 violations;
two antenna rounds put in 2 diodes each and left no net. The new nets came back to 1.0 to 1.4
times their half perimeter (``eco2_leaf_5_net`` 207 um).

Sign-off
--------

``signoff run signoff/walrus_mdm.toml -j 10 --record`` on the routed database:

::

  OPEN  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_decoder.u_app0.rdata[2]$_DFF_P_/Q 613.2 fF (at most 600)
  OPEN  slack        35 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.29782 ns (at least 0), u_decoder.u_qstore.load_select[16]$_DFF_P_/Q to
          u_decoder.u_qstore.load_data[75]$_DFF_P_/D; 8 of 38152 endpoints miss, by 0.8894 ns in all
          fail hold/func/fast_1p32V_m40C: -0.06242 ns (at least 0), u_decoder.u_qstore.word[24].value[64]$_DFF_P_/Q to
          u_decoder.u_qstore.word[2].value[64]$_DFF_P_/SCD; 6 of 37828 endpoints miss, by 0.2479 ns in all
  OPEN  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 264.83 ps (at most 150), u_decoder.u_qstore.word[7].value[93]$_DFF_P_/CLK;
          12 of 18773 pins over

(lines shortened; the same misses in shift mode, and hold -0.037 ns at the typical and -0.013 ns
at the slow corner on the same scan inputs of Q store word 2.) Every other check passes: lock,
design, size, structure, placement, bench (16 of 16), antenna, grid, crossings (8 of 8), equiv
(6 of 6), coverage, parasitics, corners, macros (19 of 19), exceptions, constrained, sdc, gatesim
(24 of 24), power, routing, mutants, ir, rtl (7 of 7), lvs (13 of 13), goals, and drc (3 of 3, in
8,043 seconds: the kit's deck with its front-end, back-end, well and extra rule sets, no marker;
density not checked by the command). The run ended:

::

  SIGNOFF OPEN walrus_mdm (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures (power 107.18 mW on the bench's workload, 9.76 m of wire,
1.945 mm2 of cells).

Against run ad, the electrical check lost all three slew pins and two of its three capacitance
pins, and setup lost five of its 13 endpoints (TNS -1.537 to -0.889 ns) at about the same worst
figure; clock slew and hold got worse. The 12 slow clock pins hang on four old leaves (Q store
words 2, 7, 17 and 47) that lost registers to their copies and that the round routed again at 2.3
to 3.3 times their pins' half perimeter (the leaf of word 47: 1,080 um against 331 um). Their
capacitance fell or grew by less than half, so the stage's comparison of extractions did not list
them. The late clock of word 2 gives the six hold misses, on its scan inputs. The worst setup path
(``load_select[16]`` to ``load_data[75]``) read -0.086 ns on run ad: nets on it that the round
routed again came out a few femtofarads longer (``_161743_`` 14 to 22 fF), and its gates, among
them an ``sg13g2_nand4_1`` at 1.5 ns of slew, were already short of the margin that a reroute
takes.

Own checks
----------

On the same routed layout: ``make scan-shift`` SCAN PASS (18,773 scan flops on 21 chains),
``make check-withdrawn`` WITHDRAWN PASS. ``make check-clocks`` fails as on run ad: at the slow
corner clk skew 0.824 ns and insertion 2.737 ns (plan 0.30 and 2.0), pclk 0.252 and 1.660 ns; at
the fast corner clk 0.409 and 1.242 ns (plan 0.20 and 1.2); the SRAM clock pins of u_msg0_0
(0.208 ns), u_msg0_2 (0.224), u_msg1_2 (0.232) and u_msg1_1 (0.247) come less than the planned
0.25 ns before their read registers at the slow corner, and those of u_msg0_0 and u_msg0_2
(0.070 ns) less than 0.10 ns at the fast.

``runs/routed-ae.png`` is the flow's routing picture of run ae.

Run af (metal-only stage of commit 8ba5081, not signed off)
------------------------------------------------------------

Commit 8ba5081 runs run ae's metal-only stage again on the same round, now also with the nets that
the round routed again at more than twice their pins' half perimeter (``flow/rerouted_detours.py``:
the four old Q store leaves and two ``app_rdata`` nets). Nets that feed a cell that the round made
are left out, after three tries in which the detailed router stopped with DRT-0229 on the three
nets cut from APP macro inputs. The router ended with no violation and two antenna rounds left no
net. Only OpenSTA on its extraction was run (the probe used for run ae's round, capacitance scaled
by 1.12 at the slow corner), not ``signoff run``: setup -0.290 ns at the slow corner (TNS -0.874
ns), one capacitance pin (``u_decoder.u_app0.rdata[2]`` 612 fF against 600 fF), and at the typical
corner no register clock pin over 150 ps (worst 137 ps). Hold was not measured. Its sign-off run
is the next step; ``make eco`` now builds this stage's result.
