# usage: CHECK_ODB=placed.odb CHECK_SYNTH_ODB=1_synth.odb CHECK_CONFIG=flow/config.mk
#        CHECK_STAGE=global|detailed openroad -exit -no_init tools/check_floorplan.tcl
set failures {}
set open_items {}
proc fail {message {item ""}} {
  if {$item ne "" && [dict exists $::pending $item]} {
    lappend ::open_items $message
    puts "OPEN $message (listed in signoff/pending as $item)"
    return
  }
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {CHECK_ODB CHECK_SYNTH_ODB CHECK_CONFIG CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLOORPLAN FAIL: $name is not set"
    exit 1
  }
}
foreach name {CHECK_ODB CHECK_SYNTH_ODB CHECK_CONFIG} {
  if {![file readable $::env($name)]} {
    puts "FLOORPLAN FAIL: $::env($name) cannot be read"
    exit 1
  }
}
set stage $::env(CHECK_STAGE)

# A miss that signoff/pending lists by its item name is reported as open, as signoff does.
set pending {}
set pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> item]} { dict set pending $item 1 }
  }
  close $handle
}
if {$stage ni {global detailed}} {
  puts "FLOORPLAN FAIL: CHECK_STAGE is $stage, not global or detailed"
  exit 1
}

# targets
set target_utilization 56.0
set target_aspect 1.5
set halo_pins 15.0
set halo_far 40.0
set channel 80.0
set west_region 550.0
set region_density_limit 0.70
set region_slack 10.0
set chain_count 21
set chain_limit 1000
set withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist

# flow settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
proc setting {key} {
  if {![dict exists $::settings $key]} {
    fail "setting $key is missing from $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $key]
}
proc flow_file {value} {
  return [string map [list {$(FLOW_DIR)} $::flow_dir] $value]
}

if {[setting CORE_UTILIZATION] ne "" && abs([setting CORE_UTILIZATION] - $target_utilization) > 1e-6} {
  fail "CORE_UTILIZATION is [setting CORE_UTILIZATION], the target is $target_utilization"
}
if {[setting CORE_ASPECT_RATIO] ne "" && abs([setting CORE_ASPECT_RATIO] * $target_aspect - 1.0) > 0.001} {
  fail "CORE_ASPECT_RATIO is [setting CORE_ASPECT_RATIO], the target is 1 / $target_aspect"
}
if {[setting MIN_ROUTING_LAYER] ne "Metal2" || [setting MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not Metal2 to Metal5"
}
set fastroute [flow_file [setting FASTROUTE_TCL]]
if {![file readable $fastroute]} {
  fail "FASTROUTE_TCL $fastroute cannot be read"
} else {
  set handle [open $fastroute]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*set_routing_layers\s+-signal\s+Metal2-Metal5\s+-clock\s+Metal2-Metal5\s*$} $text]} {
    fail "$fastroute does not limit signals and clocks to Metal2-Metal5"
  }
}
set pdn [flow_file [setting PDN_TCL]]
if {![file readable $pdn]} {
  fail "PDN_TCL $pdn cannot be read"
} else {
  set handle [open $pdn]
  set text [regsub -all -line {^\s*#.*$} [read $handle] {}]
  close $handle
  if {[regexp {TopMetal2} $text]} { fail "$pdn names TopMetal2" }
  if {![regexp -line {define_pdn_grid .*-pins TopMetal1\s*$} $text]} { fail "$pdn does not put the supply pins on TopMetal1" }
}
if {![llength $failures]} { pass "flow settings: 56% start, 1.5:1, signals on Metal2-Metal5, grid pins on TopMetal1" }

# starting cell area from the synthesized netlist, buffers aside
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
set synth_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set synth_area [expr {$synth_area / $dbu / $dbu}]

# outline
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.01} {
  fail "core is [format %.1f $core_width] x [format %.1f $core_height] um, [format %.3f $aspect]:1, not $target_aspect:1 with the long side east-west"
} else {
  pass "core [format %.1f $core_width] x [format %.1f $core_height] um, [format %.3f $aspect]:1"
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
set macro_area 0.0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set macro_area [expr {$macro_area + ($ux - $lx) * ($uy - $ly)}]
}
set utilization [expr {100.0 * ($synth_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 1.0} {
  fail "starting utilization is [format %.1f $utilization]%, the target is $target_utilization%"
} else {
  pass "starting utilization [format %.1f $utilization]% ([format %.0f $synth_area] um2 synthesized cells, [format %.0f $macro_area] um2 macros)"
}

proc macros_named {pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set buffer [macros_named u_chbuf.*]
set bank0 [macros_named u_decoder.u_msg0_*]
set bank1 [macros_named u_decoder.u_msg1_*]
set app [macros_named u_decoder.u_app*]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $withdrawn} { fail "[$inst getName] is the withdrawn $withdrawn" }
}
if {[llength $macros] != 10 || [llength $buffer] != 1 || [llength $bank0] != 3 || [llength $bank1] != 3 || [llength $app] != 3} {
  fail "[llength $macros] macros: [llength $buffer] channel buffer, [llength $bank0] + [llength $bank1] message, [llength $app] APP; expected 1, 3 + 3, 3"
}

set tolerance 0.01
proc expect_macro {inst orient condition text} {
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    fail "$name is placed [$inst getOrient], expected $orient"
  }
  if {![uplevel 1 [list expr $condition]]} {
    fail "$name at [box_um [$inst getBBox]] is not $text"
  }
  if {![$inst isFixed]} { fail "$name is not fixed" }
}
foreach inst $buffer {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  expect_macro $inst R90 {abs($lx - $core_lx) < $tolerance && abs(($ly + $uy) / 2 - ($core_ly + $core_uy) / 2) < 5.0} "flush with the west edge at mid-height"
}
set bank0_lx $core_ux
set bank0_ly $core_uy
foreach inst $bank0 {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set bank0_lx [expr {min($bank0_lx, $lx)}]
  set bank0_ly [expr {min($bank0_ly, $ly)}]
  expect_macro $inst R0 {abs($uy - $core_uy) < $tolerance && $lx >= $core_lx + $west_region} "flush with the north edge in its east part"
}
set bank1_lx $core_ux
set bank1_uy $core_ly
foreach inst $bank1 {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set bank1_lx [expr {min($bank1_lx, $lx)}]
  set bank1_uy [expr {max($bank1_uy, $uy)}]
  expect_macro $inst MX {abs($ly - $core_ly) < $tolerance && $lx >= $core_lx + $west_region} "flush with the south edge in its east part"
}
set app_lx $core_ux
set app_ly $core_uy
set app_boxes {}
foreach inst $app {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set app_lx [expr {min($app_lx, $lx)}]
  set app_ly [expr {min($app_ly, $ly)}]
  lappend app_boxes [list $ly $uy [$inst getName]]
  expect_macro $inst R0 {abs($ux - $core_ux) < $tolerance && $ly - $channel >= $bank1_uy - $tolerance && $uy + $channel <= $bank0_ly + $tolerance} "at the east edge between the banks with its channel"
}
set app_boxes [lsort -real -index 0 $app_boxes]
for {set index 1} {$index < [llength $app_boxes]} {incr index} {
  set gap [expr {[lindex $app_boxes $index 0] - [lindex $app_boxes [expr {$index - 1}] 1]}]
  if {$gap < $channel - $tolerance} {
    fail "[lindex $app_boxes $index 2] leaves a channel of [format %.1f $gap] um below it, less than $channel"
  }
}

# macro overlap and grid
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [lindex $macros $i]
  lassign [box_um [$a getBBox]] alx aly aux auy
  if {$alx < $core_lx - $tolerance || $aly < $core_ly - $tolerance || $aux > $core_ux + $tolerance || $auy > $core_uy + $tolerance} {
    fail "[$a getName] leaves the core"
  }
  lassign [$a getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "[$a getName] is off the manufacturing grid" }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [lindex $macros $j]
    lassign [box_um [$b getBBox]] blx bly bux buy
    if {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy} { fail "[$a getName] overlaps [$b getName]" }
  }
}
if {![llength $failures]} { pass "10 macros by side, orientation and channel, none withdrawn, none overlapping" }

