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

# shift mode constraints
if {$step eq "shift_sdc"} {
  source $::env(FLOW_DIR)/constraints/shift.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/walrus_mdm_shift.sdc
  exit
}

# parasitics, extracted once a corner and read again by the shift mode model
if {[string match shift_* $step]} {
  set mode shift
  set corner [string range $step 6 end]
  read_spef $views/walrus_mdm_$corner.spef
} else {
  set mode func
  set corner $step
  # The kit's extraction rules are nominal. Its other rule sets spread capacitance by about 12%
  # either way, which the slow and fast views take on.
  set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  write_spef $views/walrus_mdm_$corner.spef
  read_spef $views/walrus_mdm_$corner.spef
}

# timing model
# The input drivers are left out, because write_timing_model would count the clock port's driver
# into every arc and hide hold at the next level.
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}

source $::env(FLOW_DIR)/constraints/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set library walrus_mdm_$corner

# The shift model leaves scan_en and test_mode free, because case analysis on them would remove
# their own arcs (scan enable setup at the scan flops, the reset bypass) from the model.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set library walrus_mdm_shift_$corner
}
write_timing_model -scene $corner -library_name $library -cell_name walrus_mdm $views/$library.lib
