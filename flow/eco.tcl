source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
# parasitics as sign-off reads them
# The extraction is nominal, and sign-off scales its capacitance by 1.12 at the slow corner and
# 0.88 at the fast. With the scaled copies, OpenSTA's figures on run v's final database equalled
# those of sign-off's slack and electrical checks (setup -2.515 ns, hold -0.101 ns, 115 capacitance
# pins at the slow corner) but for one slew pin (342 against 341), where the nominal extraction
# read -1.616 ns.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $::env(RESULTS_DIR)/6_0_start_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/6_0_start.spef > $scaled
  if {[exec grep -c "^\\*C_UNIT $scale PF$" $scaled] != 1} {
    utl::error FLW 2028 "the capacitance unit of 6_0_start.spef was not scaled for $corner"
  }
  read_spef -corner $corner $scaled
}
# The typical corner, at which sign-off's clock check limits the slew at register clock pins, is
# loaded as well when the round is given it (CORNERS), with the nominal extraction.
if {"typ" in $::env(CORNERS)} {
  read_spef -corner typ $::env(RESULTS_DIR)/6_0_start.spef
}
set block [ord::get_db_block]
# Cells and nets that a round makes are named after the round (its flow variant), since a later
# round starts from a database that holds those of the round before: the second round on run ad
# stopped with ODB-0440 on a new net named as one of the first round's.
set ::eco_prefix $::env(FLOW_VARIANT)

proc report_state {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 2020 [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance > 0}]
}

if {![report_state "routed"]} {
  utl::info FLW 2021 "nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# cells before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# repair
# Cells change size here and no buffer goes in for setup, slew or capacitance. A buffer makes nets
# that the extraction does not hold, and OpenSTA and the resizer then read them with no wire at
# all: run x's first ECO put in 205 buffers by repair_design and read +0.004 ns before rerouting,
# and sign-off then read -6.654 ns on its routed result, behind an sg13g2_buf_1 that drove 0.59 pF.
# Resizing keeps every net's extracted parasitics. On run x's route stage database, sizing and pin
# swaps alone took setup from -1.800 ns to +0.004 ns with 111 cells resized.
# The layer settings of global routing are not kept in the database, so they are read again.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {![grt::have_routes]} {
  utl::error FLW 2026 "the routed database holds no global routes"
}
global_route -start_incremental -allow_congestion -congestion_iterations 10

