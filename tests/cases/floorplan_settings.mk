export DESIGN_NAME = walrus_mdm
export PLATFORM = ihp-sg13g2
export CORE_UTILIZATION = 60
export CORE_ASPECT_RATIO = 0.6667
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
