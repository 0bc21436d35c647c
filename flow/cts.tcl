# The SRAM clock pins are taken off their net before the tree is built and hung back on it, early,
# once the register tree stands. Left on, they join the tree builder's macro tree, which sets
# their arrival by itself.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^[AB]_CLK$} $pin] || $net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
if {![llength $::sram_clock_pins]} {
  utl::error FLW 2000 "no SRAM clock pin found"
}
utl::info FLW 2001 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"
