Full pass ac, ECO and a full sign-off run
=========================================

Run ac starts from run ab's route stage database (commit dd72ddf, flow of commit cfb945b; the
stages up to the route stage are unchanged since) and runs the ECO of commit 7a31140: ``make eco
FLOW_THREADS=12 ROUTE_THREADS=12``, whose round is followed by the new metal-only stage
(``flow/eco_fix.tcl``), then ``make -o eco views`` and ``signoff run signoff/walrus_mdm.toml -j 10
--record`` on the result, with the project's own checks on the same layout.

ECO round
---------

The slew buffer now stands beside its slow load (``FLW-2033 buffer eco_slew_0 on net net22688``);
the round otherwise read as in run ab:

::

  [INFO FLW-2020] routed: setup -1.879 ns, hold -0.041 ns, 8 slew and 57 capacitance violations
  [INFO FLW-2020] repaired, before routing: setup 0.008 ns, hold 0.050 ns, 0 slew and 2 capacitance violations
  [INFO FLW-2022] 1296 nets rerouted

Its router went from 11,281 violations to 7 in thirty iterations, all Metal5 shorts to the grid on
one net, ``u_decoder.app_rdata[94]``, at x = 2,327 um over the APP macro ``u_app2``; the antenna
round (13 nets, 32 diodes) left 14 on the same net. The buffer of run ab's shorts is gone from the
report. The net's route guides, read from the database, hold a Metal2 guide from y = 568.8 to
784.8 um straight across ``u_app2`` (602.8 to 739.8 um), where Metal1 and Metal3 are one
obstruction each, Metal2 has 2,380 small ones and Metal4 is covered by supply pins and obstructions
with 0.26 um slivers between them. The route stage's guides took the same net round the west end of
the APP column (x = 1,829 to 1,886 um). The router, held to the ECO's guide, went the wrong way on
Metal5 across the macro grid's straps.

Two probes on the ECO's database, an incremental global route of the net with every Metal2 and
Metal4 track over the macros taken away by region adjustment, and one with obstructions, gave the
net the same guides. The metal-only stage therefore keeps the net's ECO guides that stay clear of
the macros (16, one dropped), adds the route stage's 38, and routes again. Its router read 81, 4,
3, 3 and 0 violations, and the antenna check found no net. The flow's own final report on this
database reads WNS -5.13 ns and TNS -14.79 ns; that report times the flow SDC, in which
``test_mode`` is free, and its worst path starts at that port, which sign-off's modes hold by case
analysis.

Sign-off
--------

``signoff run signoff/walrus_mdm.toml -j 10 --record`` on the routed database:

::

  PASS  size, structure, placement, bench (16 of 16), grid, antenna, crossings (8 of 8), coverage,
        equiv (6 of 6), parasitics, corners, gatesim (24 of 24), exceptions, constrained, sdc, power,
        macros, routing (6 of 6), mutants, ir, rtl (7 of 7), lvs (13 of 13)
  OPEN  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 14 pins over; worst _219674_/B 8.369 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 6 pins over; worst _138208_/Y 650.8 fF (at most 300)
  OPEN  slack        40 of 42 items passed
          fail setup/func/slow_1p08V_125C: -6.3895 ns (at least 0), u_decoder.message_old[43]$_SDFF_PP0_/Q to
          u_decoder.lanes[7].u_cnu.magnitude_q[0]$_SDFF_PN1_/D; 36 of 38152 endpoints miss, by 29.91 ns in all
          fail setup/func/typ_1p20V_25C: -0.092313 ns (at least 0), same path; 1 of 38152 endpoints miss
  OPEN  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 200.86 ps (at most 150), u_regs.cfg_carrier_gain[10]$_DFF_PN1_/CLK;
          16 of 18773 pins over

(lines shortened; the same electrical and clock misses in shift mode.) The drc check passed in
8,088 seconds (the kit's deck with its front-end, back-end, well and extra rule sets, no marker;
density not checked by the command), and the run ended:

::

  SIGNOFF OPEN walrus_mdm (not signed off): 26 passed; open: slack, clocks, electrical

