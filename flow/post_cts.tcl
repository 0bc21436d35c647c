# wire capacitance by corner, as sign-off scales it
source $::env(FLOW_DIR)/rc_corners.tcl

# leaf clock buffers
# The tree builder drives every leaf with sg13g2_buf_16: about 2,800 of them and 127,000 um2 after
# the tree of run m, a tenth of the Q store region, where detailed routing then failed. A leaf
# drives at most eight clock pins nearby, which sg13g2_buf_4 serves at a third of the area.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] > 8 || [llength [lsearch -all -glob $loads sg13g2_buf_*]]} {
    continue
  }
  $inst swapMaster $leaf_master
  incr leaves
}
utl::info FLW 2007 "$leaves leaf clock buffers resized to [$leaf_master getName]"

# Leaves whose clock pins lie far apart keep more drive. With every leaf at sg13g2_buf_4, 5,813
# clock pins saw over 150 ps of slew at the typical corner on the routed layout of run g. Leaves
# over 150 ps at the slow corner on placement parasitics covered those pins.
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set strong 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $leaf_master || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > 0.15} {
    $inst swapMaster $strong_master
    incr strong
  }
}
utl::info FLW 2008 "$strong leaf clock buffers set to [$strong_master getName] for slew"

# registers on branch nets
# The tree builder can join a register to a branch net that feeds leaf buffers, at the branch's far
# end: on the routed database of run x's first ECO, u_app2.rdata[0] stood 852 um from the driver of
# its net and saw 441 ps of clock slew at the typical corner, while three leaves of the same net
# stood beside it. A register clock pin over 300 um from its driver moves to the nearest leaf of the
# same net that drives fewer than eight pins, and is then clocked one buffer later, as the registers
# around it are. A move stays only if, on placement parasitics, the register's clock slew falls and
# no pin of the leaf's net goes over 150 ps at the slow corner; a nearest leaf whose own pins lie
# elsewhere can give a slower clock than the branch. Clock gates stay, since a gated branch was
# balanced from its gate.
proc clock_pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [clock_pin_slew $iterm])}]
    }
  }
  return $worst
}
proc move_branch_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    set driver ""
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match clkbuf_* [$inst getName]]} {
        lappend leaves $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] || ![llength $leaves]} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    foreach register $registers {
      lassign [$register getAvgXY] - rx ry
      if {(abs($rx - $dx) + abs($ry - $dy)) / double($dbu) <= 300} {
        continue
      }
      set best ""
      foreach leaf $leaves {
        set out [[[$leaf getInst] findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] > 8} {
          continue
        }
        # a leaf drives no clock buffer
        set inner 0
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
            set inner 1
          }
        }
        if {$inner} {
          continue
        }
        lassign [$leaf getAvgXY] - lx ly
        set distance [expr {abs($rx - $lx) + abs($ry - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $out
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        lappend moves [list $register $net $best [clock_pin_slew $register] [net_worst_slew $best]]
      }
    }
  }
  foreach move $moves {
    lassign $move register from to
    $register disconnect
    $register connect $to
  }
  estimate_parasitics -placement
  set kept {}
  set undone 0
  foreach move $moves {
    lassign $move register from to before leaf_before
    set after [clock_pin_slew $register]
    set leaf_after [net_worst_slew $to]
    if {$after < $before && ($leaf_after <= 0.15 || $leaf_after <= $leaf_before)} {
      lappend kept [format "%s %.0f->%.0f ps" [[$register getInst] getName] [expr {$before * 1e3}] [expr {$after * 1e3}]]
    } else {
      $register disconnect
      $register connect $from
      incr undone
    }
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  utl::info FLW 2014 "[llength $kept] register clock pins moved from branch nets to leaves, $undone moves undone: [join $kept {, }]"
}
estimate_parasitics -placement
move_branch_registers

# inner clock buffers
# Every inner buffer of the tree is sg13g2_buf_16 too. Run w had about 1,800 of them, 1,152 driving
# two buffers: each of the 88 gated Q store word clocks gets an H-tree of 15, and since every word
# spans the Q store region, their branch points coincide. Columns 50 um wide there held up to 16%
# clock buffers before detailed routing, against 47% to 73% of cells at placement. An inner buffer
# that drives at most four clock buffers is set to sg13g2_buf_8, at half the area, and gets its
# sg13g2_buf_16 back if any of its loads then sees over 150 ps of slew on placement parasitics.
set inner_master [[ord::get_db] findMaster sg13g2_buf_8]
set inner_strong [[ord::get_db] findMaster sg13g2_buf_16]
set inner {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $inner_strong || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![llength $loads] || [llength $loads] > 4 || [llength [lsearch -all -not -glob $loads sg13g2_buf_*]]} {
    continue
  }
  $inst swapMaster $inner_master
  lappend inner $inst
}
estimate_parasitics -placement
set restored 0
foreach inst $inner {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > 0.15} {
    $inst swapMaster $inner_strong
    incr restored
  }
}
utl::info FLW 2013 "[expr {[llength $inner] - $restored}] inner clock buffers set to [$inner_master getName], $restored kept at [$inner_strong getName] for slew"

