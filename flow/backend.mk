RESULTS_ROOT := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/walrus_mdm
# The ECO runs in rounds, each a flow variant that starts from the one before, so that a later
# round reads the extraction of the nets that the one before rerouted, and each round is followed
# by a metal-only stage that routes again the nets that its detailed router left in violation or
# rerouted with a detour (flow/eco_fix.tcl). The second round starts from the first round's
# metal-only stage and also splits clock leaves and puts repeaters on nets over their capacitance
# limit (ECO_SPLIT_CLOCK_LEAVES, ECO_CAP_REPEATERS in flow/eco.tcl): on run ad, the first round's
# result, 16 register clock pins were slow on five spread leaves and one driver with no larger
# size drove 355 fF, and the rerouted nets of the first round had given 13 setup endpoints their
# misses. A second round of the ECO of commits before 7a31140, which had no metal-only stage, made
# things worse (run eco3-x: setup from -0.628 ns to -1.114 ns, on detoured nets).
ECO_ROUNDS ?= eco eco2
ECO_ROUNDS_LAST := $(lastword $(ECO_ROUNDS))_fix
# After the rounds, a stage takes out the rebuffer chains that the route stage left
# (flow/eco_chains.tcl), and its database is the layout that is handed over.
ECO_LAST := chains
ECO_RESULTS := $(RESULTS_ROOT)/$(ECO_LAST)
REPORTS_ROOT := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/walrus_mdm
FLOW_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/walrus_mdm/base
VIEWS := $(FLOW_BUILD)/views
CHECKS := $(FLOW_BUILD)/checks
SIGNOFF_CONFIG ?= $(PROJECT_DIR)/signoff/walrus_mdm.toml

BACKEND_ORFS = $(ORFS) \
  PRE_CTS_TCL=$(FLOW_DIR)/cts.tcl \
  POST_CTS_TCL=$(FLOW_DIR)/post_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/route.tcl \
  POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/post_global_route.tcl \
  PRE_DETAIL_ROUTE_TCL=$(FLOW_DIR)/pre_detail_route.tcl \
  POST_DETAIL_ROUTE_TCL=$(FLOW_DIR)/post_detail_route.tcl \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

# timing views by corner
LIBS_slow = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(wildcard $(FLOW_PLATFORM)/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)
LIBS_typ = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(FLOW_PLATFORM)/lib/RM_IHPSG13_*_typ_1p20V_25C.lib)
LIBS_fast = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wildcard $(FLOW_PLATFORM)/lib/RM_IHPSG13_*_fast_1p32V_m55C.lib)

# ORFS tracks the results of earlier stages but not the hooks, so a hook whose content changed
# after its stage's result was written removes that result. Each flow script has a stamp in the
# build whose date moves only when the script's content changes, so that a new checkout of
# unchanged scripts redoes nothing.
STAMPS := $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum < $(FLOW_DIR)/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
stamps = $(foreach file,$(1),$(STAMPS)/$(file).sha1)
stale = for hook in $(2); do test $(FLOW_RESULTS)/$(1).odb -nt $(STAMPS)/$$hook.sha1 || rm -f $(FLOW_RESULTS)/$(1).odb; done

.PHONY: cts grt route final eco views signoff check-clocks scan-shift check-withdrawn backend-cases
.PHONY: do-cts do-grt do-route do-final route-resume

# clock tree
cts: place $(call stamps,cts.tcl post_cts.tcl)
	$(call stale,4_1_cts,cts.tcl post_cts.tcl)
	$(BACKEND_ORFS) cts
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_OUT)/cts.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_OUT)/cts.sdc

do-cts:
	$(BACKEND_ORFS) do-cts

# global route, with the read data capacitance of every SRAM
grt: cts $(call stamps,route.tcl post_global_route.tcl)
	$(call stale,5_1_grt,route.tcl post_global_route.tcl)
	$(BACKEND_ORFS) grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_OUT)/grt.odb
	cp $(FLOW_REPORTS)/sram_dout_capacitance.rpt $(FLOW_OUT)/

do-grt:
	$(BACKEND_ORFS) do-5_1_grt
	cp $(FLOW_REPORTS)/sram_dout_capacitance.rpt $(FLOW_OUT)/

# detailed route and fill
# The router runs on fourteen threads, the flow's other stages on FLOW_THREADS.
ROUTE_THREADS ?= 14

route: grt $(call stamps,pre_detail_route.tcl post_detail_route.tcl)
	$(call stale,5_2_route,pre_detail_route.tcl post_detail_route.tcl)
	$(BACKEND_ORFS) NUM_CORES=$(ROUTE_THREADS) route