# buffers that the ECO inserts
set ::eco_buffer [[ord::get_db] findMaster sg13g2_buf_8]
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc insert_eco_buffer {block net loads x y name} {
  set buffer [odb::dbInst_create $block $::eco_buffer $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  if {$buffer eq "NULL" || $new_net eq "NULL"} {
    utl::error FLW 2097 "cell $name or net ${name}_net is already in the database"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation [expr {max(0, $x - [[$buffer getMaster] getWidth] / 2)}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
# the first point from (x, y) toward (tx, ty), in steps of 1 um, that lies 5 um or more outside
# every macro, so that the legalizer keeps a cell put there on the same side of the macro
proc clear_of_macros {block x y tx ty} {
  set margin 5000
  set length [expr {hypot($tx - $x, $ty - $y)}]
  for {set step 0} {$step <= $length} {incr step 1000} {
    set t [expr {$length > 0 ? $step / $length : 0}]
    set px [expr {round($x + $t * ($tx - $x))}]
    set py [expr {round($y + $t * ($ty - $y))}]
    set inside 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$px > [$box xMin] - $margin && $px < [$box xMax] + $margin
          && $py > [$box yMin] - $margin && $py < [$box yMax] + $margin} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return [list $px $py]
    }
  }
  utl::error FLW 2072 "no point clear of the macros between ($x, $y) and ($tx, $ty)"
}
# clock slew: sign-off's clock check allows 150 ps at register clock pins at the typical corner,
# and ECO 2 of run x had 27 pins over, on leaf nets of sg13g2_buf_8 with six or seven registers
# (150 to 188 ps) and on two branch nets of sg13g2_buf_16 that the tree builder ran 800 um to one
# register each (266 and 443 ps). A register that is slow behind the largest size gets an
# sg13g2_buf_8 beside it, driving only its clock pin, which delays that register's clock by about
# one leaf buffer; in run eco3-x both such registers left the list. Drivers that could grow are
# left as they are: run eco3-x grew 19 leaf drivers to sg13g2_buf_16, and the reroute of their
# nets in the Q store region doubled four leaf nets (685 to 1,570 um of wire on word 13), which
# took that leaf's registers to 584 ps and hold at the fast corner to -0.306 ns. The limit is
# aimed at with 20 ps of margin, since the touched nets are rerouted.
set clock_slew_target 0.130
# the worst slew of a pin at the typical corner, in ns (report_slews writes it, but its output is
# not caught by with_output_to_variable, so its own calls are used)
proc typ_slew {pin} {
  array set keys [list -corner typ]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}
# Leaf split (ECO_SPLIT_CLOCK_LEAVES): a leaf whose registers lie apart is split in two. On run
# ad, the 16 register clock pins over 150 ps at the typical corner hung on five leaf nets of
# sg13g2_buf_8 that spread over 300 to 790 um: the APB bridge's request_write and s_apb_prdata[3]
# 660 to 700 um from the rest of their leaves, and the registers of Q store words 10 and 47 and of
# the carrier gain on both sides of their drivers. The leaf's clock pins are parted round two
# centres, the driver and the pin farthest from it, by nearest centre (the far centre follows its
# pins' mean, in ten passes), and a copy of the driver, fed from the same net and placed at the far
# group's mean, takes that group. Both halves then carry less wire behind the same cell, and the
# far group's clock goes through a copy of the same buffer, so its delay changes little, unlike a
# buffer put in series. Tie cells, inverters loading the net for balance and antenna diodes stay on
# the old driver. A split that would give the feeding net more than the kit's fanout of 8 is not
# made.
set ::split_clock_slew 0.140
set ::eco_split_nets {}
proc split_clock_leaf {block net inst} {
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL"} {
    return 0
  }
  set parent_loads 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal] && ![string match {sg13g2_antenna*} [[[$iterm getInst] getMaster] getName]]} {
      incr parent_loads
    }
  }
  if {$parent_loads >= 8} {
    utl::info FLW 2091 "leaf [$net getName] not split: its feeding net [$parent getName] has $parent_loads loads"
    return 0
  }
  set clocks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clocks $iterm
    }
  }
  if {[llength $clocks] < 2} {
    return 0
  }
  lassign [[$inst findITerm X] getAvgXY] found dx dy
  set points {}
  set far_distance -1
  foreach iterm $clocks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_distance} {
      set far_distance $distance
      set fx $x
      set fy $y
    }
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set far {}
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point iterm x y
      if {abs($x - $fx) + abs($y - $fy) < abs($x - $dx) + abs($y - $dy)} {
        lappend far $iterm
        incr sx $x
        incr sy $y
      }
    }
    if {[llength $far] == 0} {
      return 0
    }
    set fx [expr {$sx / [llength $far]}]
    set fy [expr {$sy / [llength $far]}]
  }
  set name ${::eco_prefix}_leaf_[llength $::eco_split_nets]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  if {$clone eq "NULL" || $new_net eq "NULL"} {
    utl::error FLW 2097 "cell $name or net ${name}_net is already in the database"
  }
  $new_net setSigType [$net getSigType]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$clone findITerm A] connect $parent
  [$clone findITerm X] connect $new_net
  lassign [clear_of_macros $block $fx $fy $dx $dy] bx by
  $clone setLocation [expr {max(0, $bx - [[$clone getMaster] getWidth] / 2)}] $by
  $clone setPlacementStatus PLACED
  # the old leaf keeps wires to pins that it no longer has, so it is rerouted as well
  lappend ::eco_split_nets [$net getName]
  utl::info FLW 2092 "leaf [$net getName] split: $name at ([expr {$bx / 1000}], [expr {$by / 1000}]) um takes [llength $far] of [llength $clocks] clock pins"
  return 1
}

