FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD ?= build
FLOW_THREADS ?= 8

FLOW_BUILD := $(abspath $(BUILD))
FLOW_PLATFORM := $(FLOW_BUILD)/platform/ihp-sg13g2
FLOW_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/walrus_mdm/base
FLOW_LOGS := $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/walrus_mdm/base
FLOW_OUT := $(FLOW_BUILD)/walrus_mdm
FLOW_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs \
  PLATFORM_DIR=$(FLOW_PLATFORM) \
  FLOW_DIR=$(FLOW_DIR) \
  PROJECT_DIR=$(PROJECT_DIR) \
  NUM_CORES=$(FLOW_THREADS) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: platform synth floorplan place flow-ci check-floorplan place-timing

$(FLOW_PLATFORM)/.ready: $(FLOW_DIR)/setup_platform.sh
	$(FLOW_DIR)/setup_platform.sh $(FLOW_BUILD)

platform: $(FLOW_PLATFORM)/.ready

synth: platform
	$(ORFS) synth
	mkdir -p $(FLOW_OUT)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_OUT)/synth.v
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_OUT)/synth.odb

floorplan: synth
	$(ORFS) floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_OUT)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(FLOW_RESULTS)/3_place.odb $(FLOW_OUT)/placed.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_OUT)/placed.sdc
	echo "read_db $(FLOW_OUT)/placed.odb; write_def $(FLOW_OUT)/placed.def" | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) $(FLOW_DIR)/picture.py $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed.png \
	  $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(m).lef)

# Through global placement, with the hooks' checks and the floorplan and scan targets. A name in
# the constraints that matches nothing fails the run.
flow-ci: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OUT)/global_placed.odb
	test -s $(FLOW_LOGS)/3_3_place_gp.log
	if grep -h -E '\[(WARNING|ERROR) STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_LOGS)/*.log; then exit 1; fi
	$(call check_floorplan,$(FLOW_OUT)/global_placed.odb,global)

check_floorplan = CHECK_ODB=$(1) CHECK_STAGE=$(2) CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb \
  CHECK_CONFIG=$(FLOW_DIR)/config.mk openroad -no_init -no_splash -exit $(PROJECT_DIR)/tools/check_floorplan.tcl

check-floorplan:
	$(call check_floorplan,$(FLOW_OUT)/placed.odb,detailed)

# slow-corner setup of the placed design in functional mode, clocks ideal
place-timing:
	REPORT_ODB=$(FLOW_OUT)/placed.odb REPORT_SDC=$(FLOW_DIR)/constraints/func.sdc REPORT_RC=$(FLOW_PLATFORM)/setRC.tcl \
	  REPORT_LIBS="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(FLOW_MACROS),$(FLOW_PLATFORM)/lib/$(m)_slow_1p08V_125C.lib)" \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/report_placed.tcl | tee $(FLOW_OUT)/placed_timing.rpt
