set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts "core [format %.1f $core_width] x [format %.1f $core_height] um"

# halo and channel sizes
set halo_pins 15.0
set halo_far 40.0
set channel 80.0
set west_region 550.0

# macros by name
proc macro_list {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set channel_buffer [macro_list u_chbuf.*]
set bank0 [macro_list u_decoder.u_msg0_*]
set bank1 [macro_list u_decoder.u_msg1_*]
set app [macro_list u_decoder.u_app*]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
      utl::error FLW 901 "[$inst getName] is the withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist"
    }
  }
}
if {[llength $channel_buffer] != 1 || [llength $bank0] != 3 || [llength $bank1] != 3 || [llength $app] != 3 || $macro_count != 10} {
  utl::error FLW 902 "expected 1 channel buffer, 3 + 3 message and 3 APP macros of 10, found [llength $channel_buffer], [llength $bank0] + [llength $bank1], [llength $app] of $macro_count"
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# outline against macro sizes
# Each message bank takes a whole row at its edge, with 40 um gaps and a west halo, and must leave
# the west region to the demodulator. The APP column stands between the rows with a channel below
# each macro and one above for the bank pins.
set row_width $halo_far
foreach inst $bank0 { set row_width [expr {$row_width + [width_of $inst] + $halo_far}] }
set row_width [expr {$row_width - $halo_far}]
set row_height 0.0
foreach inst $bank0 { set row_height [expr {max($row_height, [height_of $inst])}] }
set stack_height $channel
foreach inst $app { set stack_height [expr {$stack_height + [height_of $inst] + $channel}] }
set middle_height [expr {$core_height - 2 * $row_height}]
set buffer_width [expr {[height_of $channel_buffer] + $halo_pins}]
puts "bank row [format %.1f $row_width] um of [format %.1f [expr {$core_width - $west_region}]] um east of the west region"
puts "APP stack [format %.1f $stack_height] um of [format %.1f $middle_height] um between the rows"
if {$row_width > $core_width - $west_region} {
  utl::error FLW 903 "a message bank row needs [format %.1f $row_width] um, the core leaves [format %.1f [expr {$core_width - $west_region}]] um east of the west region"
}
if {$stack_height > $middle_height} {
  utl::error FLW 904 "the APP stack needs [format %.1f $stack_height] um, the rows leave [format %.1f $middle_height] um"
}
if {[width_of $channel_buffer] + 2 * $halo_far > $middle_height + 2 * $row_height || $buffer_width > $west_region} {
  utl::error FLW 905 "the channel buffer does not fit the west edge"
}

# Macros go exactly where they are put, since the snap to the pin tracks would push the east row
# past the core edge.
proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# channel buffer, west edge at mid-height, pins east
set buffer_height [width_of $channel_buffer]
place_at $channel_buffer $core_lx [expr {$core_ly + ($core_height - $buffer_height) / 2}] R90

# bank 0 along the north edge and bank 1 along the south edge, the narrow macro eastmost
set x $core_ux
foreach inst0 [lreverse $bank0] inst1 [lreverse $bank1] {
  set x [expr {$x - [width_of $inst0]}]
  place_at $inst0 $x [expr {$core_uy - [height_of $inst0]}] R0
  place_at $inst1 $x $core_ly MX
  set x [expr {$x - $halo_far}]
}

# APP column at the east edge, centred between the rows, each macro over its channel
set y [expr {$core_ly + $row_height + ($middle_height - $stack_height) / 2 + $stack_height - $channel}]
foreach inst $app {
  set y [expr {$y - [height_of $inst]}]
  place_at $inst [expr {$core_ux - [width_of $inst]}] $y R0
  set y [expr {$y - $channel}]
}

# halos
# Hard blockages keep cells off the macro edges: 15 um on the pin side, where the read registers
# stand, and 40 um elsewhere.
foreach inst [concat $channel_buffer $bank0 $bank1 $app] {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  set west $halo_far
  set east $halo_far
  set south $halo_far
  set north $halo_far
  switch [$inst getOrient] {
    R0 { set south $halo_pins }
    MX { set north $halo_pins }
    R90 { set east $halo_pins }
    default { utl::error FLW 906 "[$inst getName] has orientation [$inst getOrient]" }
  }
  set hx1 [expr {max($core_lx, $lx - $west)}]
  set hy1 [expr {max($core_ly, $ly - $south)}]
  set hx2 [expr {min($core_ux, $ux + $east)}]
  set hy2 [expr {min($core_uy, $uy + $north)}]
  odb::dbBlockage_create $block [expr {round($hx1 * $dbu)}] [expr {round($hy1 * $dbu)}] [expr {round($hx2 * $dbu)}] [expr {round($hy2 * $dbu)}]
  $inst setPlacementStatus FIRM
}

# channel mouths
# Soft blockages over the west end of each APP channel keep general logic out, so that the 32-bit
# read and write buses can leave the channel without a congested corner.
set mouth 40.0
foreach inst $app {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {round(($lx - $halo_far) * $dbu)}] [expr {round(($ly - $channel) * $dbu)}] [expr {round(($lx + $mouth) * $dbu)}] [expr {round(($ly - $halo_pins) * $dbu)}]]
  $blockage setSoft
}

# starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "starting utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% ([format %.0f $cell_area] um2 cells, [format %.0f $macro_area] um2 macros)"
