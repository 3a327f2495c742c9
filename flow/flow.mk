# Layout flow on OpenROAD-flow-scripts, for the outline that the Makefile's LEVEL selects

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_SDC ?= constraints/kasungu_ate.sdc
-include tools/flow_hooks.mk

FLOW_WORK := $(LEVEL_BUILD)/flow
# Pinned, because the placer and router give other results on another thread count
FLOW_THREADS := 8
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kasungu_ate/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/kasungu_ate/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kasungu_ate/base
FLOW_PICTURES := $(FLOW_WORK)/pictures

# Netlist of the layout. A level whose routed database takes an ECO (LAYOUT_ECO in its outline description) is
# laid out from the netlist of that ECO's base, and its finishing stage writes the base's files as base_final.*.
LAYOUT_NETLIST := $(SYNTH_NETLIST)
ROUTED_STEM := final
ifneq ($(LAYOUT_ECO),)
include eco/$(LAYOUT_ECO).mk
endif

FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk LEVEL=$(LEVEL) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(LAYOUT_NETLIST) \
  $(PNR_FLOW_SETTINGS)

# Stage checks: $(call flow_check,STAGE,ODB)
define flow_check
CHECK_STAGE=$(1) CHECK_ODB=$(CURDIR)/$(2) CHECK_DEF=$(CURDIR)/$(FLOW_WORK)/$(1).def \
CHECK_REPORT_DIR=$(CURDIR)/$(FLOW_REPORTS) \
  $(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl RUN_LOG_NAME_STEM=$(1)_checks
CHECK_STAGE=$(1) CHECK_ODB=$(CURDIR)/$(2) CHECK_REPORT_DIR=$(CURDIR)/$(FLOW_REPORTS) \
  $(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(1)_targets
endef

# Content stamp beside a stage's results, rewritten only when its sums change
define flow_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

FLOW_COMMON := flow/config.mk flow/flow.mk $(LEVEL_FILE) flow/layer_rc.tcl flow/stage_checks.tcl \
  scripts/check_floorplan.tcl $(PIN_PLAN_CSV) flow/pin_plan.tcl $(wildcard tools/flow_hooks.mk)
# A level's own flow constraints source the shared file, so that file is an input too
FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(FLOW_SDC) constraints/kasungu_ate.sdc flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/post_floorplan.tcl flow/scan_swap.tcl flow/sram_ties.tcl flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_WORK)/floorplan.sha256 flow/port_registers.tcl flow/unit_regions.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
CTS_INPUTS := $(FLOW_WORK)/place.sha256 flow/pre_resize.tcl flow/spare_cells.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/timing_report.tcl \
  tools/pnr_paths.tcl $(FLOW_COMMON)
GRT_INPUTS := $(FLOW_WORK)/cts.sha256 flow/sram_antennas.tcl flow/post_grt.tcl $(FLOW_COMMON)
ROUTE_INPUTS := $(FLOW_WORK)/grt.sha256 $(FLOW_COMMON)
ECO_INPUTS := $(FLOW_WORK)/route.sha256 flow/eco.tcl tools/pnr_eco.tcl $(FLOW_COMMON)
HOLD_INPUTS := $(FLOW_WORK)/eco.sha256 flow/hold_parasitics.tcl flow/hold_eco.tcl $(FLOW_COMMON)
FINISH_INPUTS := $(FLOW_WORK)/hold.sha256 flow/gds_pins.py $(FLOW_COMMON)

.PHONY: floorplan place cts grt route eco hold finish gds pictures pin-plan floorplan-check FORCE

# Stages
floorplan: $(FLOW_WORK)/floorplan.def
place: $(FLOW_WORK)/place.def
cts: $(FLOW_WORK)/cts.def
grt: $(FLOW_WORK)/grt.def
route: $(FLOW_WORK)/route.def
eco: $(FLOW_WORK)/eco.def
hold: $(FLOW_WORK)/hold.def
finish: $(FLOW_WORK)/final.def
gds: finish
pictures: $(FLOW_PICTURES)/layout.png

$(FLOW_WORK)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS))

$(FLOW_WORK)/floorplan.def: $(FLOW_WORK)/floorplan.sha256
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp $(LAYOUT_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_RUN) do-1_synth do-floorplan
	$(call flow_check,floorplan,$(FLOW_RESULTS)/2_floorplan.odb)
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan.odb

# The regions switch may come from make's command line, so its value is stamped as well as the level file
$(FLOW_WORK)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS) UNIT_REGIONS=$(UNIT_REGIONS))

