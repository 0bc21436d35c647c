source $::env(FLOW_DIR)/region_members.tcl

# placement blockages off
# The strips inside the regions and the blockages over the APP channels, which reach the core's
# east edge, go. The channel mouths keep theirs.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set inside [expr {[$box xMax] == [$core_box xMax]}]
  foreach region [$block getRegions] {
    set area [lindex [$region getBoundaries] 0]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      set inside 1
    }
  }
  if {$inside} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 925 "$removed soft blockages removed after global placement"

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
