# ECO 1 on release 1.2's final layout
#
# Each step reads the database of the step before it and writes its own under build/eco1/flow/steps, with a
# content stamp of its inputs, so a changed script redoes only its step and the ones after it.

ECO1_WORK := build/eco1/flow
ECO1_STEPS := $(ECO1_WORK)/steps
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/kasungu_ate/base
ECO1_LOGS := $(ECO1_WORK)/logs/ihp-sg13g2/kasungu_ate/base
ECO1_REPORTS := $(ECO1_WORK)/reports/ihp-sg13g2/kasungu_ate/base
ECO1_PYTHON ?= python3

# Registers whose input logic the RTL patch changes; the new registers are found by name
ECO1_CHANGED := 'u_readback_responder.rb_hold_data*' 'u_readback_responder.rb_hold_error*'

ECO1_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_SYNTH_NETLIST) \
  $(PNR_FLOW_SETTINGS)
# Repair aims of the ECO, above its own targets (0.9 ns of setup and 0.1 ns of hold at sign-off): a first route
# read the new scan links 17 ps below the hold that repair had left on the global routes.
ECO1_SETUP_MARGIN := 1.1
ECO1_HOLD_MARGIN := 0.15
# New cells are spread to this density around the start cells before they are legalized
ECO1_PLACE_DENSITY := 0.7

ECO1_ENV = ECO_OUT=$(CURDIR)/$(ECO1_STEPS) ECO_START_ODB=$(CURDIR)/$(FLOW_WORK)/final.odb \
  ECO_EDITS=$(CURDIR)/$(ECO1_STEPS)/edits.tcl ECO_PLACE_DENSITY=$(ECO1_PLACE_DENSITY) \
  ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)

# A step of the place and route program: $(call eco1_step,SCRIPT,NAME)
define eco1_step
$(ECO1_ENV) $(ECO1_RUN) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=eco1_$(2) \
  > $(ECO1_STEPS)/$(2).log 2>&1 || { tail -n 20 $(ECO1_STEPS)/$(2).log; exit 1; }
grep -h 'FLW-03' $(ECO1_STEPS)/$(2).log || true
endef

ECO1_COMMON := eco/layout.mk flow/config.mk $(wildcard tools/flow_hooks.mk)

# The sign-off configuration's [frozen] table, written from the step records and committed
ECO1_FROZEN := signoff/kasungu_ate_eco1_frozen.toml

.PHONY: eco1-layout eco1-frozen

eco1-layout: $(ECO1_WORK)/final.def

# Edits: the new and changed registers' input logic, from the patched netlist
$(ECO1_STEPS)/edits.sha256: $(ECO1_SYNTH_NETLIST) $(FLOW_WORK)/final.def $(FLOW_WORK)/final.v eco/eco1_cones.py \
  $(KIT_LIBS_SLOW) $(ECO1_COMMON) FORCE
	$(call write_stamp,$(ECO1_CHANGED))

$(ECO1_STEPS)/edits.tcl: $(ECO1_STEPS)/edits.sha256
	$(ECO1_PYTHON) eco/eco1_cones.py $(ECO1_SYNTH_NETLIST) $(FLOW_WORK)/final.v $@ $(KIT_LIBS_SLOW) \
	  --changed $(ECO1_CHANGED) --report $(ECO1_STEPS)/cones.rpt

# Start database, checked against the release's final DEF
$(ECO1_STEPS)/import.sha256: $(ECO1_STEPS)/edits.sha256 $(FLOW_WORK)/final.odb eco/eco1_import.tcl $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/import.odb: $(ECO1_STEPS)/import.sha256 $(ECO1_STEPS)/edits.tcl
	sha256sum $(FLOW_WORK)/final.def > $(ECO1_STEPS)/start.sha256
	$(call eco1_step,eco/eco1_import.tcl,import)

# Place, clock, scan
$(ECO1_STEPS)/place.sha256: $(ECO1_STEPS)/import.sha256 eco/eco1_place.tcl $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/place.odb: $(ECO1_STEPS)/place.sha256 $(ECO1_STEPS)/import.odb
	$(call eco1_step,eco/eco1_place.tcl,place)

$(ECO1_STEPS)/clock.sha256: $(ECO1_STEPS)/place.sha256 eco/eco1_clock.tcl $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/clock.odb: $(ECO1_STEPS)/clock.sha256 $(ECO1_STEPS)/place.odb
	$(call eco1_step,eco/eco1_clock.tcl,clock)

$(ECO1_STEPS)/scan.sha256: $(ECO1_STEPS)/clock.sha256 eco/eco1_scan.tcl $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/scan.odb: $(ECO1_STEPS)/scan.sha256 $(ECO1_STEPS)/clock.odb
	$(call eco1_step,eco/eco1_scan.tcl,scan)

