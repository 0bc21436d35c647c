source $::env(FLOW_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/regions.tcl

# every register clocked
# Unconstrained endpoints wait for the scan chains, which close the open scan pins.
if {![check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]} {
  utl::error FLW 930 "check_setup found unclocked registers, loops or clock faults"
}
