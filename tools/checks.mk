# Own checks beside sign-off, each ending on a "NAME PASS" or "NAME FAIL" line

CHECKS_DIR := $(LEVEL_BUILD)/checks
CHECK_PYTHON ?= python3
PLANNED_INSTANCES ?= 30000

# Inputs, the final layout's by default
SCAN_NETLIST ?= $(FLOW_WORK)/final.v
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
TM2_GDS ?= $(FLOW_WORK)/final.gds
TARGET_DEF ?= $(firstword $(wildcard $(FLOW_WORK)/final.def) $(FLOW_WORK)/place.def)

# Kit models for the simulator
# They run without their specify blocks, as zero-delay logic.
SIM_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: checks scan-check xcheck tm2-check target-check

# Checks of the RTL and the netlist run with the 2.2:1 level, checks of a layout with each level
LAYOUT_CHECKS := scan-check tm2-check target-check clock-check lef-check spare-check spare-clock-check
ifeq ($(LEVEL),kasungu_ate)
LEVEL_CHECKS := xcheck bound-check select-check status-clear-check idle-check fold-cone-check fit-time mutant-proofs $(LAYOUT_CHECKS)
else
LEVEL_CHECKS := $(LAYOUT_CHECKS)
endif

checks:
	@failed=""; \
	for check in $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(SCAN_NETLIST) || failed="$$failed xcheck-final"; \
	if [ -n "$$failed" ]; then echo "checks FAIL ($(LEVEL)):$$failed"; exit 1; fi; \
	echo "checks PASS ($(LEVEL)): $(LEVEL_CHECKS) xcheck-final"

# A simulation that exits 0 after its PASS line, as a shell condition: $(call sim_passes,WORK_DIR,TOP,CHECK,FILES..)
define sim_passes
{ mkdir -p $(1); $(SIM) sim -nospecify --top $(2) $(4) > $(1)/sim.log 2>&1; status=$$?; cat $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(1)/sim.log \
  || { grep -q '^$(3) FAIL' $(1)/sim.log || echo "$(3) FAIL: the simulation ended with exit $$status and no verdict"; \
       false; }; }
endef

define need_file
@test -f $(1) || { echo "$(2) FAIL: $(1) is missing"; exit 1; }
endef

# Chain lengths of a netlist, printed and kept in WORK_DIR/trace.log, and plusargs in WORK_DIR/chains.f:
# $(call trace_chains,NETLIST,WORK_DIR)
define trace_chains
{ mkdir -p $(2); $(CHECK_PYTHON) tests/scan/trace_chains.py $(1) $(2)/chains.f > $(2)/trace.log; status=$$?; \
  cat $(2)/trace.log; [ $$status -eq 0 ]; }
endef