# early tap of the SRAM clocks
# Each macro's clock pins get a buffer of their own, fed from the tree net that brings them about
# 0.4 ns ahead of the macro's read registers. This cuts the SRAM input hold of 0.85 ns at the slow
# corner and spends part of the 0.8 ns of read path slack. The buffer stands beside the driver of
# that net, so the tree sees one short load and the buffer drives the long wire to the macro. It
# is made in the database because insert_buffer stops with EST-0104 once tree nets are edited.
set sram_early 0.40
set sram_clock_buffer sg13g2_buf_8
set candidate_distance 1000.0
set ::wire_delay 0.00025
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# tree nets below each SRAM clock net, with their driver
set tree {}
foreach root [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]] {
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set tree [$net getName] [list $root [[$driver getInst] getName]/[[$driver getMTerm] getName] [$driver getAvgXY]]
    } elseif {[$net getBTerms] ne ""} {
      dict set tree [$net getName] [list $root [[lindex [$net getBTerms] 0] getName] {}]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}
utl::info FLW 2002 "[dict size $tree] clock tree nets feed the SRAM clock nets"

# macros with their pins, read registers and candidate tree nets
set macros {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin root
  dict lappend macros $inst_name [list $pin $root]
}
set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]

set ::taps {}
set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  set root [lindex $pins 0 1]
  set wrapper [string range $inst_name 0 [string last . $inst_name]]
  set neighbours {}
  foreach name $registers {
    if {[string first $wrapper $name] == 0 && ![string match $inst_name/* $name]} {
      lappend neighbours [pin_arrival $name]
    }
  }
  if {![llength $neighbours]} {
    utl::error FLW 2003 "$inst_name has no register under $wrapper"
  }
  set target [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours] - $sram_early}]

  set pin_names {}
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$inst findITerm [lindex $pin 0]] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pin_names $inst_name/[lindex $pin 0]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]

  set driver_arrival {}
  dict for {net_name entry} $tree {
    lassign $entry net_root driver location
    if {$net_root ne $root || ![llength $location]} {
      continue
    }
    lassign $location found driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance <= $candidate_distance} {
      dict set driver_arrival $net_name [list [pin_arrival $driver] $driver_x $driver_y $distance]
    }
  }
  if {![dict size $driver_arrival]} {
    utl::error FLW 2004 "no clock tree net within $candidate_distance um of $inst_name"
  }

  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $branch
  }
  dict set ::taps $inst_name [dict create target $target driver_arrival $driver_arrival pin_names $pin_names \
    buffer [$buffer getName] chosen {} buffer_delay 0.15 arrival 0.0 best {}]
  incr index
}

# Each pass moves every buffer to the candidate driver whose arrival, plus the buffer and the wire
# to the macro, comes closest to the target without passing a fanout of 8, then measures the
# buffer delay again. Every macro keeps the best candidate measured in any pass. One parasitic
# estimate serves all macros in a pass, because it takes the whole design.
proc connect_tap {buffer_name candidate} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  lassign $candidate net_name arrival x y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  $buffer setLocation $x $y
}

proc measure_taps {} {
  estimate_parasitics -placement
  dict for {inst_name tap} $::taps {
    dict with tap {
      set arrival [tcl::mathfunc::max {*}[lmap name $pin_names {pin_arrival $name}]]
      lassign [dict get $driver_arrival $chosen] driver_time driver_x driver_y distance
      set buffer_delay [expr {$arrival - $driver_time - $::wire_delay * $distance}]
      if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $chosen $arrival]
      }
    }
    dict set ::taps $inst_name $tap
  }
}

proc hang_taps {} {
  set block [ord::get_db_block]
  dict for {inst_name tap} $::taps {
    dict with tap {
      [[$block findInst $buffer] findITerm A] disconnect
      set ranked {}
      dict for {net_name candidate} $driver_arrival {
        lassign $candidate driver_time driver_x driver_y distance
        if {[llength [[$block findNet $net_name] getITerms]] <= 8} {
          set predicted [expr {$driver_time + $buffer_delay + $::wire_delay * $distance}]
          lappend ranked [list [expr {abs($predicted - $target)}] $net_name]
        }
      }
      if {![llength $ranked]} {
        utl::error FLW 2006 "every clock tree net near $inst_name has a fanout of 8"
      }
      set chosen [lindex [lsort -real -index 0 $ranked] 0 1]
      connect_tap $buffer [list $chosen {*}[lrange [dict get $driver_arrival $chosen] 0 2]]
    }
    dict set ::taps $inst_name $tap
  }
  measure_taps
}

hang_taps
hang_taps
hang_taps
dict for {inst_name tap} $::taps {
  dict with tap {
    set chosen [lindex $best 0]
    connect_tap $buffer [list $chosen {*}[lrange [dict get $driver_arrival $chosen] 0 2]]
  }
  dict set ::taps $inst_name $tap
}
measure_taps
dict for {inst_name tap} $::taps {
  dict with tap {
    utl::info FLW 2005 [format "%s clocked %.3f ns before its read registers (target %.2f), from %s" \
      $inst_name [expr {$target + $sram_early - $arrival}] $sram_early $chosen]
  }
}

global_connect
estimate_parasitics -placement

# constraints again on the built tree
# Port delays count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

# The repair strings rebuffer cells one behind another: a chain of 45 sg13g2_buf_1 on a carry of
# the loop integrator cost that path 1.9 ns in run g. The chains are taken out before legalizing.
source $::env(FLOW_DIR)/rebuffer_chains.tcl
set chained [chained_rebuffers]
if {[llength $chained]} {
  remove_buffers {*}$chained
}
utl::info FLW 2009 "[llength $chained] chained rebuffer cells removed"
estimate_parasitics -placement
report_worst_slack -max

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