# halos
set count_before [llength $failures]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [box_um [$blockage getBBox]]
  if {[$blockage isSoft]} { lappend soft $box } else { lappend hard $box }
}
proc covered {box boxes} {
  lassign $box lx ly ux uy
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$olx <= $lx + 0.01 && $oly <= $ly + 0.01 && $oux >= $ux - 0.01 && $ouy >= $uy - 0.01} { return 1 }
  }
  return 0
}
set halos {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set west $halo_far
  set east $halo_far
  set south $halo_far
  set north $halo_far
  switch [$inst getOrient] {
    R0 { set south $halo_pins }
    MX { set north $halo_pins }
    R90 { set east $halo_pins }
  }
  set halo [list [expr {max($core_lx, $lx - $west)}] [expr {max($core_ly, $ly - $south)}] [expr {min($core_ux, $ux + $east)}] [expr {min($core_uy, $uy + $north)}]]
  lappend halos [list [$inst getName] $halo]
  if {![covered $halo $hard]} { fail "[$inst getName] has no hard blockage over its halo $halo" }
}
foreach inst $app {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  set mouth [list $lx [expr {$ly - $channel + $halo_pins}] [expr {$lx + 1.0}] [expr {$ly - $halo_pins}]]
  if {![covered $mouth $soft]} { fail "the channel below [$inst getName] has no soft blockage at its mouth" }
}
# Global placement leaves cells over blockages until the legalizer runs, so only a detailed
# placement is held to the halos cell by cell.
set intruders 0
foreach inst [expr {$stage eq "detailed" ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] lx ly ux uy
  foreach entry $halos {
    lassign [lindex $entry 1] hlx hly hux huy
    if {$lx < $hux - 0.01 && $hlx < $ux - 0.01 && $ly < $huy - 0.01 && $hly < $uy - 0.01} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the halo of [lindex $entry 0]" }
    }
  }
}
if {$intruders > 5} { fail "[expr {$intruders - 5}] more cells lie in macro halos" }
if {[llength $failures] == $count_before} { pass "halos of $halo_pins um on the pin side and $halo_far um elsewhere, channel mouths blocked" }

# pins by side
set count_before [llength $failures]
lassign [box_um [[lindex $buffer 0] getBBox]] buffer_lx buffer_ly buffer_ux buffer_uy
set die [box_um [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set sides {
  {adc_i* adc_q*} {west {$y >= $buffer_uy}}
  {tx_*} {west {$y <= $buffer_ly}}
  {pclk presetn s_apb_* irq} {north {$x <= $bank0_lx}}
  {m_axis_*} {east {$y <= $app_ly && $y >= $bank1_uy}}
  {clk rst_n test_mode scan_en scan_in* scan_out*} {south {$x <= $bank1_lx}}
}
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { fail "port $name has no pin"; continue }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "port $name is on $layer" }
  lassign [box_um $shape] lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  set side [expr {$lx - $die_lx < 0.5 ? "west" : $die_ux - $ux < 0.5 ? "east" : $ly - $die_ly < 0.5 ? "south" : $die_uy - $uy < 0.5 ? "north" : "inside"}]
  set expected ""
  foreach {patterns rule} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $rule }
    }
  }
  if {$expected eq ""} { fail "port $name has no side in the floorplan"; continue }
  lassign $expected want condition
  if {$side ne $want || ![expr $condition]} {
    fail "port $name is on the $side side at ([format %.1f $x], [format %.1f $y]), expected $want where $condition"
  }
}
if {[llength $failures] == $count_before} { pass "every port on its side and part of the edge, on Metal2 to Metal5" }

# grid and wire layers
set count_before [llength $failures]
set supply_layers {}
set routed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layer [[$via getTopLayer] getName]
        if {$layer eq "TopMetal2"} { fail "via [$via getName] on [$net getName] reaches TopMetal2" }
      } else {
        dict incr supply_layers [[$sbox getTechLayer] getName]
      }
    }
  }
  if {$type ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} { fail "$routed signal nets are routed, and this check reads placed databases only" }
foreach layer [dict keys $supply_layers] {
  if {$layer ni {Metal1 Metal5 TopMetal1}} { fail "supply wires on $layer" }
}
foreach layer {Metal1 Metal5 TopMetal1} {
  if {![dict exists $supply_layers $layer]} { fail "no supply wires on $layer" }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no $name pin"; continue }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "TopMetal1"} { fail "$name pin on [[$shape getTechLayer] getName]" }
    }
  }
}
foreach inst $buffer {
  set box [$inst getBBox]
  set stacks 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr stacks
        }
      }
    }
  }
  if {!$stacks} { fail "no supply via reaches the pins of [$inst getName]" }
}
foreach inst $macros {
  if {[$inst getOrient] eq "R90"} continue
  set box [$inst getBBox]
  set strapped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "Metal5" && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]
            && min([$sbox xMax], [$box xMax]) - max([$sbox xMin], [$box xMin]) >= 0.9 * ([$box xMax] - [$box xMin])} {
          set strapped 1
        }
      }
    }
  }
  if {!$strapped} { fail "no Metal5 power strap crosses [$inst getName]" }
}
if {[llength $failures] == $count_before} { pass "supply on Metal1, Metal5 over the macros and TopMetal1, pins on TopMetal1, nothing on TopMetal2" }

