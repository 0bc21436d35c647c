set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains 0 to 19 on clk, chain 20 on pclk
set chain_limit 1000
set band [expr {round(20.0 * $dbu)}]
set domains {clk {0 20} pclk {20 1}}

proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  utl::error FLW 1160 "[[$iterm getInst] getName] has a clock that does not come from a port through gates and buffers"
}

# A register whose output goes straight into the data pin of another, buffers aside, is a
# synchronizer or shift stage. It must not end a chain, because a synchronizer's first stage may
# feed its second stage alone.
proc feeds_register {inst} {
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} { return 1 }
      if {[string match sg13g2_buf_* $master] && [$load isInputSignal]} { lappend pending [[[$load getInst] findITerm X] getNet] }
    }
  }
  return 0
}

proc snake_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# registers by clock domain
set registers [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} { utl::error FLW 1161 "[$inst getName] is not placed, so the chains cannot follow locations" }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  if {$inverted || ![dict exists $registers $root]} {
    utl::error FLW 1162 "[$inst getName] is clocked by [expr {$inverted ? "inverted " : ""}]$root, which has no chain"
  }
  dict lappend registers $root [list {*}[snake_key $inst $band] $inst]
}

# scan port buffers
# Each scan port gets a buffer of its own beside it, as the flow's buffer_ports gives the other
# ports before scan exists. Without them, sign-off's electrical check failed 18 ports that meet
# logic directly, scan inputs among them (run x), and a port's wire ran straight to the first
# register of its chain. The legalizer moves each buffer from the port into the core.
set ::scan_port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
proc place_at_port {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
proc buffer_scan_input {block input name} {
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$input getName]]
    $input connect $port_net
  }
  set buffer [odb::dbInst_create $block $::scan_port_buffer $name]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  place_at_port $buffer $input
  return $net
}
proc buffer_scan_output {block output driven name} {
  set buffer [odb::dbInst_create $block $::scan_port_buffer $name]
  [$buffer findITerm A] connect $driven
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  $output disconnect
  $output connect $net
  place_at_port $buffer $output
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_nets 0
dict for {domain range} $domains {
  lassign $range first count
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $registers $domain]]] {lindex $entry 2}]
  set total [llength $ordered]
  if {$total > $count * $chain_limit} {
    utl::error FLW 1163 "$total $domain registers need more than $count chains of $chain_limit"
  }
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set start [expr {$total * $index / $count}]
    set end [expr {$total * ($index + 1) / $count - 1}]
    set members [lrange $ordered $start $end]

    # chain end
    set last [expr {[llength $members] - 1}]
    set tail $last
    while {$tail >= 0 && [feeds_register [lindex $members $tail]]} { incr tail -1 }
    if {$tail < 0} { utl::error FLW 1164 "chain $chain has no register that may end it" }
    if {$tail != $last} {
      set moved [lindex $members $tail]
      set members [concat [lreplace $members $tail $tail] [list $moved]]
    }

    # scan input, shift path and scan output
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set previous [buffer_scan_input $block $input "scan_in_buffer_$chain"]
    foreach inst $members {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[incr new_nets]"]
        $q connect $previous
      }
    }
    buffer_scan_output $block $output $previous "scan_out_buffer_$chain"
    utl::info FLW 1165 "scan chain $chain: [llength $members] $domain registers"
  }
}
