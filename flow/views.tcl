source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set ::clock_tree_built 1

# functional constraints, netlist and abstract
if {$step eq "sdc"} {
  source $::env(FLOW_DIR)/constraints/func.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/walrus_mdm.sdc
  write_verilog -remove_cells [find_physical_only_masters] $views/walrus_mdm.v
  write_abstract_lef -bloat_occupied_layers $views/walrus_mdm.lef
  exit
}

# parasitics
# The kit's extraction rules are nominal. Its other rule sets spread capacitance by about 12%
# either way, which the slow and fast views take on.
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $step]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views/walrus_mdm_$step.spef
read_spef $views/walrus_mdm_$step.spef

# timing model
# The input drivers are left out, because write_timing_model would count the clock port's driver
# into every arc and hide hold at the next level.
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
source $::env(FLOW_DIR)/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $step -library_name walrus_mdm_$step -cell_name walrus_mdm $views/walrus_mdm_$step.lib