# region density
set count_before [llength $failures]
set open_before [llength $open_items]
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} { fail "region [$region getName] has [llength $boxes] boxes"; continue }
  lassign [box_um [lindex $boxes 0]] rlx rly rux ruy
  set area 0.0
  set outside 0
  set property [odb::dbStringProperty_find $region members]
  if {$property eq "NULL"} { fail "region [$region getName] names no members"; continue }
  set pattern [$property getValue]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend members $inst }
  }
  foreach inst $members {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    if {$x < $rlx - $region_slack || $x > $rux + $region_slack || $y < $rly - $region_slack || $y > $ruy + $region_slack} { incr outside }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    if {$x >= $rlx && $x <= $rux && $y >= $rly && $y <= $ruy} { set area [expr {$area + ($ux - $lx) * ($uy - $ly)}] }
  }
  set density [expr {$area / (($rux - $rlx) * ($ruy - $rly))}]
  puts "     region [$region getName]: [llength $members] members, density [format %.1f [expr {100 * $density}]]%"
  if {![llength $members]} { fail "region [$region getName] holds no cells" }
  if {$outside} { fail "$outside members of region [$region getName] lie more than $region_slack um outside it" }
  if {$density > $region_density_limit} { fail "region [$region getName] runs at [format %.1f [expr {100 * $density}]]%, over [expr {100 * $region_density_limit}]%" region_density }
}
foreach name {qstore state} {
  if {[$block findRegion $name] eq "NULL"} { fail "no $name region" }
}
if {[llength $failures] == $count_before && [llength $open_items] == $open_before} { pass "Q store and state regions at most [expr {round(100 * $region_density_limit)}]% dense" }

# scan chains
set count_before [llength $failures]
proc through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
  }
  return $loads
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}
set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_registers }
  if {[[$inst getMaster] getName] in {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    fail "[$inst getName] is not a scan flop"
  }
}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { fail "chain $chain has no scan ports"; continue }
  set net [$input getNet]
  set length 0
  set domains {}
  set last ""
  while 1 {
    set next ""
    foreach entry [through_buffers $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        if {[$load getName] eq [$output getName]} { set next done }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $next eq "done"} break
    incr length
    if {$length > $scan_registers} { fail "chain $chain loops"; break }
    dict set domains [clock_root [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$next ne "done"} { fail "chain $chain breaks after $length registers"; continue }
  incr on_chains $length
  set want [expr {$chain == $chain_count - 1 ? "pclk" : "clk"}]
  if {[dict keys $domains] ne [list $want]} { fail "chain $chain holds [dict keys $domains], expected $want alone" }
  if {$length > $chain_limit} { fail "chain $chain holds $length registers, over $chain_limit" }
  foreach entry [through_buffers [[$last findITerm Q] getNet]] {
    lassign $entry kind load
    if {$kind eq "pin" && [[$load getMTerm] getName] eq "D"} { fail "chain $chain ends on [$last getName], which feeds register [[$load getInst] getName]" }
  }
  puts "     chain $chain: $length $want registers"
}
if {$on_chains != $scan_registers} { fail "$on_chains of $scan_registers scan registers are on chains" }
set enable_loads [through_buffers [[$block findBTerm scan_en] getNet]]
set enabled 0
foreach entry $enable_loads {
  lassign $entry kind load
  if {$kind eq "pin" && [[$load getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} { incr enabled }
}
if {$enabled != $scan_registers} { fail "$enabled of $scan_registers scan registers take scan_en" }
if {[llength $failures] == $count_before} { pass "$chain_count chains, $scan_registers registers, at most $chain_limit a chain, one clock each" }

if {[llength $failures]} {
  puts "FLOORPLAN FAIL: [llength $failures] failures"
  exit 1
}
if {[llength $open_items]} {
  puts "FLOORPLAN OPEN: [llength $open_items] listed misses"
  exit 0
}
puts "FLOORPLAN PASS"
