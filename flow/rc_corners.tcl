# Wire capacitance by corner, for the parasitic estimates from the clock tree on.
# The platform's wire values are nominal, and so is the final extraction; sign-off scales the
# extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one (the capacitance unit
# of its SPEF copies). On run u's global route database the flow's estimate read setup -0.61 ns
# nominal and -1.32 ns with capacitance scaled as sign-off scales it, so repairs on nominal
# estimates stop short. The platform's values are read again and given to each corner scaled;
# resistance is left as it is. Placement keeps the nominal values.
set rc_scale [dict create slow 1.12 fast 0.88]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
set rc_layers 0
set rc_wires 0
foreach line $rc_lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer res cap]} {
    dict for {corner scale} $rc_scale {
      set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
    }
    incr rc_layers
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind res cap]} {
    dict for {corner scale} $rc_scale {
      set_wire_rc -corner $corner $kind -resistance $res -capacitance [expr {$cap * $scale}]
    }
    incr rc_wires
  } elseif {[regexp {^\s*set_(layer|wire)_rc\s+-(layer|signal|clock)\s} $line]} {
    utl::error FLW 2060 "unread wire value in the platform's setRC.tcl: $line"
  }
}
if {$rc_layers != 5 || $rc_wires != 2} {
  utl::error FLW 2061 "setRC.tcl gave $rc_layers layer and $rc_wires wire values, not 5 and 2"
}
utl::info FLW 2062 "wire capacitance scaled by corner ([join [lmap {c s} $rc_scale {string cat $c " " $s}] {, }]) on $rc_layers layers"
