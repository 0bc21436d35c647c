# SRAM read registers
# After global placement each register that a macro output drives is put just beyond the 15 um
# halo, level with its pin, so that no read data net crosses the channel. The legalizer moves them
# by a few sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(15.0 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set core_box [$block getCoreArea]
set read_registers {}

# Timing-driven global placement keeps the buffers that its repair puts on long nets, and it can
# put one on a macro output. The register behind it is then no load of the macro and stays where
# global placement left it: in run x the read register of u_msg0_0's A_DOUT[8] stood 1,275 um
# from its pin, behind a sg13g2_buf_4 320 um out, and the net came to 69.7 fF after global route
# against the 64 fF of the macro's Liberty. Such buffers are taken out first, so that every
# register on a read data net is placed at its pin.
set read_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend read_buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $read_buffers]} {
  remove_buffers {*}$read_buffers
}
utl::info FLW 982 "[llength $read_buffers] buffers taken off macro outputs"

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set orient [$macro getOrient]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $macro || ![string match sg13g2_sdf* [[$register getMaster] getName]]} continue
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      switch $orient {
        R0 { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
        MX { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
        R90 { set x [expr {[$box xMax] + $halo}]; set y [expr {$pin_y - $height / 2}] }
        default { utl::error FLW 980 "[$macro getName] has orientation $orient" }
      }
      set x [expr {[$core_box xMin] + ($x - [$core_box xMin] + $site - 1) / $site * $site}]
      set y [expr {[$core_box yMin] + ($y - [$core_box yMin]) / $row * $row}]
      if {$orient eq "MX" || $orient eq "R90"} {
        set y [expr {[$core_box yMin] + ($y - [$core_box yMin] + $row - 1) / $row * $row}]
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      lappend read_registers [$register getName]
    }
  }
}
utl::info FLW 981 "[llength $read_registers] read registers placed at their macro pins"
