# timing repair on global route parasitics
# The global route stage does not repair, because its own incremental routes reset
# -allow_congestion and ran without end (run grt-j), so here the incremental route is given the
# flag and an iteration limit. Detours around the APP column and the Q store leave about 270
# endpoints up to 3.9 ns short on global route parasitics, on long nets that the placement
# estimates did not see. A second round, or locking the other cells during legalization, moved
# new buffers up to 300 um and made the worst slack worse.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

# The repair's incremental global route can stop the stage: GRT-0228 (an edge usage of 65535) ended
# two of three trials of this repair on run w's global route database, and GRT-0229 ended run g
# twice. Which repair moves it makes depends on the thread count, so the repair runs on a fixed
# count, that of the trial that ran through, and the router gets the stage's count back after it.
set pre_route_threads 5
set_thread_count $pre_route_threads

# The routes are read from the database on their first use, and the incremental router and the
# parasitic estimate see none until then.
if {![grt::have_routes]} {
  utl::error FLW 2041 "the database holds no global routes"
}

# SRAM clock branches
# The early tap buffer stands beside its tree net's driver, up to 800 um from the macro, and
# global routing detoured one such branch to 3.1 mm, with 1.6 ns of slew at the macro and a hold
# time there of 1.4 ns. Every branch longer than 200 um gets a second buffer beside the pins. It
# is made in the database and routed at once, because the parasitics then no longer match the
# routes (EST-0104), and insert_buffer stops in the placer before detailed placement has run.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
global_route -start_incremental -allow_congestion -congestion_iterations 10
foreach branch [$block getNets] {
  if {![string match sram_clock_* [$branch getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [$branch getITerms] [$branch getFirstOutput]]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {round($x / double([llength $loads]))}]
  set y [expr {round($y / double([llength $loads]))}]
  lassign [[$branch getFirstOutput] getAvgXY] found driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance < 200.0} {
    continue
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set offset [expr {round(20.0 * $dbu)}]
  set y [expr {2 * $y > [$box yMin] + [$box yMax] ? $y + $offset : $y - $offset}]

  set repeater [odb::dbInst_create $block $repeater_master sram_clock_repeater_$index]
  set near [odb::dbNet_create $block sram_clock_near_$index]
  $near setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $near
  }
  [$repeater findITerm A] connect $branch
  [$repeater findITerm X] connect $near
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  utl::info FLW 2040 [format "%s: %.0f um from its driver, repeater at (%.0f, %.0f)" \
    [$branch getName] $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 10

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# The repair's incremental route stopped run g twice with GRT-0229 (an edge usage of 65535, after
# about 700 repair passes), so a run can leave the repair to the ECO stage with PRE_ROUTE_REPAIR=0.

# Margins: sign-off reads the routed wires as longer and more loaded than the global routes. On
# run v the flow's nominal figures went from setup -0.14 ns after this repair to -1.62 ns on the
# extracted layout, the worst paths being weak gates that drove long wires at up to 2.4 ns of slew,
# just inside the limit. The design repair therefore keeps slew 40% and capacitance 20% inside the
# limits, and the timing repair aims at 0.3 ns of setup slack. On run w's global route database the
# trial with these margins ended at setup -0.26 ns, TNS -1.5 ns, hold -0.03 ns, 4 slew and no
# capacitance violations on scaled estimates (from -1.40 ns, -57.0 ns, -0.06 ns, 72 and 20).
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.3
if {![info exists ::env(PRE_ROUTE_REPAIR)] || $::env(PRE_ROUTE_REPAIR)} {
  global_route -start_incremental -allow_congestion -congestion_iterations 10
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_pre_detail_route.rpt

  estimate_parasitics -global_routing
  report_tns
  report_wns
  report_worst_slack -min
} else {
  utl::info FLW 2044 "timing repair before detailed routing left out (PRE_ROUTE_REPAIR=0)"
  global_route -start_incremental -allow_congestion -congestion_iterations 10
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion -congestion_iterations 10
}

# antenna repair on the global routes
# After detailed routing, two rounds of repair took 63 minutes of run v's route stage (542 nets and
# 944 diodes in the first), because each round reruns the detailed router on the whole block.
# Diodes put in here are routed with everything else; the rounds after detailed routing remain
# for what the real wires show. The repair's incremental route may end with overflow, and its
# congested guides would stop the detailed router, so they are written again unmarked. With one
# pass at the rule's own ratio, run ag's detailed routes still broke it on 217 nets, so the repair
# aims 20% under the ratio and takes up to three passes.
source $::env(FLOW_DIR)/guides.tcl
repair_antennas -iterations 3 -ratio_margin 20 -allow_congestion
check_placement
clear_congested_guides "antenna repair on global routes"

set_thread_count $::env(NUM_CORES)

# Fill cells go in before detailed routing, which then routes around them cleanly. The platform's
# list holds decap cells, which break Metal1 spacing here, so FILL_CELLS names plain fill only.
filler_placement $::env(FILL_CELLS)
check_placement
