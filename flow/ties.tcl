# Constant pins share tie cells by location, eight to a cell, so that no tie net needs a buffer
# tree and no pin gets a cell of its own. This runs after each global placement, on all tie cells.
# The first pass, ahead of the main placement, keeps the older grouping (pins in columns, a macro's
# pins at its centre), because with row-ordered groups there the routability-driven main placement
# diverged (run place-h).
set first_pass [expr {[info exists ::tie_first_pass] && $::tie_first_pass}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set share 8
set band [expr {round(20.0 * $dbu)}]

foreach {cell pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [$db findMaster $cell]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads [list iterm $iterm [$iterm getInst]] }
      }
      foreach bterm [$net getBTerms] { lappend loads [list bterm $bterm {}] }
      foreach load [$net getITerms] { $load disconnect }
      foreach bterm [$net getBTerms] { $bterm disconnect }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }

  # order along a snake of 20 um bands
  set keyed {}
  foreach load $loads {
    lassign $load kind object inst
    if {$kind eq "iterm" && $first_pass} {
      set box [$inst getBBox]
    } elseif {$kind eq "iterm"} {
      set box [$object getBBox]
    } else {
      set box [$block getCoreArea]
      foreach bpin [$object getBPins] {
        foreach pin_box [$bpin getBoxes] { set box $pin_box }
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $kind $object]
  }
  if {$first_pass} {
    set keyed [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  } else {
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  }

  # A group also ends where the next pin is more than a band away, so that a sparse band does not
  # string one tie net across the core.
  set groups {}
  set group {}
  foreach entry $keyed {
    if {[llength $group] && ([llength $group] == $share || !$first_pass && abs([lindex $entry 2] - [lindex $group 0 2]) + abs([lindex $entry 3] - [lindex $group 0 3]) > 3 * $band)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  if {[llength $group]} { lappend groups $group }

  set count 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set name "${cell}_shared_$count"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $pin] connect $net
    foreach entry $group { [lindex $entry 5] connect $net }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr count
  }
  utl::info FLW 970 "[llength $keyed] pins on $count $cell cells"
}