proc repair_clock_slew {block target} {
  if {"typ" ni $::env(CORNERS)} {
    utl::warn FLW 2037 "the typical corner is not loaded, so clock slew is not repaired"
    return
  }
  set nets {}
  set checked 0
  set worst 0
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    # the slowest corner first, then the typical
    if {[get_property $pin slew_max] <= $target} {
      continue
    }
    incr checked
    set slew [typ_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend nets [[$iterm getNet] getName] [list $iterm $slew]
  }
  # a pin that is slow at the slowest corner has some slew at the typical one
  if {$checked > 0 && $worst == 0} {
    utl::error FLW 2041 "no typical slew read on $checked clock pins"
  }
  set left 0
  set buffered 0
  set split 0
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(sg13g2_buf_)([0-9]+)$} $master -> family size]} {
      foreach other {2 4 8 16} {
        if {$other > $size && $larger eq ""} {
          set larger $family$other
        }
      }
    }
    if {$larger ne ""} {
      set worst_pin [lindex [lsort -real -index 1 $pins] end 1]
      if {$::env(ECO_SPLIT_CLOCK_LEAVES) && $worst_pin > $::split_clock_slew && [split_clock_leaf $block $net $inst]} {
        incr split
        continue
      }
      # left as it is: see above
      utl::info FLW 2038 "clock driver [$inst getName] ($master, could be $larger) left for [llength $pins] pins up to [format %.3f $worst_pin] ns"
      incr left
      continue
    }
    foreach entry $pins {
      lassign $entry iterm slew
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_eco_buffer $block $net [list $iterm] $x $y ${::eco_prefix}_clock_$buffered]
      utl::info FLW 2039 "clock buffer ${::eco_prefix}_clock_$buffered for [[$iterm getInst] getName] ([format %.3f $slew] ns on $name)"
      incr buffered
    }
  }
  utl::info FLW 2040 "clock slew: $checked pins read at the typical corner, $left drivers left, $split leaves split, $buffered buffers"
}

repair_clock_slew $block $clock_slew_target

# slew and capacitance: the driver of each pin over its limit grows to the next larger cell of its
# own family (the same name but for the drive suffix, which the kit gives to cells of one function),
# in up to four passes
proc upsize_limit_drivers {} {
  set dont_use {}
  if {[info exists ::env(DONT_USE_CELLS)]} {
    set dont_use $::env(DONT_USE_CELLS)
  }
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$count == 0} {
      break
    }
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators
    }
    set drivers {}
    set read 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      incr read
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        # a port: its net's driver is a cell pin
        set net [get_nets -quiet -of_objects [get_ports $name]]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {$read == 0} {
      utl::error FLW 2029 "$count slew and capacitance violations, but no violating pin read from report_check_types"
    }
    set grown 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
        continue
      }
      set best ""
      foreach lib_cell [get_lib_cells -quiet */${family}*] {
        set other [get_name $lib_cell]
        if {![regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $other -> other_size] || $other_size <= $size} {
          continue
        }
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $other]} {
            set barred 1
          }
        }
        if {!$barred && ($best eq "" || $other_size < $best_size)} {
          set best $other
          set best_size $other_size
        }
      }
      if {$best ne ""} {
        replace_cell $cell $best
        incr grown
      }
    }
    incr resized $grown
    if {$grown == 0} {
      break
    }
  }
  utl::info FLW 2027 "$resized drivers grown for slew and capacitance"
}
upsize_limit_drivers

