# routed checkpoint
# The stage writes nothing until its antenna repair has ended, and run u lost two hours of
# routing when that repair stopped, so the routed database is saved first.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# antenna repair
# The fill cells placed before routing leave no site for the diodes, and legalizing them failed on
# 944 instances (DPL-0036, run u), so the fill comes out for the repair and goes back after it.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
source $::env(FLOW_DIR)/guides.tcl
remove_fillers
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  clear_congested_guides "antenna repair round [expr {$rounds + 1}]"
  detailed_route {*}$route_arguments
  incr rounds
}
utl::info FLW 2050 "$rounds rounds of antenna repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
