source $::env(FLOW_DIR)/region_members.tcl

# region blockages off
# Only the strips inside the regions go. The channel mouths keep theirs.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
utl::info FLW 925 "$removed soft blockages removed from the regions"

# regions for legalization
# The members are released where they stand. The legalizer gets no group: it keeps every other
# cell out of a grouped region and then fails on the tie cells and buffers that later steps put
# there, so the members hold the region by their spacing.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  deal_region_members $region 1.0 PLACED
}

source $::env(FLOW_DIR)/read_registers.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/ties.tcl

# every endpoint constrained
if {![check_setup -verbose]} {
  utl::error FLW 990 "check_setup is not clean after scan stitching"
}
