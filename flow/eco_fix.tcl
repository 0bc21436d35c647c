# Last routing violations: a metal-only stage on the ECO's routed database.
#
# The signal nets that the ECO's detailed router left in violation (its report, ECO_DRC_REPORT), and
# those that the round rerouted with a detour, lose their wires and are routed again in detail
# within new route guides. No cell is added, moved or resized, other than antenna diodes that the
# repair may add, so the timing of the ECO stands but for the wires of those nets.
#
# Cause (run ac): the ECO grew the driver of u_decoder.app_rdata[94] and rerouted the net, and its
# incremental global route gave it a Metal2 guide straight north across the APP macro u_app2 at
# x = 2327 um. Over the macro Metal1 and Metal3 are one obstruction each, Metal4 is covered by
# supply pins and obstructions with slivers of 0.26 um between them, and Metal2 by 2,380 small
# obstructions, among which global routing counts free tracks that the detailed router cannot use.
# The router then ran the net the wrong way on Metal5 across the macro grid's straps: 7 shorts
# that 30 iterations did not remove (14 after the antenna repair). The route stage had sent the
# same net round the west end of the APP column. An incremental global route on the ECO's database
# kept the same guide even with every Metal2 and Metal4 track over the macros taken away, by region
# adjustment or by obstruction (two probes on run ac's ECO database), so the guides are mended
# here instead: each net keeps those of its ECO guides that stay clear of the macros, and takes
# the guides that the route stage gave it as well, within which the route stage's detailed router
# had routed it without a violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FLOW_DIR)/guides.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# nets in violation, from the ECO router's report
set report $::env(ECO_DRC_REPORT)
if {![file exists $report]} {
  utl::error FLW 2073 "no detailed routing report $report"
}
set text [exec cat $report]
set markers 0
set nets {}
foreach line [split $text "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
    continue
  }
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 2074 "net $name of the routing report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets $name $net
  }
}
set start_db_for_new $::env(ECO_START_DB)
# nets that the round rerouted with a detour (ECO_DETOUR_NETS, from flow/detoured_nets.py): on
# run ac the round's reroute took _061620_ from 132 to 574 fF and 14 other nets up by 20 fF and
# half or more, which gave sign-off's setup check -6.39 ns and its electrical check 14 slew pins
set detour_file $::env(ECO_DETOUR_NETS)
if {![file exists $detour_file]} {
  utl::error FLW 2087 "no list of detoured nets $detour_file"
}
set detours 0
foreach line [split [exec cat $detour_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  # split on blanks, not as a list, which would drop the escapes of the names' brackets
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    utl::error FLW 2088 "unparsed line of $detour_file: $line"
  }
  set name [lindex $fields 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 2089 "detoured net $name is not in the database"
  }
  dict set nets $name $net
  incr detours
}
utl::info FLW 2090 "$detours nets rerouted with a detour by the round"
# Nets that the round made have no extraction before it, and a net that it routed again can come
# out long without growing in capacitance against the start (it may have lost loads), so these are
# judged by length as well (ECO_FIX_LONG_NETS, from the second round on): on run ad's second
# round, three clock leaf nets that it split off in the Q store region came out 2.0 to 5.2 times
# their pins' half perimeter (eco2_leaf_5_net 1,013 um against 196 um), and four old leaves that
# had lost pins to them came out 2.3 to 3.3 times theirs (the leaf of word 47: 1,080 um against
# 331 um), which took their registers' clock slew at the typical corner to 265 ps (run ae). Such
# nets are routed again (flow/rerouted_detours.py lists them).
set new_nets {}
set box_nets {}
if {$::env(ECO_FIX_LONG_NETS)} {
  set long_file $::env(RESULTS_DIR)/rerouted_detours.txt
  file delete $long_file
  exec [info nameofexecutable] -python -no_splash -exit $::env(FLOW_DIR)/rerouted_detours.py \
    $::env(RESULTS_DIR)/6_0_start.odb $start_db_for_new 2 50 $long_file >@ stdout 2>@ stderr
  if {![file exists $long_file]} {
    utl::error FLW 2102 "rerouted_detours.py wrote no $long_file"
  }
  foreach line [split [exec cat $long_file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || [lindex $fields 3] ni {new rerouted}} {
      utl::error FLW 2098 "unparsed line of $long_file: $line"
    }
    lassign $fields name half_perimeter length kind
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 2099 "long net $name is not in the database"
    }
    dict set nets $name $net
    # A net that the round made has no guides before it, so it gets guides over its pins' box. A
    # net that the round routed again gets the guides that it had before, as a detoured net does.
    if {$kind eq "new"} {
      dict set new_nets $name 1
      dict set box_nets $name 1
    }
    utl::info FLW 2100 "$kind net $name routed over $length um, its pins' half perimeter $half_perimeter um"
  }
}
if {[regexp -all -line {^\s*srcs:} $text] != $markers} {
  utl::error FLW 2075 "$markers markers in $report, but [regexp -all -line {^\s*srcs:} $text] lines of their sources"
}
utl::info FLW 2076 "$markers markers in the ECO router's report, on [dict size $nets] signal nets: [join [dict keys $nets] {, }]"
# Markers between supplies and cells alone are not for this stage: they are left to sign-off's
# routing and drc checks.
if {[dict size $nets] == 0} {
  if {$markers} {
    utl::warn FLW 2082 "$markers markers name no signal net; the database is written unchanged"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# the route stage's guides of those nets, read from its database (ECO_START_DB) in a session of
# their own
set start_db $::env(ECO_START_DB)
if {![file exists $start_db]} {
  utl::error FLW 2084 "no route stage database $start_db"
}
set guide_file $::env(RESULTS_DIR)/eco_fix_start_guides.txt
set dump $::env(RESULTS_DIR)/eco_fix_dump_guides.tcl
set out [open $dump w]
puts $out [list read_db $start_db]
puts $out [list set file $guide_file]
puts $out [list set names [lmap name [dict keys $nets] {expr {[dict exists $new_nets $name] ? [continue] : $name}}]]
puts $out {
set out [open $file w]
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts stderr "net $name is not in the route stage database"
    exit 1
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $out
}
close $out
file delete $guide_file
exec [info nameofexecutable] -no_init -no_splash -exit $dump >@ stdout 2>@ stderr
set start_guides {}
foreach line [split [exec cat $guide_file] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 7} {
    utl::error FLW 2085 "unparsed guide line: $line"
  }
  dict lappend start_guides [lindex $line 0] [lrange $line 1 end]
}

# macro outlines, 1 um inside their edges, where their pins are reached
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1000}] \
      [expr {[$box xMax] - 1000}] [expr {[$box yMax] - 1000}]]
  }
}
proc over_macro {x0 y0 x1 y1 macro_boxes} {
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}
proc layer_or_null {tech name} {
  return [expr {$name eq "-" ? "NULL" : [$tech findLayer $name]}]
}

