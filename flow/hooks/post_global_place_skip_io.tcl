source $::env(FLOW_DIR)/region_members.tcl

# regions for the main placement
# The members are dealt over their whole region and held, so that the placer fills the gaps
# between them with their read and select gates. The regions get no group, because the placer
# takes the whole core's fixed area off every grouped region.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  deal_region_members $region 1.0 FIRM
}

# room in the regions
# The placer fills the gaps between the held members up to the placement density, which brought
# the regions to 76% at placement and 86% after the tree (run g), where detailed routing failed.
# Soft blockages over 60% of each region, in strips, keep other logic out of that share during
# global placement only. The clock tree and repair buffers take the room later. From run s on, the
# last 240 um before the APP column had no strips, because logic pushed out there had gone into the
# APP channels and around the column, where global routing overflowed (run s). Without strips that
# end held cells on 65% to 85% of each 50 um column of the region at placement and 76% to 94%
# before detailed routing in run w, against 47% to 73% at placement from x = 1,000 to 1,650 um,
# and the router spent its last iterations there. The end therefore gets strips over 30% of its
# width, half the share of the rest.
set dbu [$block getDbUnitsPerMicron]
set strip_pitch [expr {round(40.0 * $dbu)}]
set strip_share 0.6
set end_share 0.3
set qstore_box [lindex [[$block findRegion qstore] getBoundaries] 0]
set strip_limit [expr {[$qstore_box xMax] - round(240.0 * $dbu)}]
set strips 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $strip_pitch} {
    set share [expr {$x < $strip_limit ? $strip_share : $end_share}]
    set strip_end [expr {min([$box xMax], $x + round($strip_pitch * $share))}]
    set blockage [odb::dbBlockage_create $block $x [$box yMin] $strip_end [$box yMax]]
    $blockage setSoft
    incr strips
  }
}
utl::info FLW 924 "$strips soft blockages over the regions"

set ::tie_first_pass 1
source $::env(FLOW_DIR)/ties.tcl