# Slew that sizing leaves: a driver with no larger size gets a buffer beside it that takes its
# loads, and a wire whose far end is slow (a driver of ample size, its load pins over the limit)
# gets a repeater halfway between the driver and those loads. On ECO 2 of run x, the APP macros'
# B_DIN[2], B_DIN[26] and B_DIN[22] were each one load on 0.30 to 0.33 pF of wire behind an
# sg13g2_buf_16, and an sg13g2_xnor2_1, which has no larger size, drove 0.21 pF. The new nets carry
# no extracted wire until they are rerouted, so only these few are made, each with an
# sg13g2_buf_8, and sign-off judges them on the rerouted extraction. Clock nets are left to the tree.
proc repair_remaining_slew {block} {
  if {[sta::max_slew_violation_count] == 0} {
    utl::info FLW 2031 "no slew violation left for buffers"
    return
  }
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  # violating pins by net: the driver, or the loads
  set nets {}
  set read 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr read
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_net $net]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      dict set nets [$net getName] driver 1
    } else {
      dict lappend nets [$net getName] loads $iterm
    }
  }
  if {$read == 0} {
    utl::error FLW 2032 "[sta::max_slew_violation_count] slew violations, but no violating pin read from report_check_types"
  }
  set made 0
  dict for {name entry} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {[dict exists $entry driver]} {
      # beside the driver, with every load
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      insert_eco_buffer $block $net $loads $dx $dy ${::eco_prefix}_slew_$made
    } else {
      # beside the slow loads, where the short new net reaches them. Run ab put this buffer
      # halfway between driver and load: that point lay south of an APP macro whose load pin
      # faces the channel north of it, and the router then crossed the macro's supply pins with
      # 32 shorts on Metal4 and Metal5. The long wire now stays on the driver's side, ahead of a
      # standard cell input, whose limit (2.5 ns at the slow corner) is over four times a macro
      # input's.
      set loads [dict get $entry loads]
      set sx 0
      set sy 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found lx ly
        incr sx $lx
        incr sy $ly
      }
      set count [llength $loads]
      lassign [clear_of_macros $block [expr {$sx / $count}] [expr {$sy / $count}] $dx $dy] bx by
      insert_eco_buffer $block $net $loads $bx $by ${::eco_prefix}_slew_$made
    }
    utl::info FLW 2033 "buffer ${::eco_prefix}_slew_$made on net $name"
    incr made
  }
  utl::info FLW 2034 "$made buffers for slew"
}
repair_remaining_slew $block

# Capacitance that sizing leaves (ECO_CAP_REPEATERS): a driver with no larger size, over its limit,
# gets a repeater halfway between it and the mean of its loads, which then drives them all, so
# that each of the two nets carries about half the wire. On run ad, an sg13g2_nor2_2 drove 355 fF
# (300 fF allowed), 640 um of wire to the enable of a Q store word's clock gate. The repeater
# stands 5 um or more clear of every macro, moved from the halfway point toward the driver.
proc repair_remaining_capacitance {block} {
  if {[sta::max_capacitance_violation_count] == 0} {
    utl::info FLW 2093 "no capacitance violation left for repeaters"
    return
  }
  with_output_to_variable text {
    report_check_types -max_capacitance -violators
  }
  set nets {}
  set read 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr read
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_net $net] || ![$iterm isOutputSignal]} {
      continue
    }
    dict set nets [$net getName] $iterm
  }
  if {$read == 0} {
    utl::error FLW 2094 "[sta::max_capacitance_violation_count] capacitance violations, but no violating pin read from report_check_types"
  }
  set made 0
  dict for {name driver} $nets {
    set net [$block findNet $name]
    lassign [$driver getAvgXY] found dx dy
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      incr sx $lx
      incr sy $ly
    }
    set count [llength $loads]
    set mx [expr {($dx + $sx / $count) / 2}]
    set my [expr {($dy + $sy / $count) / 2}]
    lassign [clear_of_macros $block $mx $my $dx $dy] bx by
    insert_eco_buffer $block $net $loads $bx $by ${::eco_prefix}_cap_$made
    utl::info FLW 2095 "repeater ${::eco_prefix}_cap_$made on net $name at ([expr {$bx / 1000}], [expr {$by / 1000}]) um"
    incr made
  }
  utl::info FLW 2096 "$made repeaters for capacitance"
}
if {$::env(ECO_CAP_REPEATERS)} {
  repair_remaining_capacitance $block
}