# The global router is started (no net changes between its start and end), so that the antenna
# repair below can route the diodes that it adds.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental -allow_congestion -congestion_iterations 10
global_route -end_incremental -allow_congestion -congestion_iterations 10
# the global routing cells' grid, to which box guides are drawn
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die_x [[$block getDieArea] xMax]
set die_y [[$block getDieArea] yMax]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  utl::error FLW 2103 "no global routing grid in the database"
}
# the last grid line at or below v, and the first above v (the die's edge past the last line)
proc snap_down {lines v} {
  set found [lindex $lines 0]
  foreach line $lines {
    if {$line <= $v} {
      set found $line
    }
  }
  return $found
}
proc snap_up {lines v edge} {
  foreach line $lines {
    if {$line >= $v} {
      return $line
    }
  }
  return $edge
}
# the routing layers, whose guides a net's bounding box gets
set box_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend box_layers [$layer getName]
  }
}
dict for {name net} $nets {
  if {[dict exists $box_nets $name]} {
    set x0 {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    # 10 um round the pins, out to the global routing cells' edges
    set margin 10000
    set box [list [snap_down $grid_x [expr {$x0 - $margin}]] [snap_down $grid_y [expr {$y0 - $margin}]] \
      [snap_up $grid_x [expr {$x1 + $margin}] $die_x] [snap_up $grid_y [expr {$y1 + $margin}] $die_y]]
    set added {}
    if {[over_macro {*}$box $macro_boxes]} {
      utl::info FLW 2101 "net $name: its pins' box reaches a macro, so it gets no box guides"
    } else {
      # a wire guide on each layer and a via guide between each two, as global routing writes
      # them (a guide without its via layer stopped OpenROAD in dbGuide::create)
      set lower ""
      foreach layer $box_layers {
        lappend added [concat [list $layer $layer] $box]
        if {$lower ne ""} {
          lappend added [concat [list $lower $layer] $box]
        }
        set lower $layer
      }
    }
    dict set start_guides $name $added
  }
  if {![dict exists $start_guides $name]} {
    utl::error FLW 2086 "net $name has no guide in the route stage database"
  }
  set entries {}
  set dropped 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    set entry [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "-" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[over_macro {*}[lrange $entry 2 5] $macro_boxes]} {
      incr dropped
      continue
    }
    lappend entries $entry
  }
  set kept [llength $entries]
  set added [dict get $start_guides $name]
  set entries [lsort -unique [concat $entries $added]]
  $net clearGuides
  foreach entry $entries {
    lassign $entry layer via x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer $layer] [layer_or_null $tech $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 2077 "net $name: $kept ECO guides kept, $dropped over macros dropped, [llength $added] from the route stage or its pins' box, [llength $entries] in all"
}

# detailed route and antenna repair, as in the ECO
grt::set_allow_congestion 1
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_fix_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  clear_congested_guides "ECO fix antenna repair round [expr {$rounds + 1}]"
  detailed_route {*}$route_arguments
  incr rounds
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
  utl::warn FLW 2079 "$antenna_nets nets break the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 2080 "the ECO fix left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
