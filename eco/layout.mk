# ECO 2 on release 1.6's final layout: a metal-only change on the spare cells
#
# Each step reads the result of the step before it and keeps a content stamp of its inputs, so a changed script
# redoes only its step and the ones after it. The start is release 1.6's final DEF, which the unchanged flow
# rebuilds; its digest is checked against the one that the edits were written for.

ECO2_STEPS := $(ECO2_FLOW)/steps
ECO2_RESULTS := $(ECO2_FLOW)/results/ihp-sg13g2/kasungu_ate/base
ECO2_LOGS := $(ECO2_FLOW)/logs/ihp-sg13g2/kasungu_ate/base
ECO2_REPORTS := $(ECO2_FLOW)/reports/ihp-sg13g2/kasungu_ate/base
ECO2_START_DEF := $(FLOW_WORK)/final.def
ECO2_START_DIGEST := eco/eco2_start.sha256
ECO2_PYTHON ?= python3

ECO2_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO2_FLOW) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  $(PNR_FLOW_SETTINGS)

ECO2_ENV = ECO_LEFS="$(KIT_LEFS)" ECO_START_DEF=$(CURDIR)/$(ECO2_START_DEF) ECO_EDITS=$(CURDIR)/eco/eco2_edits.tcl \
  ECO_OUT=$(CURDIR)/$(ECO2_STEPS) ECO_THREADS=$(FLOW_THREADS) ECO_FASTROUTE_TCL=$(CURDIR)/flow/fastroute.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# A step of the place and route program: $(call eco2_step,SCRIPT,NAME)
define eco2_step
$(ECO2_ENV) $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1) > $(ECO2_STEPS)/$(2).log 2>&1 \
  || { tail -n 20 $(ECO2_STEPS)/$(2).log; exit 1; }
endef

ECO2_COMMON := eco/layout.mk $(KIT_LEFS)

.PHONY: eco2-layout eco2-spare-check eco2-wiring-check eco2-picture

eco2-layout: $(ECO2_FLOW)/final.def

# Netlist edits on the start layout
$(ECO2_STEPS)/edits.sha256: $(ECO2_START_DEF) $(ECO2_START_DIGEST) eco/eco2_edits.tcl eco/eco2_netlist.tcl \
  $(ECO2_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)')

$(ECO2_STEPS)/edits.def: $(ECO2_STEPS)/edits.sha256
	@digest=$$(sha256sum < $(ECO2_START_DEF) | cut -c1-64); \
	  grep -q "^$$digest " $(ECO2_START_DIGEST) || { echo "$(ECO2_START_DEF) ($$digest) is not release 1.6's final" \
	  "layout ($$(cut -c1-8 $(ECO2_START_DIGEST))), for which the ECO's edits were written"; exit 1; }
	$(call eco2_step,eco/eco2_netlist.tcl,netlist)
	tail -n 1 $(ECO2_STEPS)/netlist.log

# Routing of the changed nets with every other net held
$(ECO2_STEPS)/route.sha256: $(ECO2_STEPS)/edits.sha256 eco/eco2_route.tcl flow/fastroute.tcl $(ECO2_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)' THREADS=$(FLOW_THREADS))

$(ECO2_STEPS)/route.def: $(ECO2_STEPS)/route.sha256 $(ECO2_STEPS)/edits.def
	$(call eco2_step,eco/eco2_route.tcl,route)
	@grep -h 'DRT-0199\|ANT-000[12]' $(ECO2_STEPS)/route.log | tail -n 3
	@! grep -q 'Number of violations = [1-9]' $(ECO2_STEPS)/route.log \
	  || { echo "the changed nets routed with violations; see $(ECO2_STEPS)/route_drc.rpt"; exit 1; }

# The changed nets' wiring spliced into the edited layout, whose other nets keep release 1.6's
$(ECO2_STEPS)/eco2.def: $(ECO2_STEPS)/route.def eco/eco2_splice.py
	$(ECO2_PYTHON) eco/eco2_splice.py $(ECO2_STEPS)/edits.def $(ECO2_STEPS)/route.def $(ECO2_STEPS)/nets.txt $@

# Final database, netlist, DEF and GDS, by the flow's own final steps
# The database is release 1.6's own with the edits and the routed wiring laid in, and it must write the spliced DEF.
$(ECO2_STEPS)/finish.sha256: $(ECO2_STEPS)/route.sha256 eco/eco2_splice.py eco/eco2_database.tcl flow/gds_pins.py \
  flow/stage_checks.tcl scripts/check_floorplan.tcl flow/pin_plan.csv $(FLOW_SDC) $(ECO2_COMMON) FORCE
	$(call write_stamp,'$(PNR_VERSION)' '$(shell klayout -v)')