do-route:
	$(BACKEND_ORFS) NUM_CORES=$(ROUTE_THREADS) do-route

# The route stage's antenna rounds and fill again from its routed checkpoint, for a stage that was
# stopped after detailed routing. It is left out of the targets above.
route-resume:
	test -s $(FLOW_RESULTS)/5_2_route_drt.odb
	$(BACKEND_ORFS) NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(FLOW_DIR)/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume run
	$(BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, reports and layout
final: route
	$(BACKEND_ORFS) finish
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_OUT)/final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_OUT)/final.gds

do-final:
	$(BACKEND_ORFS) do-finish do-gds

# Repair on the routed database. Its result is the layout that is signed off and handed over.
eco: final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.odb $(FLOW_OUT)/routed.odb
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_OUT)/routed.gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_OUT)/routed.v
	cp $(ECO_RESULTS)/6_final.sdc $(FLOW_OUT)/routed.sdc
	cp $(ECO_RESULTS)/6_final.spef $(FLOW_OUT)/routed.spef

# one ECO round: $(1) is its variant, $(2) the results folder that it starts from, $(3) its options
# (1 or 0: clock leaves split, capacitance repeaters). The round loads
# the typical corner too, at which sign-off limits clock slew. A round follows the database that it
# starts from, not that stage's GDS, which ORFS merges again at every call of its finish target
# (through the phony check-klayout), so that every 'make eco' repeated the round.
define eco_round
$(RESULTS_ROOT)/$(1)/6_final.gds: $(2)/6_final.odb $(STAMPS)/eco.tcl.sha1
	mkdir -p $(RESULTS_ROOT)/$(1)
	cp $(2)/6_final.odb $(RESULTS_ROOT)/$(1)/6_0_start.odb
	cp $(2)/6_final.sdc $(RESULTS_ROOT)/$(1)/6_0_start.sdc
	cp $(2)/6_final.spef $(RESULTS_ROOT)/$(1)/6_0_start.spef
	ECO_SPLIT_CLOCK_LEAVES=$(word 1,$(3)) ECO_CAP_REPEATERS=$(word 2,$(3)) \
	  $(BACKEND_ORFS) FLOW_VARIANT=$(1) CORNERS="slow fast typ" RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	cp $(RESULTS_ROOT)/$(1)/6_1_fill.sdc $(RESULTS_ROOT)/$(1)/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef
# Round one runs as it did for runs ac and ad; round two starts from its metal-only stage.
$(eval $(call eco_round,eco,$(FLOW_RESULTS),0 0))
$(eval $(call eco_round,eco2,$(RESULTS_ROOT)/eco_fix,1 1))
# A stage's database is written with its GDS, by the same recipe (an order-only prerequisite,
# since the GDS is written after the database).
$(RESULTS_ROOT)/eco/6_final.odb: | $(RESULTS_ROOT)/eco/6_final.gds ;
$(RESULTS_ROOT)/eco_fix/6_final.odb: | $(RESULTS_ROOT)/eco_fix/6_final.gds ;
$(RESULTS_ROOT)/eco2/6_final.odb: | $(RESULTS_ROOT)/eco2/6_final.gds ;

# the metal-only stage after round $(2), from that round's routed database and router report and
# the database that the round started from; $(3) is 1 where nets are checked for detours by length
define eco_fix_stage
$(RESULTS_ROOT)/$(2)_fix/6_final.gds: $(RESULTS_ROOT)/$(2)/6_final.odb \
  $(call stamps,eco_fix.tcl detoured_nets.py rerouted_detours.py)
	mkdir -p $(RESULTS_ROOT)/$(2)_fix
	cp $(RESULTS_ROOT)/$(2)/6_final.odb $(RESULTS_ROOT)/$(2)_fix/6_0_start.odb
	cp $(RESULTS_ROOT)/$(2)/6_final.sdc $(RESULTS_ROOT)/$(2)_fix/6_0_start.sdc
	$(PYTHON) $(FLOW_DIR)/detoured_nets.py $(RESULTS_ROOT)/$(2)/6_0_start.spef $(RESULTS_ROOT)/$(2)/6_final.spef \
	  20 1.5 > $(RESULTS_ROOT)/$(2)_fix/detoured_nets.txt
	ECO_DRC_REPORT=$(REPORTS_ROOT)/$(2)/6_eco_drc.rpt ECO_START_DB=$(RESULTS_ROOT)/$(2)/6_0_start.odb \
	  ECO_DETOUR_NETS=$(RESULTS_ROOT)/$(2)_fix/detoured_nets.txt ECO_FIX_LONG_NETS=$(3) \
	  $(BACKEND_ORFS) FLOW_VARIANT=$(2)_fix \
	  RUN_SCRIPT=$(FLOW_DIR)/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix run
	cp $(RESULTS_ROOT)/$(2)_fix/6_1_fill.sdc $(RESULTS_ROOT)/$(2)_fix/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=$(2)_fix do-6_report do-gds
