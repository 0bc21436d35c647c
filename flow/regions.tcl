# Q store and state banks
# Each gets a region west of the APP column, as tall as the space between the message bank channels.
# Its scan flops fill half of it, and their read and select gates bring it near the placement
# density. The placement hooks deal the members into it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_density 0.50
set core_box [$block getCoreArea]

set app_west [$core_box xMax]
set south [$core_box yMin]
set north [$core_box yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match u_decoder.u_app* [$inst getName]]} {
    set app_west [expr {min($app_west, [$box xMin])}]
  } elseif {[string match u_decoder.u_msg0_* [$inst getName]]} {
    set north [expr {min($north, [$box yMin] - round(80.0 * $dbu))}]
  } elseif {[string match u_decoder.u_msg1_* [$inst getName]]} {
    set south [expr {max($south, [$box yMax] + round(80.0 * $dbu))}]
  }
}
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set south [expr {[$core_box yMin] + (($south - [$core_box yMin] + $row - 1) / $row) * $row}]
set north [expr {[$core_box yMin] + (($north - [$core_box yMin]) / $row) * $row}]
set height [expr {$north - $south}]
set east [expr {$app_west - round(40.0 * $dbu)}]
set east [expr {[$core_box xMin] + (($east - [$core_box xMin]) / $site) * $site}]

foreach {name pattern} {qstore u_decoder.u_qstore.* state u_decoder.u_state.*} {
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    utl::error FLW 920 "no instance matches $pattern for the $name region"
  }
  set width [expr {round($area / $region_density / $height / $site) * $site}]
  set west [expr {$east - $width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $south $east $north
  odb::dbStringProperty_create $region members $pattern
  utl::info FLW 921 "region $name: [llength $members] cells, [format %.0f [expr {$width / double($dbu)}]] x [format %.0f [expr {$height / double($dbu)}]] um"
  set east $west
}
