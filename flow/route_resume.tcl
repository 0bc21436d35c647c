source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {![grt::have_routes]} {
  utl::error FLW 2061 "5_2_route_drt.odb holds no global routes for the antenna rounds"
}

source $::env(FLOW_DIR)/post_detail_route.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 2062 "the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