# Scan shift
# Stand-ins that are written from the placed database below are made first when named.
scan-check: $(filter $(CHECKS_DIR)/%,$(SCAN_NETLIST))
	$(call need_file,$(SCAN_NETLIST),scan-check)
	@$(call trace_chains,$(SCAN_NETLIST),$(CHECKS_DIR)/scan) \
	  || { echo "scan-check FAIL: the chains of $(SCAN_NETLIST) cannot be traced"; exit 1; }
	@$(call sim_passes,$(CHECKS_DIR)/scan,scan_shift_tb,scan-check,\
	  $(SIM_CELL_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv -f $(CHECKS_DIR)/scan/chains.f) || exit 1

$(CHECKS_DIR)/scan/place.v: $(FLOW_WORK)/place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@ $(PNR_EXE) -exit tests/scan/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# Unknown outputs after reset
xcheck:
	$(call need_file,$(XCHECK_NETLIST),xcheck)
	@$(call sim_passes,$(CHECKS_DIR)/xcheck/rtl,xcheck_tb,xcheck,\
	  $(SIM_CELL_MODELS) $(RTL) tests/xcheck/xcheck_tb.sv +label=RTL \
	  '+define+DUT_PARAMETERS=#(.SEGMENTS($(SEGMENTS)))') || exit 1
	@$(call sim_passes,$(CHECKS_DIR)/xcheck/netlist,xcheck_tb,xcheck,\
	  $(SIM_CELL_MODELS) $(XCHECK_NETLIST) tests/xcheck/xcheck_tb.sv +label=$(XCHECK_NETLIST)) || exit 1

# TopMetal2 spacing
tm2-check: $(filter $(CHECKS_DIR)/%,$(TM2_GDS))
	$(call need_file,$(TM2_GDS),tm2-check)
	@$(CHECK_PYTHON) scripts/check_tm2_spacing.py $(TM2_GDS) kasungu_ate

# place.odb is written with place.def and has no rule, so it dates the DEF without waking the layout flow.
$(CHECKS_DIR)/tm2/place.gds: $(FLOW_WORK)/place.odb
	@mkdir -p $(@D)
	strm2gds --lefdef-map $(PLATFORM_VIEWS)/sg13g2.map --lefdef-lefs $(subst $(space),$(comma),$(strip $(KIT_LEFS))) \
	  $(FLOW_WORK)/place.def $@ > $(@D)/strm2gds.log 2>&1 || { tail -n 20 $(@D)/strm2gds.log; exit 1; }

# Target check parts, which set failed=1 on a miss
# SEGMENTS in range and as the netlist was built: $(call segments_as_built,STAMP)
define segments_as_built
if [ $(SEGMENTS) -lt 8 ] || [ $(SEGMENTS) -gt 16 ]; then \
  echo "SEGMENTS $(SEGMENTS) is outside 8 to 16"; failed=1; fi; \
built=$$(sed -n 's/^SEGMENTS=//p' $(1) 2>/dev/null); \
if [ "$$built" != "$(SEGMENTS)" ]; then \
  echo "the netlist was built with SEGMENTS '$$built', not $(SEGMENTS)"; failed=1; \
else echo "SEGMENTS $(SEGMENTS), as the netlist was built"; fi
endef

# Placed standard cells of a DEF against the plan, and against a ceiling when one is given:
# $(call placed_instances,DEF[,MAX])
define placed_instances
if [ -f $(1) ]; then \
  counts=$$(awk '/^COMPONENTS /{total = $$2; inside = 1; next} /^END COMPONENTS/{exit} \
    inside && /^ *- / && $$3 !~ /^(sg13g2_(fill|decap)|RM_IHPSG13_)/ {cells++} END {print total + 0, cells + 0}' \
    $(1)); \
  set -- $$counts; \
  if [ "$$1" -gt 0 ]; then \
    awk -v total=$$1 -v cells=$$2 -v planned=$(PLANNED_INSTANCES) -v def=$(1) 'BEGIN { \
      printf "placed instances %d in %s (standard cells without fill; SRAMs left out), against %d planned (%+.1f%%)\n", \
        cells, def, planned, 100.0 * (cells - planned) / planned }'; \
    $(if $(2),if [ "$$2" -gt $(2) ]; then echo "placed instances $$2 are over the ceiling of $(2)"; failed=1; \
      else echo "placed instances $$2 within the ceiling of $(2)"; fi;) \
  else echo "no instance count in $(1)"; failed=1; fi; \
else echo "$(1) is missing"; failed=1; fi
endef

# Pixel-to-flag latency of the RTL: $(call latency_passes,WORK_DIR,RTL..)
define latency_passes
$(call sim_passes,$(1),latency_tb,latency,$(SIM_CELL_MODELS) $(2) tests/latency/latency_tb.sv -G SEGMENTS=$(SEGMENTS))
endef

# Targets that sign-off does not measure
target-check:
	@failed=0; \
	$(call segments_as_built,$(SYNTH_STAMP)); \
	netlist_sum=$$(sha256sum $(LAYOUT_NETLIST) 2>/dev/null | cut -d' ' -f1); \
	if ! grep -q "^$$netlist_sum  $(LAYOUT_NETLIST)$$" $(FLOW_WORK)/floorplan.sha256 2>/dev/null; then \
	  echo "the layout was not built from $(LAYOUT_NETLIST)"; failed=1; fi; \
	\
	$(call placed_instances,$(TARGET_DEF)); \
	\
	$(call latency_passes,$(CHECKS_DIR)/latency,$(RTL)) || failed=1; \
	\
	if [ $$failed -ne 0 ]; then echo "target-check FAIL: see the lines above"; exit 1; fi; \
	echo "target-check PASS: SEGMENTS, instance count read, pixel-to-flag latency"