``runs/signoff.csv`` holds its figures (power 107.19 mW on the bench's workload, 9.76 m of wire).

Routing, lvs and antenna pass, and hold passes at every corner in both modes (as on run x's first ECO, eco1-x). Setup and the electrical misses come from the ECO
round's reroute: ``_138208_`` (an ``sg13g2_nor2_1``) drives net ``_061620_``, which the reroute took
from 132 fF to 574 fF of extracted capacitance, and the worst path runs through it at 8.3 ns of
slew. A comparison of the extraction before and after the round finds 15 nets that grew by more
than 20 fF and by half or more; detours of the kind that run eco3-x's second round made.
Commit f2d6602 adds them to the metal-only stage (run ad).

Run ad
------

Commit f2d6602 runs the metal-only stage again on run ac's ECO round, with the 15 detoured nets as
well as ``u_decoder.app_rdata[94]`` (``FLW-2090 15 nets rerouted with a detour by the round``). Its
router read 457, 69, 35, 26, 26 and 0 violations, the antenna check found no net, and the listed
nets came back to within 20 fF of their route stage extraction but ``_081442_`` (24 to 48 fF). The
flow's final report reads WNS 0.00 ns. ``signoff run signoff/walrus_mdm.toml -D stage=ad -j 8
--record`` on it:

::

  OPEN  electrical   9 of 19 items passed
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_decoder.u_app1.u_macro/B_DIN[23] 0.9146 ns (at most 0.5952),
          u_decoder.u_app0.u_macro/B_DIN[8] 0.8706 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst _198465_/Y 355 fF (at most 300),
          u_decoder.u_app0.rdata[8]$_DFF_P_/Q 302.2 fF (at most 300)
  OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.28937 ns (at least 0), u_decoder.message_old[26]$_SDFF_PP0_/Q to
          u_decoder.lanes[4].u_cnu.magnitude_q[1]$_SDFF_PN1_/D; 13 of 38152 endpoints miss, by 1.537 ns in all
  PASS  antenna, size, structure, bench, coverage, crossings, equiv, placement, parasitics, corners, grid

(lines shortened; the same three slew pins at the typical and fast corners.) Typical setup now
passes, and the slow-corner miss is the decoder's check node path that run x's sizing-only ECO
also missed (-0.628 ns there). Every other check of run ad that has ended passes: size, structure, placement, bench (16 of
16), grid, antenna, crossings, coverage, equiv, parasitics, corners, gatesim (24 of 24), exceptions,
constrained, sdc, power, macros, routing, ir, mutants, rtl (7 of 7) and lvs (13 of 13); clocks
stays open with run ac's figure (200.86 ps on 16 pins). The project's clock check on run ad reads
as on run ac to within 10 ps: clk skew 0.826 ns and insertion 2.736 ns slow, 0.402 and 1.241 ns
fast, the same four macros short at the slow corner and two at the fast. Run ad's drc check had not ended when the session had to close; its layout differs from run
ac's, which passed drc, in the wires of 16 nets. A later ``signoff run signoff/walrus_mdm.toml
--only drc -D stage=ad -j 3`` passed drc on it (3 of 3 items, 8,090 seconds; density not checked
by the command), so every check has ended on run ad.

Own checks
----------

On the same routed layout: ``make scan-shift`` SCAN PASS (21 chains, 934 registers at most, none
wrong), ``make check-withdrawn`` WITHDRAWN PASS, ``make check-floorplan`` FLOORPLAN PASS (starting
utilization 56.1%, core 2,635.7 x 1,753.9 um), ``make xcheck`` XCHECK PASS (400 cycles).
``make check-clocks`` fails, as in every run before: at the slow corner clk skew 0.824 ns and
insertion 2.737 ns (plan 0.30 and 2.0), pclk 0.219 and 1.622 ns; at the fast corner clk 0.404 and
1.242 ns (plan 0.20 and 1.2). The SRAM clock pins come 0.205 to 0.421 ns before their read
registers at the slow corner, short of the planned 0.25 ns at u_msg0_0 (0.205), u_msg0_2 (0.215),
u_msg1_2 (0.232) and u_msg1_1 (0.247), and 0.066 to 0.217 ns at the fast corner, short of 0.10 ns at
u_msg0_0 (0.069) and u_msg0_2 (0.067). Run x's sizing-only ECO read 0.859 and 2.888 ns slow, 0.472
and 1.295 ns fast.

``runs/routed-ad.png`` is the flow's routing picture of run ad, which differs from run ac only in the 16 nets that its metal-only stage routed again.

Not run
-------

Run ad's sign-off run was stopped in its drc check when the session closed, so it wrote no figures
to ``runs/signoff.csv``; its drc check ended in a run of its own later. ``make views`` ran as ``make -o eco views`` on both
databases (GDS, LEF abstract, Liberty at each corner in a session of its own, netlist, SPEF and
SDC); ``make signoff`` from a clean checkout was not run as one command, since on this kind of
machine the flow from an empty folder took 36 minutes to global route and 3 hours 44 minutes for
the route stage (run ab), the ECO round and its stage about 1 hour 20 minutes (run ac), and the
sign-off run 2 hours 35 minutes (run ac, drc 2 hours 15 minutes), more than a session leaves.
