# sram read data load
# The kit limits every DOUT pin to 64 fF. A far bit of a wide macro is the first to pass it.
set dout_limit 0.064
set report [open $::env(REPORTS_DIR)/sram_dout_capacitance.rpt w]
set scene [sta::cmd_scene]
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    lappend rows [list [expr {[$net capacitance $scene max] * 1e12}] [$inst getName]/[[$iterm getMTerm] getName] [get_full_name $net]]
  }
}
if {![llength $rows]} {
  utl::error FLW 2010 "no connected SRAM DOUT pin found"
}

set over 0
puts $report [format "%-48s %-40s %s" pin net capacitance_ff]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row capacitance pin net
  puts $report [format "%-48s %-40s %.1f" $pin $net [expr {$capacitance * 1000}]]
  if {$capacitance > $dout_limit} {
    incr over
  }
}
set worst [lindex [lsort -real -decreasing -index 0 $rows] 0]
set summary [format "%d DOUT nets, largest %.1f fF on %s, %d over %.0f fF" [llength $rows] \
  [expr {[lindex $worst 0] * 1000}] [lindex $worst 1] $over [expr {$dout_limit * 1000}]]
puts $report $summary
close $report
utl::info FLW 2011 $summary
if {$over} {
  utl::warn FLW 2012 "$over SRAM DOUT nets exceed $dout_limit pF after global route"
}