$(FLOW_WORK)/place.def: $(FLOW_WORK)/place.sha256 $(FLOW_WORK)/floorplan.def
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_*
	$(FLOW_RUN) do-3_1_place_gp_skip_io
	@# The flow's own pin step would place every pin again around the cells; the plan's fixed pins pass unchanged.
	cp $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(FLOW_RUN) do-3_3_place_gp
	$(call flow_check,place,$(FLOW_RESULTS)/3_3_place_gp.odb)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/place.odb

# Detailed placement, design rules, clock tree, and setup and hold repair in POST_CTS_TCL
$(FLOW_WORK)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS) $(PNR_FLOW_SETTINGS))

$(FLOW_WORK)/cts.def: $(FLOW_WORK)/cts.sha256 $(FLOW_WORK)/place.def
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_* \
	  $(FLOW_LOGS)/3_4_* $(FLOW_LOGS)/3_5_* $(FLOW_LOGS)/4_*
	$(FLOW_RUN) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call flow_check,cts,$(FLOW_RESULTS)/4_cts.odb)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/cts.odb

# Global route with SRAM input buffers and antenna diodes, and repair on its wires
$(FLOW_WORK)/grt.sha256: $(GRT_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS))

$(FLOW_WORK)/grt.def: $(FLOW_WORK)/grt.sha256 $(FLOW_WORK)/cts.def
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_*
	$(FLOW_RUN) do-5_1_grt
	$(call flow_check,grt,$(FLOW_RESULTS)/5_1_grt.odb)
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/grt.odb

# Detailed route and antenna repair
$(FLOW_WORK)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS))

$(FLOW_WORK)/route.def: $(FLOW_WORK)/route.sha256 $(FLOW_WORK)/grt.def
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* \
	  $(FLOW_LOGS)/5_2_* $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_*
	$(FLOW_RUN) do-5_2_route
	$(call flow_check,route,$(FLOW_RESULTS)/5_2_route.odb)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_WORK)/route.odb

# Repair on the extracted routes
# The stage starts again from the routed database each time, and hands its result on under the router's name.
$(FLOW_WORK)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS))

$(FLOW_WORK)/eco.def: $(FLOW_WORK)/eco.sha256 $(FLOW_WORK)/route.def
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_2_eco* \
	  $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_*
	cp $(FLOW_WORK)/route.odb $(FLOW_RESULTS)/5_2_route_unrepaired.odb
	$(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(call flow_check,eco,$(FLOW_RESULTS)/5_2_route.odb)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_WORK)/eco.odb

# Hold round on sign-off's extraction of the repaired routes, where the outline description asks for it
$(FLOW_WORK)/hold.sha256: $(HOLD_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS) HOLD_ROUND=$(HOLD_ROUND) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN))

$(FLOW_WORK)/hold.def: $(FLOW_WORK)/hold.sha256 $(FLOW_WORK)/eco.def
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_2_hold* \
	  $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_* $(FLOW_WORK)/eco.spef
	cp $(FLOW_WORK)/eco.odb $(FLOW_RESULTS)/5_2_route.odb
ifeq ($(HOLD_ROUND),1)
	HOLD_DEF=$(CURDIR)/$(FLOW_WORK)/eco.def HOLD_SPEF=$(CURDIR)/$(FLOW_WORK)/eco.spef \
	  $(FLOW_RUN) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/flow/hold_parasitics.tcl \
	  RUN_LOG_NAME_STEM=5_2_hold_parasitics
	HOLD_SPEF=$(CURDIR)/$(FLOW_WORK)/eco.spef \
	  $(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_hold
	$(call flow_check,hold,$(FLOW_RESULTS)/5_2_route.odb)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_WORK)/hold.odb
else
	cp $(FLOW_WORK)/eco.odb $(FLOW_WORK)/hold.odb
	cp $(FLOW_WORK)/eco.def $(FLOW_WORK)/hold.def
endif

# Fill cells, final database, netlist and GDS
# The top's pin shapes must lie on drawn metal in the merged GDS, which gds_pins.py checks before it is copied.
$(FLOW_WORK)/finish.sha256: $(FINISH_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS) '$(shell klayout -v)')

