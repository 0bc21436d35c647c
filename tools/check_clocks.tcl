# planned clock tree
# Skew is the spread of the register clock arrivals over the whole tree. The insertion delay is
# their mean, which bounds what the 5% derates take from every path. The SRAM clock pins are
# tapped early against the mean of their own read registers, by about 0.4 ns at the slow corner
# and by the scaled cell delays at the fast one.
set planned {
  slow {skew {clk 0.30 pclk 0.30} insertion {clk 2.0 pclk 2.0} sram_early {0.25 0.55}}
  fast {skew {clk 0.20 pclk 0.20} insertion {clk 1.2 pclk 1.2} sram_early {0.10 0.40}}
}
set clocks {clk pclk}

proc fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

foreach name {CHECK_CORNER CHECK_ODB CHECK_LIBS CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $planned $corner]} {
  fail "no plan for corner $corner"
}
set plan [dict get $planned $corner]
foreach file [concat $::env(CHECK_ODB) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# design, one corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    fail "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} elseif {[info exists ::env(CHECK_RC)] && [file readable $::env(CHECK_RC)]} {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  fail "neither CHECK_SPEF nor CHECK_RC names a readable file"
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "corner $corner, [file tail $::env(CHECK_ODB)], parasitics $parasitics"

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# register arrivals
set failures {}
set arrivals {}
foreach clock $clocks {
  set values {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set time [arrival $pin]
    lappend values $time
    dict set arrivals [get_full_name $pin] $time
  }
  if {![llength $values]} {
    fail "no register on $clock"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set insertion [mean $values]
  set skew [expr {$high - $low}]
  set skew_limit [dict get $plan skew $clock]
  set insertion_limit [dict get $plan insertion $clock]
  puts [format "%-5s %6d registers  insertion %.3f ns (plan %.2f)  skew %.3f ns (plan %.2f)  from %.3f to %.3f" \
    $clock [llength $values] $insertion $insertion_limit $skew $skew_limit $low $high]
  set direct 0
  foreach source [get_property [get_clocks $clock] sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "the source of $clock is no connected port"
    }
    foreach iterm [[$port getNet] getITerms] {
      if {[dict exists $arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        incr direct
      }
    }
  }
  if {$direct > 8} {
    lappend failures "$clock has no clock tree ($direct registers on its source net)"
  }
  if {$insertion > $insertion_limit} {
    lappend failures "$clock insertion delay $insertion ns is over the planned $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    lappend failures "$clock skew $skew ns is over the planned $skew_limit ns"
  }
}

# early SRAM tap
lassign [dict get $plan sram_early] early_low early_high
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set wrapper [string range $name 0 [string last . $name]]
  set neighbours {}
  dict for {pin time} $arrivals {
    if {[string first $wrapper $pin] == 0} {
      lappend neighbours $time
    }
  }
  if {![llength $neighbours]} {
    lappend failures "$name has no register under $wrapper"
    continue
  }
  foreach clock_pin {A_CLK B_CLK} {
    if {[$inst findITerm $clock_pin] eq "NULL"} {
      continue
    }
    set early [expr {[mean $neighbours] - [arrival [get_pins $name/$clock_pin]]}]
    puts [format "%-40s %-5s %.3f ns before %d read registers (plan %.2f to %.2f)" \
      $name $clock_pin $early [llength $neighbours] $early_low $early_high]
    if {$early < $early_low || $early > $early_high} {
      lappend failures [format "%s/%s is clocked %.3f ns before its registers" $name $clock_pin $early]
    }
    incr macros
  }
}
if {!$macros} {
  lappend failures "no SRAM clock pin found"
}

foreach failure $failures {
  puts "CLOCKS FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCKS PASS at $corner"
