proc fail {message} {
  puts "CHAINS FAIL: $message"
  exit 1
}

foreach name {CHAINS_NETLIST CHAINS_LIBS CHAINS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach lib $::env(CHAINS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHAINS_NETLIST)
link_design walrus_mdm

set scan_ports [get_ports scan_in*]
set chains [llength $scan_ports]
if {!$chains || [llength [get_ports scan_out*]] != $chains} {
  fail "found $chains scan inputs and [llength [get_ports scan_out*]] scan outputs"
}

# A port and its net share a name in the netlist, so a chain starts at the net of its scan input.
# Buffers and inverters may stand between two stages. Each stage must lead to exactly one scan
# data pin or one scan output, and an odd number of inverters on the way flips the data.
proc next_stage {starts} {
  set found {}
  set pending $starts
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[string match scan_out* [get_full_name $port]]} {
        lappend found [list port [get_full_name $port] $inverted]
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name eq "SCD"} {
        lappend found [list flop $cell $inverted]
      } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $ref]} {
        set flip [expr {[string match sg13g2_inv_* $ref] ? !$inverted : $inverted}]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pending [list [get_nets -of_objects $output] $flip]
        }
      }
    }
  }
  return $found
}

set output [open $::env(CHAINS_OUT) w]
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set starts [list [list [get_nets scan_in\[$chain\]] 0]]
  set length 0
  set inverted 0
  while 1 {
    set found [next_stage $starts]
    if {[llength $found] != 1} {
      set where [expr {$length ? "after $last" : "at scan_in\[$chain\]"}]
      set names [lmap item $found {expr {[lindex $item 0] eq "flop" ? [get_full_name [lindex $item 1]] : [lindex $item 1]}}]
      fail "chain $chain breaks $where: [llength $found] next stages ($names)"
    }
    lassign [lindex $found 0] kind name flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $name"
      }
      break
    }
    incr length
    set last [get_full_name $name]
    set starts {}
    foreach pin [get_pins -of_objects $name -filter "direction==output"] {
      set flip [dict get {Q 0 Q_N 1} [get_property $pin lib_pin_name]]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        lappend starts [list $net $flip]
      }
    }
    if {$length > 100000} {
      fail "chain $chain loops"
    }
  }
  puts $output "$chain $length $inverted"
  puts "chain $chain: $length flops[expr {$inverted ? ", inverted" : ""}]"
  incr on_chain $length
}
close $output

# every scan flop on a chain
set scan_flops [llength [get_cells -quiet -filter "ref_name=~sg13g2_sdf*" *]]
puts "$on_chain of $scan_flops scan flops on $chains chains"
if {$on_chain != $scan_flops} {
  fail "[expr {$scan_flops - $on_chain}] scan flops are on no chain"
}