$(ECO2_FLOW)/final.def: $(ECO2_STEPS)/finish.sha256 $(ECO2_STEPS)/eco2.def
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	ECO_START_ODB=$(CURDIR)/$(FLOW_WORK)/final.odb ECO_ROUTED_DEF=$(CURDIR)/$(ECO2_STEPS)/route.def \
	ECO_ODB=$(CURDIR)/$(ECO2_RESULTS)/6_1_fill.odb $(call eco2_step,eco/eco2_database.tcl,database)
	cmp -s $(ECO2_STEPS)/database.def $(ECO2_STEPS)/eco2.def \
	  || { echo "the ECO's database differs from the spliced DEF $(ECO2_STEPS)/eco2.def"; exit 1; }
	cp $(FLOW_SDC) $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(FLOW_SDC) $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_RUN) do-6_final.sdc do-6_report > $(ECO2_STEPS)/finish.log 2>&1 || { tail -n 20 $(ECO2_STEPS)/finish.log; exit 1; }
	$(ECO2_RUN) do-gds >> $(ECO2_STEPS)/finish.log 2>&1 || { tail -n 20 $(ECO2_STEPS)/finish.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$(ECO2_FLOW)/final.gds
	CHECK_STAGE=final CHECK_ODB=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb CHECK_DEF=$(CURDIR)/$(ECO2_RESULTS)/6_final.def \
	CHECK_REPORT_DIR=$(CURDIR)/$(ECO2_REPORTS) \
	  $(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/flow/stage_checks.tcl RUN_LOG_NAME_STEM=final_checks
	CHECK_STAGE=final CHECK_ODB=$(CURDIR)/$(ECO2_RESULTS)/6_final.odb CHECK_REPORT_DIR=$(CURDIR)/$(ECO2_REPORTS) \
	  $(ECO2_RUN) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=final_targets
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FLOW)/final.odb
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FLOW)/final.v
	cp $(ECO2_RESULTS)/6_final.def $@

# Own checks of the ECO layout
# The spare check judges the used spares by their own rules and the rest as in release 1.6. The wiring check
# allows a difference only in the changed nets' connections and wiring.
ECO2_SPARE_DEF ?= $(ECO2_FLOW)/final.def
ECO2_SPARE_USED ?= $(ECO2_STEPS)/used_spares.txt

# Copies under build/eco2/checks, which the sign-off's faults change, are made when named and missing
build/eco2/checks/spares/%.txt: $(ECO2_STEPS)/used_spares.txt
	mkdir -p $(@D)
	cp $< $@

build/eco2/checks/wiring/%.def: $(ECO2_FLOW)/final.def
	mkdir -p $(@D)
	cp $< $@

eco2-spare-check: $(filter build/eco2/checks/%,$(ECO2_SPARE_USED))
	@for file in $(ECO2_SPARE_DEF) $(ECO2_SPARE_USED) $(SPARE_LEF); do \
	  test -f $$file || { echo "spare-check FAIL: $$file is missing"; exit 1; }; done
	@$(ECO2_PYTHON) scripts/check_spares.py --grid-points $(SPARE_GRID_POINTS) --placed-ceiling $(PLACED_CEILING) \
	  --used $(ECO2_SPARE_USED) $(ECO2_SPARE_DEF) $(SPARE_LEF)

ECO2_WIRING_FINAL ?= $(ECO2_FLOW)/final.def

eco2-wiring-check: $(filter build/eco2/checks/%,$(ECO2_WIRING_FINAL))
	@$(ECO2_PYTHON) scripts/compare_wiring.py $(ECO2_START_DEF) $(ECO2_WIRING_FINAL) $(ECO2_STEPS)/nets.txt \
	  --report $(ECO2_STEPS)/wiring.rpt

# Picture of the routed layout with the ECO's wires and spares marked
eco2-picture: $(ECO2_FLOW)/pictures/layout.png

$(ECO2_FLOW)/pictures/layout.png: $(ECO2_FLOW)/final.def scripts/eco_picture.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/eco_picture.py $(ECO2_FLOW)/final.def $(ECO2_STEPS)/nets.txt \
	  $(ECO2_STEPS)/used_spares.txt $(KIT_LEFS) --output $@
