# Self-test backgrounds taken at the capture, as an ECO on release 1.9's routed database of the 2.2:1 outline
# The base is built from release 1.9's RTL (eco/base_rtl.patch on a copy of rtl/) with the outline description's
# release 1.9 settings, and its finishing stage writes base_final.*.

BASE_DIR := $(LEVEL_BUILD)/base
BASE_RTL_PATCH := eco/base_rtl.patch
BASE_SYNTH_DIR := $(BASE_DIR)/synth
BASE_SYNTH_NETLIST := $(BASE_SYNTH_DIR)/kasungu_ate.v
BASE_SYNTH_STAMP := $(BASE_SYNTH_DIR)/inputs.sha256
FLOW_CLEAN += $(BASE_DIR)

LAYOUT_NETLIST := $(BASE_SYNTH_NETLIST)
ROUTED_STEM := base_final

.PHONY: base-synth

# Release 1.9's RTL, patched on a copy; the patch must apply exactly
$(BASE_DIR)/rtl.sha256: $(RTL) $(BASE_RTL_PATCH) FORCE
	$(call flow_stamp,)

$(BASE_DIR)/rtl/.patched: $(BASE_DIR)/rtl.sha256
	rm -rf $(BASE_DIR)/rtl
	mkdir -p $(BASE_DIR)/rtl
	cp $(RTL) $(BASE_DIR)/rtl/
	cd $(BASE_DIR) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(BASE_RTL_PATCH) \
	  || { echo "$(BASE_RTL_PATCH) does not apply with --fuzz=0 to a copy of rtl/"; exit 1; }
	touch $@

# Its synthesis, as make synth does for rtl/
base-synth: $(BASE_SYNTH_NETLIST)

$(BASE_SYNTH_STAMP): $(BASE_DIR)/rtl.sha256 $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk \
  $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call flow_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(BASE_SYNTH_NETLIST): $(BASE_SYNTH_STAMP) $(BASE_DIR)/rtl/.patched
	$(call synthesize_into,$(BASE_SYNTH_DIR),$(SYNTH_CONSTRAINTS),$(addprefix $(BASE_DIR)/,$(RTL)))

# Equivalence of a netlist of the base with release 1.9's RTL: make base-equivalence [BASE_NETLIST=file]
BASE_NETLIST ?= $(BASE_SYNTH_NETLIST)
BASE_EQUIVALENCE_WORK := $(BASE_DIR)/equivalence/$(notdir $(basename $(BASE_NETLIST)))

.PHONY: base-equivalence

base-equivalence: $(BASE_EQUIVALENCE_WORK)/passed

$(BASE_EQUIVALENCE_WORK)/inputs.sha256: $(BASE_NETLIST) $(BASE_SYNTH_NETLIST) $(BASE_DIR)/rtl.sha256 \
  $(EQUIVALENCE_SCRIPTS) tools/tools.mk $(KIT_LIBS_SLOW) FORCE
	$(call flow_stamp,'$(EQUIVALENCE_VERSION)' SEGMENTS=$(SEGMENTS))

$(BASE_EQUIVALENCE_WORK)/passed: $(BASE_EQUIVALENCE_WORK)/inputs.sha256 $(BASE_DIR)/rtl/.patched
	$(call run_equivalence,$(BASE_NETLIST),$(BASE_EQUIVALENCE_WORK),$(addprefix $(BASE_DIR)/,$(RTL)),$(BASE_SYNTH_DIR)/stages)

# The ECO on the routed base, in a flow variant of its own
ECO_VARIANT := backgrounds
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/kasungu_ate/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/kasungu_ate/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/kasungu_ate/$(ECO_VARIANT)
ECO_RUN = $(FLOW_RUN) FLOW_VARIANT=$(ECO_VARIANT)

# Stage checks in the variant's own logs and reports: $(call eco_check,STAGE,ODB)
define eco_check
CHECK_STAGE=$(1) CHECK_ODB=$(CURDIR)/$(2) CHECK_DEF=$(CURDIR)/$(FLOW_WORK)/$(1).def \
CHECK_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS) \
  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl RUN_LOG_NAME_STEM=$(1)_checks
CHECK_STAGE=$(1) CHECK_ODB=$(CURDIR)/$(2) CHECK_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS) \
  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(1)_targets
endef

.PHONY: backgrounds

backgrounds: $(FLOW_WORK)/final.def

$(FLOW_WORK)/backgrounds.sha256: $(FLOW_WORK)/finish.sha256 eco/backgrounds.mk eco/backgrounds.tcl \
  flow/hold_parasitics.tcl flow/hold_eco.tcl flow/gds_pins.py $(FLOW_COMMON) FORCE
	$(call flow_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS) HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) '$(shell klayout -v)')

# The change on the base's routed database before fill, then the hold round on sign-off's extraction of the
# result, fill, the final database and GDS
$(FLOW_WORK)/final.def: $(FLOW_WORK)/backgrounds.sha256 $(FLOW_WORK)/$(ROUTED_STEM).def
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(FLOW_WORK)/backgrounds.spef
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/*.sdc $(ECO_RESULTS)/
	cp $(FLOW_WORK)/hold.odb $(ECO_RESULTS)/5_2_route.odb
	$(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/eco/backgrounds.tcl RUN_LOG_NAME_STEM=5_2_backgrounds
	$(call eco_check,backgrounds,$(ECO_RESULTS)/5_2_route.odb)
	HOLD_DEF=$(CURDIR)/$(FLOW_WORK)/backgrounds.def HOLD_SPEF=$(CURDIR)/$(FLOW_WORK)/backgrounds.spef \
	  $(ECO_RUN) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/flow/hold_parasitics.tcl \
	  RUN_LOG_NAME_STEM=5_2_hold_parasitics
	HOLD_SPEF=$(CURDIR)/$(FLOW_WORK)/backgrounds.spef \
	  $(ECO_RUN) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl RUN_LOG_NAME_STEM=5_2_hold
	$(ECO_RUN) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_RUN) do-gds
	klayout -b -r flow/gds_pins.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(FLOW_WORK)/final.gds
	$(call eco_check,final,$(ECO_RESULTS)/6_final.odb)
	cp $(ECO_RESULTS)/6_final.odb $(FLOW_WORK)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(FLOW_WORK)/final.v
	cp $(ECO_RESULTS)/6_final.def $(FLOW_WORK)/final.def
