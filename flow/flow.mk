# Layout flow on OpenROAD-flow-scripts, through global placement

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_SDC ?= constraints/kasungu_ate.sdc
-include tools/flow_hooks.mk

FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kasungu_ate/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/kasungu_ate/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kasungu_ate/base
FLOW_PICTURES := $(FLOW_WORK)/pictures

FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST)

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

FLOW_COMMON := flow/config.mk flow/flow.mk flow/stage_checks.tcl scripts/check_floorplan.tcl \
  $(wildcard tools/flow_hooks.mk)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/make_tracks.tcl flow/fastroute.tcl \
  flow/scan_swap.tcl flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_WORK)/floorplan.sha256 flow/scan_stitch.tcl $(FLOW_COMMON)

.PHONY: floorplan place pictures FORCE

# Stages
floorplan: $(FLOW_WORK)/floorplan.def
place: $(FLOW_WORK)/place.def
pictures: $(FLOW_PICTURES)/layout.png

$(FLOW_WORK)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(THREADS))

$(FLOW_WORK)/floorplan.def: $(FLOW_WORK)/floorplan.sha256
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_RUN) do-1_synth do-floorplan
	$(call flow_check,floorplan,$(FLOW_RESULTS)/2_floorplan.odb)
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/floorplan.odb

$(FLOW_WORK)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(THREADS))

$(FLOW_WORK)/place.def: $(FLOW_WORK)/place.sha256 $(FLOW_WORK)/floorplan.def
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_*
	$(FLOW_RUN) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_check,place,$(FLOW_RESULTS)/3_3_place_gp.odb)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_WORK)/place.odb

# Pictures
$(FLOW_PICTURES)/layout.png: $(FLOW_WORK)/place.def scripts/layout_picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CURDIR)/$(FLOW_WORK)/place.def PICTURE_DIR=$(CURDIR)/$(@D) \
	  $(FLOW_RUN) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=pictures

FLOW_TARGETS := floorplan place pictures
FLOW_CLEAN := $(FLOW_WORK)
