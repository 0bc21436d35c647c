source $::env(FLOW_DIR)/region_members.tcl

# regions for the main placement
# The members are packed into the west part of their region and held, and a blockage covers the
# rest, so that the placer puts no other cell in the region and counts no area twice. The regions
# get no group, because the placer takes the whole core's fixed area off every grouped region.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set packed [deal_region_members $region 0.64 FIRM]
  odb::dbBlockage_create $block $packed [$box yMin] [$box xMax] [$box yMax]
}

source $::env(FLOW_DIR)/ties.tcl