# Repair, then routing, antennas and fill
$(ECO1_STEPS)/repair.sha256: $(ECO1_STEPS)/scan.sha256 eco/eco1_repair.tcl $(FLOW_SDC) $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/repair.odb: $(ECO1_STEPS)/repair.sha256 $(ECO1_STEPS)/scan.odb
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	cp $(ECO1_STEPS)/scan.odb $(ECO1_RESULTS)/eco1_scan.odb
	cp $(FLOW_SDC) $(ECO1_RESULTS)/eco1.sdc
	$(call eco1_step,eco/eco1_repair.tcl,repair)
	cp $(ECO1_RESULTS)/eco1_repair.odb $@

$(ECO1_STEPS)/route.sha256: $(ECO1_STEPS)/repair.sha256 eco/eco1_route.tcl $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO1_STEPS)/route.odb: $(ECO1_STEPS)/route.sha256 $(ECO1_STEPS)/repair.odb
	cp $(ECO1_STEPS)/repair.odb $(ECO1_RESULTS)/eco1_repair.odb
	$(call eco1_step,eco/eco1_route.tcl,route)
	cp $(ECO1_RESULTS)/6_1_fill.odb $@

# Final database, netlist, DEF and GDS, by the flow's own final steps
$(ECO1_STEPS)/finish.sha256: $(ECO1_STEPS)/route.sha256 flow/gds_pins.py flow/stage_checks.tcl \
  scripts/check_floorplan.tcl flow/pin_plan.csv eco/eco1_frozen.py $(ECO1_FROZEN) $(ECO1_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)' '$(shell klayout -v)')

$(ECO1_WORK)/final.def: $(ECO1_STEPS)/finish.sha256 $(ECO1_STEPS)/route.odb
	rm -f $(ECO1_RESULTS)/6_final.* $(ECO1_RESULTS)/6_1_merged.gds $(ECO1_LOGS)/6_*
	cp $(ECO1_STEPS)/route.odb $(ECO1_RESULTS)/6_1_fill.odb
	cp $(FLOW_SDC) $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(FLOW_SDC) $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_RUN) do-6_final.sdc do-6_report > $(ECO1_STEPS)/finish.log 2>&1 || { tail -n 20 $(ECO1_STEPS)/finish.log; exit 1; }
	$(ECO1_RUN) do-gds >> $(ECO1_STEPS)/finish.log 2>&1 || { tail -n 20 $(ECO1_STEPS)/finish.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$(ECO1_WORK)/final.gds
	CHECK_STAGE=final CHECK_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb CHECK_DEF=$(CURDIR)/$(ECO1_RESULTS)/6_final.def \
	CHECK_REPORT_DIR=$(CURDIR)/$(ECO1_REPORTS) \
	  $(ECO1_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl RUN_LOG_NAME_STEM=final_checks
	CHECK_STAGE=final CHECK_ODB=$(CURDIR)/$(ECO1_RESULTS)/6_final.odb CHECK_REPORT_DIR=$(CURDIR)/$(ECO1_REPORTS) \
	  $(ECO1_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=final_targets
	$(ECO1_PYTHON) eco/eco1_frozen.py $(ECO1_STEPS) $(ECO1_STEPS)/frozen.toml
	cmp -s $(ECO1_STEPS)/frozen.toml $(ECO1_FROZEN) || { diff $(ECO1_FROZEN) $(ECO1_STEPS)/frozen.toml | head -n 20; \
	  echo "The ECO removed or added other cells than $(ECO1_FROZEN) lists; review them, then make eco1-frozen"; exit 1; }
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_WORK)/final.odb
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_WORK)/final.v
	cp $(ECO1_RESULTS)/6_final.def $@

# Renews the committed [frozen] table after a deliberate change of the ECO
eco1-frozen: $(ECO1_STEPS)/route.odb
	$(ECO1_PYTHON) eco/eco1_frozen.py $(ECO1_STEPS) $(ECO1_FROZEN)

# Picture of the ECO with its added and removed cells
.PHONY: eco1-picture
eco1-picture: $(ECO1_WORK)/pictures/layout.png

$(ECO1_WORK)/pictures/layout.png: $(FLOW_WORK)/final.def $(ECO1_WORK)/final.def eco/eco1_picture.py scripts/unit_picture.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) eco/eco1_picture.py $(FLOW_WORK)/final.def $(ECO1_WORK)/final.def $(KIT_LEFS) --output $@
	$(PICTURE_PYTHON) eco/eco1_picture.py $(FLOW_WORK)/final.def $(ECO1_WORK)/final.def $(KIT_LEFS) --width 800 \
	  --output $(@D)/layout_small.png