# Every signal port meets a buffer, as sign-off's electrical check asks: the scan stitcher of
# commits before d6aacbc joined scan ports to their first and last registers directly, and ECO 2
# of run x still had 18 such ports. An input whose loads are not all buffers has them moved behind
# a new buffer at the port; an output whose driver is not a buffer gets one between the driver
# and the port. Antenna diodes stay on the port's net.
set ::port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
# Sign-off counts a delay cell as a buffer, and so does this check: on ECO 2 of run x it then
# found the same 18 ports as sign-off.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}
proc is_diode {inst} {
  return [string match {sg13g2_antenna*} [[$inst getMaster] getName]]
}
proc buffer_bare_ports {block} {
  set made 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]
    if {[llength $cells] == 0 || [clock_net $net]} {
      continue
    }
    # an input's loads, an output's driver
    set bare 0
    foreach iterm $cells {
      if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && ![is_buffer [$iterm getInst]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set name "${::eco_prefix}_port_buffer_$made"
    set buffer [odb::dbInst_create $block $::port_buffer $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $cells {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      $bterm disconnect
      $bterm connect $new_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 2035 "buffer $name at port [$bterm getName]"
    incr made
  }
  utl::info FLW 2036 "$made ports buffered"
}
buffer_bare_ports $block

# setup: sizing and pin swaps only
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -match_cell_footprint -verbose
# hold: delay buffers, each beside the input that it delays
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Rebuffer chains left from before routing are not removed here: remove_buffers inside the
# incremental global route stopped OpenROAD with a segmentation fault in GlobalRouter::removeNet
# (run v), after a setup repair that had resized 55 cells and inserted no rebuffer cell.

# hold endpoints that repair leaves
# repair_timing gives up on some scan inputs of the Q store words, whose gated clocks arrive late
# (RSZ-0064), so each scan input still short of hold gets a delay cell of its own. Scan data has
# the whole shift period for setup, and in functional mode it is not selected. The cells are made
# in the database, because insert_buffer stops in the placer here.
set delay_cells 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "SCD"} {
    continue
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  set master [[ord::get_db] findMaster [expr {$slack < -0.08 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block $master ${::eco_prefix}_hold_$delay_cells]
  set delayed [odb::dbNet_create $block ${::eco_prefix}_hold_net_$delay_cells]
  $iterm disconnect
  $iterm connect $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  lassign [$iterm getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr delay_cells
}
global_connect
utl::info FLW 2025 "$delay_cells delay cells on scan inputs"

# Only new and resized cells may move, so every other cell is locked while they are legalized.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement -verbose
report_state "repaired, before routing"

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::eco_split_nets {
  dict set touched $name [$block findNet $name]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 2022 "[dict size $touched] nets rerouted"

# route the touched nets
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The incremental route and the antenna repair's own reroute may end with overflow, whose guides
# are marked congested; the detailed router stopped on them with DRT-0352 after the antenna repair
# in both ECO attempts on run v. They are written again unmarked before each detailed route.
source $::env(FLOW_DIR)/guides.tcl
grt::set_allow_congestion 1
clear_congested_guides "ECO reroute"
# The router's iterations are bounded as in the route stage: in run v it stayed at 21 violations
# from its 32nd iteration to its last.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again, so repair and route again, in as many rounds
# as the route stage allows.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  clear_congested_guides "ECO antenna repair round [expr {$rounds + 1}]"
  detailed_route {*}$route_arguments
  incr rounds
}
# Nets that still break the antenna rule are left to sign-off's antenna check, as after the route
# stage's rounds, so that the repaired timing reaches a database.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  utl::warn FLW 2023 "$antenna_nets nets break the antenna rule after $rounds rounds of repair"
}
if {![design_is_routed]} {
  utl::error FLW 2024 "the ECO left nets unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
