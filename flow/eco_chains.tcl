# Rebuffer chains: a stage on the routed database after the ECO rounds.
#
# The setup repair of the hook before detailed routing (flow/pre_detail_route.tcl) strings rebuffer
# cells one behind another, and nothing after it takes them out: the ECO rounds remove no buffer,
# because remove_buffers inside the incremental global route stopped OpenROAD in
# GlobalRouter::removeNet (run v). On run ah the route stage left two chains, 2 and 43 cells. The
# 43 lie within 50 um of their driver and their load, and cost the carry path of the carrier loop
# from u_regs.cfg_carrier_gain[8] to u_carrier.carrier_freq_now[1] 4.6 ns of buffer delay:
# sign-off read -0.256 ns there at the slow corner on run ah's second ECO round.
#
# Each chain is cut back to its first cell in the database, before the global router is started:
# the loads of its last cell move to the first cell's output, and the other cells and their nets
# are destroyed. The first cell stays because it keeps the chain's loads off its driver's net: on
# run ah the pair of sg13g2_buf_1 from rebuffer33905 kept an xnor2 load off a net of the demodulator's
# lock count, and a first trial that took out whole chains moved that path from -0.056 ns to
# -0.101 ns at sign-off. The first cell's output net loses its wires and is routed again in detail
# within its old guides and a box over its pins, as flow/eco_fix.tcl routes a net that a round
# made. No other cell is added, moved or resized, other than antenna diodes that the repair may add.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(FLOW_DIR)/guides.tcl
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}
proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set chained [chained_rebuffers]
set in_chain {}
foreach name $chained {
  dict set in_chain $name 1
}
report_worst_slack -max
# chains from their first cell, which no chained cell drives
set edited {}
set removed 0
set chains 0
foreach name $chained {
  set head [$block findInst $name]
  set source [input_net $head]
  set driver [net_driver $source]
  if {$driver ne "NULL" && [dict exists $in_chain [$driver getName]]} {
    continue
  }
  set cells [list $head]
  set tail $head
  while {1} {
    set loads [input_loads [output_net $tail]]
    if {[llength $loads] != 1 || ![dict exists $in_chain [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set tail [[lindex $loads 0] getInst]
    lappend cells $tail
  }
  if {[llength $cells] < 2} {
    utl::error FLW 2110 "rebuffer $name is listed as chained but drives no chained cell"
  }
  set moved [input_loads [output_net $tail]]
  if {[llength $moved] == 0} {
    utl::error FLW 2111 "the chain from $name ends on [$tail getName], which drives no input"
  }
  set kept_net [output_net $head]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $kept_net
  }
  foreach cell [lrange $cells 1 end] {
    set net [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  incr removed [expr {[llength $cells] - 1}]
  incr chains
  dict set edited [$kept_net getName] $kept_net
  utl::info FLW 2112 "chain of [llength $cells] rebuffer cells from $name cut to its first; [llength $moved] loads moved to [$kept_net getName]"
}
if {$removed + $chains != [llength $chained]} {
  utl::error FLW 2113 "$removed removed and $chains kept of [llength $chained] chained rebuffer cells"
}
utl::info FLW 2114 "$removed chained rebuffer cells removed from $chains chains, [dict size $edited] nets to route again"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The global router is started (no net changes between its start and end), so that the antenna
# repair below can route the diodes that it adds, and so that the grid of its cells is known.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental -allow_congestion -congestion_iterations 10
global_route -end_incremental -allow_congestion -congestion_iterations 10
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die_x [[$block getDieArea] xMax]
set die_y [[$block getDieArea] yMax]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  utl::error FLW 2115 "no global routing grid in the database"
}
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
set box_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend box_layers $layer
  }
}
dict for {name net} $edited {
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
  set box [odb::new_Rect [snap_down $grid_x [expr {$x0 - $margin}]] [snap_down $grid_y [expr {$y0 - $margin}]] \
    [snap_up $grid_x [expr {$x1 + $margin}] $die_x] [snap_up $grid_y [expr {$y1 + $margin}] $die_y]]
  set old [llength [$net getGuides]]
  # a wire guide on each layer and a via guide between each two, as global routing writes them
  set lower NULL
  foreach layer $box_layers {
    odb::dbGuide_create $net $layer $layer $box 0
    if {$lower ne "NULL"} {
      odb::dbGuide_create $net $lower $layer $box 0
    }
    set lower $layer
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 2116 "net $name: $old guides kept, box guides added on [llength $box_layers] layers"
}

grt::set_allow_congestion 1
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_chains_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  clear_congested_guides "chain stage antenna repair round [expr {$rounds + 1}]"
  detailed_route {*}$route_arguments
  incr rounds
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
  utl::warn FLW 2117 "$antenna_nets nets break the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 2118 "the chain stage left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