$(FLOW_WORK)/$(ROUTED_STEM).def: $(FLOW_WORK)/finish.sha256 $(FLOW_WORK)/hold.def
	rm -f $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/5_3_* $(FLOW_LOGS)/6_*
	$(FLOW_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_RUN) do-gds
	klayout -b -r flow/gds_pins.py -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FLOW_WORK)/$(ROUTED_STEM).gds
	$(call flow_check,$(ROUTED_STEM),$(FLOW_RESULTS)/6_final.odb)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/$(ROUTED_STEM).odb
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_WORK)/$(ROUTED_STEM).v
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/$(ROUTED_STEM).def

# The level's pin plan, written from its outline description
pin-plan:
	python3 flow/pin_plan.py $(LEVEL_FILE) $(PIN_PLAN_CSV)

# Floorplan and scan targets of a stage's database on their own, so that they can be run against other bounds
# than the level's (for example ASPECT_WINDOW="1.45 1.55" on the make command line)
FLOORPLAN_CHECK_STAGE ?= floorplan

floorplan-check:
	@test -f $(FLOW_WORK)/$(FLOORPLAN_CHECK_STAGE).odb \
	  || { echo "floorplan-check FAIL: $(FLOW_WORK)/$(FLOORPLAN_CHECK_STAGE).odb is missing"; exit 1; }
	@CHECK_STAGE=$(FLOORPLAN_CHECK_STAGE) CHECK_ODB=$(CURDIR)/$(FLOW_WORK)/$(FLOORPLAN_CHECK_STAGE).odb \
	  CHECK_REPORT_DIR=$(CURDIR)/$(FLOW_REPORTS) $(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=$(FLOORPLAN_CHECK_STAGE)_targets_alone > $(FLOW_LOGS)/floorplan_check.out 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|utilization|channel and band|chain lengths|cells with)' $(FLOW_LOGS)/floorplan_check.out; \
	  if [ $$status -eq 0 ] && grep -q 'FLW-0041' $(FLOW_LOGS)/floorplan_check.out; then \
	    echo "floorplan-check PASS: $(FLOORPLAN_CHECK_STAGE) of $(LEVEL) meets its floorplan and scan targets"; \
	  else echo "floorplan-check FAIL: $(FLOORPLAN_CHECK_STAGE) of $(LEVEL), exit $$status, see $(FLOW_LOGS)/floorplan_check.out"; \
	    exit 1; fi

# Pictures
$(FLOW_PICTURES)/layout.png: $(FLOW_WORK)/place.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(FLOW_WORK)/place.def PICTURE_DIR=$(CURDIR)/$(@D) \
	  $(FLOW_RUN) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=pictures

# Pictures of the routed layout, which the run records keep
$(FLOW_PICTURES)/final/layout.png: $(FLOW_WORK)/final.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(FLOW_WORK)/final.def PICTURE_DIR=$(CURDIR)/$(@D) \
	  $(FLOW_RUN) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=final_pictures

.PHONY: final-pictures
final-pictures: $(FLOW_PICTURES)/final/layout.png

FLOW_TARGETS := floorplan place pictures
FINISH_TARGETS := $(FLOW_TARGETS) cts grt route eco hold finish final-pictures
FLOW_CLEAN := $(FLOW_WORK)

all: $(FINISH_TARGETS)

# Cells by unit and the global route's usage
include flow/pictures.mk

# Clock tree report of a stage's database at the slow and fast corners, on the placement estimate or, with
# CLOCK_SPEF_DIR, on extracted parasitics named after the corners
CLOCK_STAGE ?= cts
CLOCK_SPEF_DIR ?=

.PHONY: clock-report
clock-report: $(FLOW_WORK)/$(CLOCK_STAGE).odb
	@for corner in slow fast; do \
	  spef=""; \
	  if [ -n "$(CLOCK_SPEF_DIR)" ]; then \
	    spef=$$(ls $(CURDIR)/$(CLOCK_SPEF_DIR)/$$corner*.spef 2>/dev/null | head -n 1); \
	    test -n "$$spef" || { echo "clock-report: no $$corner parasitics in $(CLOCK_SPEF_DIR)"; exit 1; }; \
	  fi; \
	  CLOCK_ODB=$(CURDIR)/$< CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	    CLOCK_REPORT=$(CURDIR)/$(FLOW_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.txt \
	    $(FLOW_RUN) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner \
	    > $(FLOW_LOGS)/clock_$(CLOCK_STAGE)_$$corner.out 2>&1 \
	    || { tail -n 20 $(FLOW_LOGS)/clock_$(CLOCK_STAGE)_$$corner.out; exit 1; }; \
	  cat $(FLOW_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.txt; \
	done
