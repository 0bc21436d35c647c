# Region members are dealt into the region's rows in the order that the last placement gave them,
# south to north and west to east, evenly spaced over the given share of the region's width.
proc deal_region_members {region share status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  set box [lindex [$region getBoundaries] 0]
  set pattern [[odb::dbStringProperty_find $region members] getValue]

  set members {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend members [list $inst $x $y]
    }
  }
  if {![llength $members]} { utl::error FLW 922 "region [$region getName] has no members" }

  set rows [expr {([$box yMax] - [$box yMin]) / $row}]
  set width [expr {round(([$box xMax] - [$box xMin]) * $share / $site) * $site}]
  set by_y [lsort -integer -index 2 $members]
  set count [llength $by_y]
  for {set index 0} {$index < $rows} {incr index} {
    set band [lsort -integer -index 1 [lrange $by_y [expr {$count * $index / $rows}] [expr {$count * ($index + 1) / $rows - 1}]]]
    set used 0
    foreach entry $band { incr used [[[lindex $entry 0] getMaster] getWidth] }
    set gap [expr {max(0.0, ($width - $used) / double([llength $band] + 1))}]
    set x [expr {[$box xMin] + $gap}]
    foreach entry $band {
      set inst [lindex $entry 0]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + (round($x) - [$box xMin]) / $site * $site}] [expr {[$box yMin] + $index * $row}]
      $inst setPlacementStatus $status
      set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
    }
  }
  utl::info FLW 923 "region [$region getName]: [llength $members] members over [format %.0f [expr {100 * $share}]]% of its width"
  return [expr {[$box xMin] + $width}]
}
