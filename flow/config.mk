export DESIGN_NAME = walrus_mdm
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# macros
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_2P_512x32_c2_bm_bist \
         RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MEMORY_MAX_BITS = 16384
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/hooks/synth_canonicalize.tcl

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/hooks/post_global_place_skip_io.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl
# Routability-driven placement took 1,710 iterations against 375 for the same global route overflow
# and worse setup (runs place-i and place-j), so the placement is timing-driven only.
export GPL_ROUTABILITY_DRIVEN = 0
# The density penalty grows by at most 3% an iteration, against the default 5%. At 5% the
# placement of RTL a7df61f blew up at overflow 0.23, just after the timing-driven buffers went in,
# and had not recovered by the iteration limit (overflow 0.32, 22 m of HPWL against 7.3 m).
export MAX_PLACE_STEP_COEF = 1.03

# clock tree
export CTS_CLUSTER_SIZE = 8
# Repeaters stand 300 um apart. At 100 um the register tree was 16 to 17 buffers deep, and each
# repeater cost about 0.13 ns where 300 um of clock wire costs about 0.02 ns.
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# The last overflow over the APP column takes many iterations. The stage's later incremental routes
# take no -allow_congestion and stop on any overflow that is left, so the main route must end clean.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stage's repair ends in an incremental route that takes neither the iteration limit nor
# -allow_congestion, and ran over 20 minutes on the APP column's last overflow. Timing is repaired on
# the routed database instead, with extracted parasitics, in the ECO stage.
export SKIP_INCREMENTAL_REPAIR = 1
# The global route stage's antenna repair put in 564 diodes and then rerouted them with an
# incremental route that had not ended after 30 minutes (run grt-j). Antennas are repaired after
# detailed routing instead, where the check reads the real wires.
export SKIP_ANTENNA_REPAIR = 1
# Each round of antenna repair reruns the detailed router on the whole block, so two rounds at most,
# and the router stops after 30 passes. The rounds run in the project's own hook after detailed
# routing, which takes the fill out first (flow/post_detail_route.tcl).
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30
