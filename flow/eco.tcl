source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
# parasitics as sign-off reads them
# The extraction is nominal, and sign-off scales its capacitance by 1.12 at the slow corner and
# 0.88 at the fast. With the scaled copies, OpenSTA's figures on run v's final database equalled
# those of sign-off's slack and electrical checks (setup -2.515 ns, hold -0.101 ns, 115 capacitance
# pins at the slow corner) but for one slew pin (342 against 341), where the nominal extraction
# read -1.616 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $::env(RESULTS_DIR)/6_0_start_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_0_start.spef > $scaled
  if {[exec grep -c "^\\*C_UNIT $scale PF$" $scaled] != 1} {
    utl::error FLW 2028 "the capacitance unit of 6_0_start.spef was not scaled for $corner"
  }
  read_spef -corner $corner $scaled
}
set block [ord::get_db_block]

proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 2020 [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance > 0}]
}

if {![report_state "routed"]} {
  utl::info FLW 2021 "nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair
# Cells change size here and no buffer goes in for setup, slew or capacitance. A buffer makes nets
# that the extraction does not hold, and OpenSTA and the resizer then read them with no wire at
# all: run x's first ECO put in 205 buffers by repair_design and read +0.004 ns before rerouting,
# and sign-off then read -6.654 ns on its routed result, behind an sg13g2_buf_1 that drove 0.59 pF.
# Resizing keeps every net's extracted parasitics. On run x's route stage database, sizing and pin
# swaps alone took setup from -1.800 ns to +0.004 ns with 111 cells resized.
# The layer settings of global routing are not kept in the database, so they are read again.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {![grt::have_routes]} {
  utl::error FLW 2026 "the routed database holds no global routes"
}
global_route -start_incremental -allow_congestion -congestion_iterations 10

# slew and capacitance: the driver of each pin over its limit grows to the next larger cell of its
# own family (the same name but for the drive suffix, which the kit gives to cells of one function),
# in up to four passes
proc upsize_limit_drivers {} {
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count == 0} {
      break
    }
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    set read 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      incr read
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # a port: its net's driver is a cell pin
        set net [get_nets -quiet -of_objects [get_ports $name]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {$read == 0} {
      utl::error FLW 2029 "$count slew and capacitance violations, but no violating pin read from report_check_types"
    }
    set grown 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
        continue
      }
      set best ""
      foreach lib_cell [get_lib_cells -quiet */${family}*] {
        set other [get_name $lib_cell]
        if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $other -> other_size] || $other_size <= $size} {
          continue
        }
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $other]} {
            set barred 1
          }
        }
        if {!$barred && ($best eq "" || $other_size < $best_size)} {
          set best $other
          set best_size $other_size
        }
      }
      if {$best ne ""} {
        replace_cell $cell $best
        incr grown
      }
    }
    incr resized $grown
    if {$grown == 0} {
      break
    }
  }
  utl::info FLW 2027 "$resized drivers grown for slew and capacitance"
}
upsize_limit_drivers

# setup: sizing and pin swaps only
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -match_cell_footprint -verbose
# hold: delay buffers, each beside the input that it delays
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Rebuffer chains left from before routing are not removed here: remove_buffers inside the
# incremental global route stopped OpenROAD with a segmentation fault in GlobalRouter::removeNet
# (run v), after a setup repair that had resized 55 cells and inserted no rebuffer cell.

# hold endpoints that repair leaves
# repair_timing gives up on some scan inputs of the Q store words, whose gated clocks arrive late
# (RSZ-0064), so each scan input still short of hold gets a delay cell of its own. Scan data has
# the whole shift period for setup, and in functional mode it is not selected. The cells are made
# in the database, because insert_buffer stops in the placer here.
set delay_cells 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set master [[ord::get_db] findMaster [expr {$slack < -0.08 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block $master eco_hold_$delay_cells]
  set delayed [odb::dbNet_create $block eco_hold_net_$delay_cells]
  $iterm disconnect
  $iterm connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  lassign [$iterm getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr delay_cells
}
global_connect
utl::info FLW 2025 "$delay_cells delay cells on scan inputs"

# Only new and resized cells may move, so every other cell is locked while they are legalized.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement -verbose
report_state "repaired, before routing"

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 2022 "[dict size $touched] nets rerouted"

# route the touched nets
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The incremental route and the antenna repair's own reroute may end with overflow, whose guides
# are marked congested; the detailed router stopped on them with DRT-0352 after the antenna repair
# in both ECO attempts on run v. They are written again unmarked before each detailed route.
source $::env(FLOW_DIR)/guides.tcl
grt::set_allow_congestion 1
clear_congested_guides "ECO reroute"
# The router's iterations are bounded as in the route stage: in run v it stayed at 21 violations
# from its 32nd iteration to its last.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again, so repair and route again, in as many rounds
# as the route stage allows.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  clear_congested_guides "ECO antenna repair round [expr {$rounds + 1}]"
  detailed_route {*}$route_arguments
  incr rounds
}
# Nets that still break the antenna rule are left to sign-off's antenna check, as after the route
# stage's rounds, so that the repaired timing reaches a database.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  utl::warn FLW 2023 "$antenna_nets nets break the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 2024 "the ECO left nets unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
