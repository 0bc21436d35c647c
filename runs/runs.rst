Runs
====

Every run that reached a stage of the flow, newest last.
Timing is at the slow corner (1.08 V, 125 C) in functional mode, with 5% OCV and 250 ps of uncertainty, clocks ideal before the tree.
A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - place-a
     - 45e7cca (20 chains)
     - detailed placement
     - -1.020
     - -107.3
     - -
     - -
     - -
     - 1.69
     - placement-setup-repair
   * - place-b
     - 45e7cca (20 chains)
     - detailed placement, setup repair
     - -0.098
     - -0.309
     - -
     - -
     - -
     - 1.69
     - placement-setup-repair
   * - place-c
     - 01d7721
     - stopped in global placement (FLW-0990, ``scan_out[19]`` unconstrained)
     - -
     - -
     - -
     - -
     - -
     - -
     - this table
   * - place-d
     - bdba11a
     - detailed placement, setup repair
     - -0.060
     - -0.340
     - -
     - -
     - -
     - 1.68
     - this table
   * - cts-a
     - place-b database
     - clock tree, repair; global route stopped
     - -0.01
     - -
     - +0.05
     - not reached
     - -
     - -
     - clock-tree-first
   * - grt-a
     - place-d database, scripts of 523677c (reverted)
     - global route, three iterations, not converged
     - -
     - -
     - -
     - 315,891 before the fix, 62,669 after (adjustment 0.3)
     - -
     - -
     - global-route-congestion
   * - place-e
     - 60f05c5
     - detailed placement, setup repair
     - -0.02
     - -0.04
     - -
     - 49,789 (three iterations, Metal2 at 0.4)
     - -
     - -
     - placement-variants
   * - place-f
     - 60f05c5 with register arrays
     - detailed placement, setup repair
     - -0.30
     - -0.62
     - -
     - 227,612 (three iterations, Metal2 at 0.65)
     - -
     - -
     - placement-variants
   * - place-g
     - place-f, timing-driven only
     - detailed placement, setup repair
     - -0.07
     - -0.10
     - -
     - 110,538 (three iterations, Metal2 at 0.4)
     - -
     - -
     - placement-variants
   * - place-h
     - 60f05c5 with tie groups in row order
     - stopped in global placement (diverging)
     - -
     - -
     - -
     - -
     - -
     - -
     - placement-variants
   * - place-i
     - e4e7a04, routability-driven
     - detailed placement, setup repair
     - -0.07
     - -0.56
     - -
     - 2,242 (three iterations, Metal2 at 0.4)
     - -
     - -
     - placement-variants
   * - place-j
     - e4e7a04
     - detailed placement, setup repair
     - -0.00
     - -0.00
     - -
     - 2,350 (three iterations, Metal2 at 0.4)
     - -
     - -
     - placement-variants
   * - cts-b to cts-e
     - place-d database, four tree settings
     - clock tree, repair
     - 0.00 at best
     - -
     - +0.05
     - -
     - -
     - -
     - clock-tree-attempts
   * - cts-j
     - place-j database, 4593ee7
     - clock tree, repair
     - +0.01
     - -
     - +0.05
     - -
     - -
     - -
     - first-route
   * - grt-j
     - cts-j database, 67f0e3c
     - global route; stopped in the antenna repair's incremental route, database not written
     - -
     - -
     - -
     - 0 after the main route (761 after 15 iterations with a reserve on Metal4 and Metal5)
     - -
     - -
     - first-route
   * - place-m
     - 8e501b9, arrays mapped in synthesis
     - detailed placement, setup repair
     - +0.09
     - -
     - -
     - -
     - -
     - -
     - full-pass
   * - cts-m
     - place-m database, 8e501b9
     - clock tree, repair
     - 0.00
     - -
     - +0.05
     - -
     - -
     - -
     - full-pass
   * - grt-m
     - cts-m database, 8e501b9
     - global route, no repair
     - -2.26
     - -93.2
     - -1.49
     - 0
     - -
     - -
     - full-pass
   * - route-m
     - grt-m database, 7ee4659, two iterations
     - SRAM clock repeaters and repair on global route parasitics, detailed route
     - -1.04 (before routing)
     - -20.3 (before routing)
     - -0.07 (before routing)
     - -
     - 136,934
     - -
     - full-pass
   * - final-m
     - route-m database, 366d151
     - final report, GDS, full signoff run
     - -4.72
     - -647.3
     - -0.043
     - -
     - 34,143 (signoff routing check)
     - -
     - full-pass
   * - cts-d, cts-e, cts-f
     - place-m database, CTS_ARGS variants
     - clock tree
     - -0.04, -0.02, -0.02
     - -
     - 0.05
     - -
     - -
     - -
     - full-pass-g
   * - cts-h
     - place-m database, leaf resize of 3960a6c
     - clock tree
     - -0.00
     - -
     - 0.05
     - -
     - -
     - -
     - full-pass-g
   * - route-h
     - cts-h, global route 10.14 m, no repair change
     - detailed route, stopped in its first iteration
     - -3.87 (before routing)
     - -
     - -0.16 (before routing)
     - 0
     - 76,830 at 90% of the first iteration
     - -
     - full-pass-g
   * - place-g
     - ea77af4 (RTL of R11 to R15)
     - detailed placement, setup repair
     - +0.07
     - 0.00
     - -
     - -
     - -
     - 2.98 (design area)
     - full-pass-g
   * - cts-g
     - place-g, 3960a6c
     - clock tree, leaf resize, SRAM taps, repair
     - -0.20
     - -
     - 0.05
     - -
     - -
     - 3.20 (design area)
     - full-pass-g
   * - grt-g
     - cts-g
     - global route
     - -2.62 (on its parasitics)
     - -90.8
     - -0.27
     - 0
     - -
     - -
     - full-pass-g
   * - route-g
     - grt-g, 8822d14, one iteration, repair left out
     - SRAM clock repeaters, detailed route
     - -
     - -
     - -
     - -
     - 93,222
     - -
     - full-pass-g
   * - final-g
     - route-g
     - final report, GDS, full signoff run (SIGNOFF FAIL, every check ended)
     - -3.41
     - -424.7
     - -0.109 (fast), -0.261 (slow)
     - -
     - 35,119 (signoff routing check), 14,615 (kit deck)
     - 1.93 (cell area)
     - full-pass-g
   * - place-p
     - synthesis of run g; regions.tcl edited for the run only (region_density 0.44, 60 um channels)
     - detailed placement, setup repair
     - +0.01
     - 0.00
     - -
     - -
     - -
     - -
     - full-pass-g
   * - place-s
     - ea77af4, 29a1b84 (soft strips over 60% of the regions in global placement)
     - detailed placement, setup repair
     - -0.05
     - -0.05
     - -
     - -
     - -
     - 2.98 (design area)
     - full-pass-s
   * - cts-s
     - place-s, 29a1b84 (slow leaves sg13g2_buf_8)
     - clock tree, leaf sizing, SRAM taps, repair
     - -0.09
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-s
   * - grt-s
     - cts-s, 9cfd639 (Metal2 0.5, Metal3 0.35)
     - global route, 40 iterations, stopped on congestion
     - -
     - -
     - -
     - 238 (at the west ends of the APP channels)
     - -
     - -
     - full-pass-s
   * - grt-s2
     - cts-s, 035edd1 (Metal2 0.3, Metal3 0.15 over the APP column)
     - global route, stopped after 33 iterations
     - -
     - -
     - -
     - 412 after 10 iterations, 1,793 after 25
     - -
     - -
     - full-pass-s
   * - grt-s3
     - cts-s, ae4a813 (Metal2 0.45, Metal3 0.3)
     - global route, stopped after 9 iterations; without timing, 0.4 and 0.3 left 100 edges after 40
     - -
     - -
     - -
     - about 100 (one 200 um spot at the west end of the APP0 channel)
     - -
     - -
     - full-pass-s
   * - place-t
     - place-s, 2f9e919 (APP channels also blocked in global placement)
     - stopped in placement repair
     - -
     - -
     - -
     - -
     - -
     - -
     - full-pass-s
   * - place-u
     - ea77af4, b61002e (no strips in the last 240 um before the APP column)
     - detailed placement, setup repair
     - -0.20
     - -0.55
     - -
     - -
     - -
     - 2.99 (design area)
     - full-pass-s
   * - cts-u
     - place-u
     - clock tree, leaf sizing, SRAM taps, repair
     - 0.00
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-s
   * - grt-u
     - cts-u, ae4a813 (Metal2 0.45, Metal3 0.3)
     - global route
     - -0.61 (on its parasitics)
     - -16.0
     - -0.24
     - 0 (23 edges after ten iterations)
     - -
     - -
     - full-pass-s
   * - route-u
     - grt-u, ec68843 (14 threads, 30 iterations, antenna repair)
     - pre-route repair, detailed route to no violation after 20 iterations, then stopped in antenna repair (DPL-0036), no database written
     - -0.14 (after the pre-route repair)
     - -0.59
     - -0.03
     - -
     - 0 (router, iteration 19)
     - -
     - full-pass-s
   * - route-v
     - grt-u, d115fb6 (antenna repair in the project's hook)
     - detailed route to no violation after 20 iterations, two rounds of antenna repair and routing (542, 48, then 5 antenna nets), fill
     - -
     - -
     - -
     - -
     - 0 (router, each round)
     - -
     - full-pass-v
   * - final-v
     - route-v
     - extraction, reports, GDS; signoff run in both modes at every corner
     - -2.515 (signoff; flow's nominal extraction -1.62)
     - -370.4 (signoff)
     - -0.101 (signoff, slow; -0.057 fast)
     - -
     - 0 (signoff routing, DRC and LVS)
     - 3.18 (design area, 69%)
     - full-pass-v
   * - eco-v
     - final-v, 6c5e26e then f576c83
     - ECO repair and reroute; stopped twice in OpenROAD (segmentation fault in buffer removal; DRT-0352 after antenna repair), no database
     - +0.003 (flow, nominal, before reroute)
     - -
     - +0.050
     - -
     - 21 (router, after 64 iterations)
     - -
     - full-pass-v
   * - eco-v2
     - final-v, dfcc1ea (extraction scaled as signoff scales it)
     - ECO repair and reroute; stopped with DRT-0352 after antenna repair, no database
     - +0.004 (flow, scaled, before reroute)
     - -
     - +0.050
     - -
     - 72 (router, after 30 iterations)
     - -
     - full-pass-v
   * - place-w
     - ea77af4, 629b0f4 (clean build)
     - detailed placement, setup repair
     - -0.20
     - -0.55
     - -
     - -
     - -
     - 2.99 (design area)
     - full-pass-w
   * - cts-w
     - place-w, 629b0f4 (capacitance scaled by corner)
     - clock tree, leaf sizing, SRAM taps, repair
     - -0.05 (scaled)
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-w
   * - grt-w
     - cts-w
     - global route
     - -1.40 (on its parasitics, scaled)
     - -57.0
     - -0.06
     - 0
     - -
     - 3.16 (design area)
     - full-pass-w
   * - route-w
     - grt-w, 440d156 (pre-route repair with margins, antenna repair on global routes)
     - pre-route repair, antenna repair, detailed route stopped in its iterations when the session closed, no database
     - -0.26 (after the pre-route repair, scaled)
     - -1.47
     - -0.03
     - -
     - 913 (router, after nine iterations)
     - -
     - full-pass-w
   * - place-x
     - synthesis and floorplan of run w, e439af0 (strips over the east end of the Q store region)
     - detailed placement, setup repair
     - -0.07
     - -0.07
     - -
     - -
     - -
     - 3.00 (design area)
     - full-pass-x
   * - cts-x
     - place-x, e439af0 (inner clock buffers at sg13g2_buf_8)
     - clock tree, leaf and inner sizing, SRAM taps, repair
     - +0.01 (scaled)
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-x
   * - grt-x
     - cts-x
     - global route
     - -1.92 (on its parasitics, scaled)
     - -121.4
     - -0.08
     - 0
     - -
     - 3.13 (design area)
     - full-pass-x
   * - route-x
     - grt-x
     - pre-route repair, antenna repair on global routes, detailed route
     - -0.71 (after the pre-route repair, scaled)
     - -3.71
     - -0.03
     - -
     - 0 (router, after 19 iterations)
     - -
     - full-pass-x
   * - eco1-x
     - route-x, afe58b2 (repair_design and repair_timing on the scaled extraction)
     - ECO: repair, reroute of 1,366 nets, two antenna rounds, final reports, GDS; signoff in full
     - -6.654 (signoff; +0.004 before the reroute, on the extraction)
     - -1,072
     - met (signoff, every corner)
     - -
     - 0 (router and signoff drc)
     - 3.16 (design area)
     - eco-x
   * - eco2-x
     - route-x, 84c4921 (sizing-only ECO on the scaled extraction)
     - ECO: sizing, hold buffers, reroute of 1,090 nets, two antenna rounds, final reports, GDS; signoff in full
     - -0.628 (signoff)
     - -6.83
     - -0.008 (fast corner, one scan input)
     - -
     - 0 (router)
     - 3.16 (design area)
     - eco-x
   * - place-y
     - clean clone of afe58b2 (read registers after buffer removal, 7a31aa4)
     - detailed placement, setup repair
     - -0.05
     - -0.05
     - -
     - -
     - -
     - 3.00 (design area)
     - full-pass-y
   * - cts-y
     - place-y
     - clock tree, leaf and inner sizing, SRAM taps, repair
     - -0.06 (scaled)
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-y
   * - grt-y
     - cts-y
     - global route
     - -1.84 (on its parasitics, scaled)
     - -98.8
     - -0.08
     - 0
     - -
     - 3.13 (design area)
     - full-pass-y
   * - eco3-x
     - eco2-x, 6c48c8a (second ECO round, clock drivers grown)
     - ECO: clock, slew and port buffers, sizing, reroute of 209 nets, two antenna rounds, final reports, GDS; signoff in full
     - -1.114 (signoff)
     - -6.39
     - -0.306 (fast corner)
     - -
     - 0 (router)
     - 3.16 (design area)
     - eco-x
   * - place-z
     - clean clone of d491641 (scan port buffers d6aacbc, branch registers 943df4b)
     - detailed placement, setup repair
     - -0.05
     - -0.10
     - -
     - -
     - -
     - 3.00 (design area)
     - full-pass-z
   * - cts-z
     - place-z
     - clock tree, branch register move, leaf and inner sizing, SRAM taps, repair
     - -0.06 (scaled)
     - -
     - 0.05
     - -
     - -
     - 3.22 (design area)
     - full-pass-z
   * - grt-z
     - cts-z
     - global route
     - -1.55 (on its parasitics, scaled)
     - -87.6
     - -
     - 0
     - -
     - 3.13 (design area)
     - full-pass-z
   * - aa
     - 761b73f (flow of cfb945b)
     - place, tree and global route as run z; route stage, 14 router iterations and two antenna rounds, clean
     - -1.879 (routed, scaled extraction)
     - -10.92 (nominal)
     - -0.041
     - 0
     - 0 (router)
     - 3.16 (design area)
     - full-pass-aa
   * - ab
     - dd72ddf (flow of cfb945b)
     - as run aa to the route stage's final database (same figures); ECO reroute not ended
     - -1.879 (sign-off slack, route stage database)
     - -77.64 (sign-off, 429 endpoints)
     - -0.041
     - 0
     - 0 (router); 4 antenna nets
     - 3.16 (design area)
     - full-pass-ab
   * - ac
     - 7a31140 (route stage database of run ab)
     - ECO round (11,281 router violations to 7, then 14 after its antenna round, on one net across u_app2), metal-only stage (81 to 0); full sign-off run
     - -6.389 (sign-off, slow, func)
     - -29.91 (sign-off, 36 endpoints)
     - met (sign-off, every corner)
     - -
     - 0 (router; sign-off routing and drc pass)
     - 3.16 (design area, 68% utilization)
     - full-pass-ac
   * - ad
     - f2d6602 (ECO round of run ac)
     - metal-only stage again with the round's 15 detoured nets (457 router violations to 0); sign-off run
     - -0.289 (sign-off, slow, func)
     - -1.537 (sign-off, 13 endpoints)
     - met (sign-off, every corner)
     - -
     - 0 (router)
     - 3.16 (design area)
     - full-pass-ac
   * - ae
     - e2de06e (second ECO round on run ad)
     - second ECO round (10 clock leaves split, 3 slew buffers, 1 capacitance repeater, 150 nets rerouted) and its metal-only stage (19 nets, router 20 violations to 0, antenna clean); sign-off run
     - -0.298 (sign-off, slow, func)
     - -0.889 (sign-off, 8 endpoints)
     - -0.062 (sign-off, fast, 6 scan inputs)
     - -
     - 0 (router)
     - 3.16 (design area)
     - full-pass-ae
   * - ag
     - 884e013 (RTL of f5c1a7f)
     - from an empty build folder through detailed route, clean after 18 iterations, and the route stage's two antenna rounds (3 nets left); make final and the ECO rounds with the flow of commit 986f1a3
     - -1.594 (sign-off, routed checkpoint before ECO)
     - -50.93 (sign-off, 260 endpoints)
     - -0.176 (sign-off, slow)
     - 0
     - 0 (router)
     - 3.15 (design area, 68% utilization)
     - full-pass-ag
   * - ah
     - 6bf8e63
     - from an empty build folder through the route stage, two ECO rounds with their metal-only stages and the chain stage of commit 3beabf7; SIGNOFF OPEN with 25 checks passed, slack, electrical and clocks open
     - -0.056 (sign-off, 2 endpoints); -0.256 after the second ECO round
     - -0.109 (sign-off)
     - +0.006 (sign-off, fast)
     - 0
     - 0 (sign-off's drc)
     - 2.00 (cell area, 68.3% utilization)
     - full-pass-ah
   * - ai
     - 37266b6
     - from an empty build folder through the route stage (router clean, 21 Metal4 shorts left by the antenna reroute) and the first ECO round (final report -0.10 ns, 181 router violations for its metal-only stage, which was stopped at 55); not signed off
     - -1.057 (sign-off, route stage before ECO)
     - -14.76 (sign-off, 74 endpoints)
     - -0.070 (sign-off, fast)
     - 0
     - 23 shorts (sign-off's routing check)
     - 3.21 (design area, 68% utilization)
     - full-pass-ai
   * - aj
     - 537873b
     - from an empty build folder through the route stage (143 min, router clean, 6 antenna nets) and the first ECO round (router clean, final report -1.23 ns); its metal-only stage was stopped; not signed off
     - -1.36 (sign-off, route stage before ECO)
     - -90.6 (sign-off, 382 endpoints)
     - -0.054 (sign-off, fast)
     - 0
     - 0 (sign-off's routing check)
     - 3.20 (design area, 68% utilization)
     - full-pass-aj

Run place-c stopped at the flow's own check after scan stitching, because the clk chains' port lists in both SDCs ended at 18 and 20 after the change to 21 chains.
The check did what it is for, and commit bdba11a corrected the lists.

The README gives the figures of runs ah and ae, and run aj's state; runs g, m and place-j held that place before.
Its placement figures, from ``make place`` and ``make check-floorplan``, are those of place-d below except for the region density (75.2% and 76.8%, reported as open), 79,960 cells and a WNS of -0.00 ns.
The figures of run place-d follow.
Its figures, from ``make place``, ``make place-timing`` and ``make check-floorplan``:

::

  ok   core 2599.7 x 1731.2 um, 1.502:1
  ok   starting utilization 56.1% (1305865 um2 synthesized cells, 1218466 um2 macros)
  ok   10 macros by side, orientation and channel, none withdrawn, none overlapping
  ok   Q store and state regions at most 70% dense
  ok   21 chains, 17636 registers, at most 1000 a chain, one clock each
  FLOORPLAN PASS
  worst slack max -0.060
  tns max -0.340
  u_decoder.u_msg0_0.rdata[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.771    7.831   -0.060 (VIOLATED)
  u_dll.u_code.index[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    7.840    7.867   -0.028 (VIOLATED)

The worst endpoints are the read registers of a message macro, which gain about 0.4 ns when the tree taps the macros' clock pins early, and the code DLL's chip index.

=======================================  ============  ============
count                                    synthesis     placement
=======================================  ============  ============
all cells (macros aside)                 127,067       81,203
buffers and tie cells                    60,253        14,395
cells without buffers and ties           66,814        66,808
flops (17,537 clk, 99 pclk)              17,636        17,636
clock gates                              120           120
=======================================  ============  ============

The synthesized count holds the buffers that ABC leaves, which the flow removes before placement.
