source $::env(FLOW_DIR)/region_members.tcl

# regions for the main placement
# The members are dealt over their whole region and held, so that the placer fills the gaps
# between them with their read and select gates. The regions get no group, because the placer
# takes the whole core's fixed area off every grouped region.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  deal_region_members $region 1.0 FIRM
}

set ::tie_first_pass 1
source $::env(FLOW_DIR)/ties.tcl