endef
# Round one's stage runs as it did for run ad; from round two on, nets that the round made or
# routed again are checked for detours by length as well (ECO_FIX_LONG_NETS in flow/eco_fix.tcl).
$(eval $(call eco_fix_stage,,eco,0))
$(eval $(call eco_fix_stage,,eco2,1))

# the chain stage, on the last round's metal-only stage
$(RESULTS_ROOT)/chains/6_final.gds: $(RESULTS_ROOT)/$(ECO_ROUNDS_LAST)/6_final.odb $(call stamps,eco_chains.tcl)
	mkdir -p $(RESULTS_ROOT)/chains
	cp $(RESULTS_ROOT)/$(ECO_ROUNDS_LAST)/6_final.odb $(RESULTS_ROOT)/chains/6_0_start.odb
	cp $(RESULTS_ROOT)/$(ECO_ROUNDS_LAST)/6_final.sdc $(RESULTS_ROOT)/chains/6_0_start.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=chains RUN_SCRIPT=$(FLOW_DIR)/eco_chains.tcl RUN_LOG_NAME_STEM=6_0_eco_chains run
	cp $(RESULTS_ROOT)/chains/6_1_fill.sdc $(RESULTS_ROOT)/chains/6_final.sdc
	$(BACKEND_ORFS) FLOW_VARIANT=chains do-6_report do-gds
$(RESULTS_ROOT)/eco2_fix/6_final.odb: | $(RESULTS_ROOT)/eco2_fix/6_final.gds ;

# hand-off views, one corner and mode a session
# Each shift mode model reads the SPEF that its corner's functional step wrote.
views: eco
	mkdir -p $(VIEWS)
	for step in sdc shift_sdc slow typ fast shift_slow shift_typ shift_fast; do \
	  corner=$${step#shift_}; corner=$${corner/sdc/slow}; \
	  VIEWS_DIR=$(VIEWS) VIEWS_STEP=$$step $(BACKEND_ORFS) FLOW_VARIANT=$(ECO_LAST) CORNERS=$$corner \
	    RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$step run || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/walrus_mdm.gds

# project checks
# The clock check reads the routed database unless given another, such as cts.odb with
# CLOCKS_SPEF empty.
CLOCKS_ODB ?= $(FLOW_OUT)/routed.odb
CLOCKS_SPEF ?= $(FLOW_OUT)/routed.spef
check_clocks = CHECK_CORNER=$(1) CHECK_ODB=$(CLOCKS_ODB) CHECK_SPEF=$(CLOCKS_SPEF) \
  CHECK_LIBS="$(LIBS_$(1))" CHECK_SDC=$(FLOW_DIR)/constraints/func.sdc CHECK_RC=$(FLOW_PLATFORM)/setRC.tcl \
  openroad -exit -no_init -no_splash -threads 4 $(PROJECT_DIR)/tools/check_clocks.tcl 2>&1 | tee $(CHECKS)/clocks_$(1).log

# Both corners are measured even when the first fails, and the target fails if either did.
check-clocks:
	mkdir -p $(CHECKS)
	failed=""; \
	$(call check_clocks,slow) || failed="$$failed slow"; \
	$(call check_clocks,fast) || failed="$$failed fast"; \
	test -z "$$failed" || { echo "clock check failed at:$$failed"; exit 1; }

scan-shift:
	$(PROJECT_DIR)/tools/scan_shift.sh $(FLOW_OUT)/routed.v $(CHECKS)/scan_shift

check-withdrawn:
	$(PROJECT_DIR)/tools/check_withdrawn.sh $(FLOW_OUT)/routed.v $(FLOW_OUT)/routed.odb $(FLOW_OUT)/routed.gds $(FLOW_PLATFORM)

# each check seen to fail on its bad input
backend-cases:
	for case in $(PROJECT_DIR)/tests/cases/backend_*.sh; do \
	  $$case $(FLOW_BUILD) || exit 1; \
	done

# From a clean checkout to GDS, then the sign-off command and the project's own checks. Every
# step runs, and the target fails if any of them did.
signoff: views
	failed=""; \
	signoff run $(SIGNOFF_CONFIG) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory check-clocks || failed="$$failed check-clocks"; \
	$(MAKE) --no-print-directory check-withdrawn || failed="$$failed check-withdrawn"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	echo "failed:$${failed:- none}"; \
	test -z "$$failed"
