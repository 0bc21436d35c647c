# Pins go by side, each group along the part of the edge that faces its logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set b [$inst getBBox]
      set now [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
      if {![llength $box]} {
        set box $now
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $now 0])}] [expr {min([lindex $box 1], [lindex $now 1])}] \
                      [expr {max([lindex $box 2], [lindex $now 2])}] [expr {max([lindex $box 3], [lindex $now 3])}]]
      }
    }
  }
  if {![llength $box]} { utl::error FLW 950 "no macro matches $pattern" }
  return $box
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_name $port] }
  return $names
}

set margin 40.0
lassign [macro_box u_chbuf.*] buffer_lx buffer_ly buffer_ux buffer_uy
lassign [macro_box u_decoder.u_msg0_*] bank0_lx bank0_ly bank0_ux bank0_uy
lassign [macro_box u_decoder.u_msg1_*] bank1_lx bank1_ly bank1_ux bank1_uy
lassign [macro_box u_decoder.u_app*] app_lx app_ly app_ux app_uy

# west: samples above the channel buffer, transmit outputs below it
set west_samples [port_names {adc_i[*] adc_q[*]}]
set west_transmit [port_names {tx_nco_word[*] tx_range_chip tx_carrier_en tx_range_en}]
set_io_pin_constraint -pin_names $west_samples -region left:[expr {$buffer_uy + $margin}]-[expr {$die_uy - $margin}]
set_io_pin_constraint -pin_names $west_transmit -region left:[expr {$die_ly + $margin}]-[expr {$buffer_ly - $margin}]

# north, west part: bus
set north [port_names {pclk presetn s_apb_* irq}]
set_io_pin_constraint -pin_names $north -region top:[expr {$die_lx + $margin}]-[expr {$bank0_lx - $margin}]

# east, below the APP column: stream
set east [port_names {m_axis_*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$bank1_uy + $margin}]-[expr {$app_ly - $margin}]

# south, west part: clock, reset and test
set south [port_names {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$die_lx + $margin}]-[expr {$bank1_lx - $margin}]

set placed [concat $west_samples $west_transmit $north $east $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 951 "port [$bterm getName] has no side"
  }
}
