# Own checks beside sign-off, each ending on a "NAME PASS" or "NAME FAIL" line

CHECKS_DIR := build/checks
CHECK_PYTHON ?= python3
PLANNED_INSTANCES ?= 30000

# Inputs, the final layout's by default
SCAN_NETLIST ?= build/flow/final.v
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
TM2_GDS ?= build/flow/final.gds
TARGET_DEF ?= $(firstword $(wildcard build/flow/final.def) build/flow/place.def)

# Kit models for the simulator
# They run without their specify blocks, as zero-delay logic.
SIM_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: checks scan-check xcheck tm2-check target-check

checks:
	@failed=""; \
	for check in scan-check xcheck tm2-check target-check fit-time mutant-proofs; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(SCAN_NETLIST) || failed="$$failed xcheck-final"; \
	if [ -n "$$failed" ]; then echo "checks FAIL:$$failed"; exit 1; fi; \
	echo "checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check, target-check, fit-time and mutant-proofs"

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

# Scan shift
# Stand-ins that are written from the placed database below are made first when named.
scan-check: $(filter $(CHECKS_DIR)/%,$(SCAN_NETLIST))
	$(call need_file,$(SCAN_NETLIST),scan-check)
	@mkdir -p $(CHECKS_DIR)/scan
	@$(CHECK_PYTHON) tests/scan/trace_chains.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan/chains.f \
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

# Targets that sign-off does not measure
target-check:
	@failed=0; \
	if [ $(SEGMENTS) -lt 8 ] || [ $(SEGMENTS) -gt 16 ]; then \
	  echo "SEGMENTS $(SEGMENTS) is outside 8 to 16"; failed=1; fi; \
	built=$$(sed -n 's/^SEGMENTS=//p' $(SYNTH_STAMP) 2>/dev/null); \
	if [ "$$built" != "$(SEGMENTS)" ]; then \
	  echo "the netlist was built with SEGMENTS '$$built', not $(SEGMENTS)"; failed=1; \
	else echo "SEGMENTS $(SEGMENTS), as the netlist was built"; fi; \
	netlist_sum=$$(sha256sum $(SYNTH_NETLIST) 2>/dev/null | cut -d' ' -f1); \
	if ! grep -q "^$$netlist_sum  $(SYNTH_NETLIST)$$" $(FLOW_WORK)/floorplan.sha256 2>/dev/null; then \
	  echo "the layout was not built from $(SYNTH_NETLIST)"; failed=1; fi; \
	\
	if [ -f $(TARGET_DEF) ]; then \
	  counts=$$(awk '/^COMPONENTS /{total = $$2; inside = 1; next} /^END COMPONENTS/{exit} \
	    inside && /^ *- / && $$3 !~ /^(sg13g2_(fill|decap)|RM_IHPSG13_)/ {cells++} END {print total + 0, cells + 0}' \
	    $(TARGET_DEF)); \
	  set -- $$counts; \
	  if [ "$$1" -gt 0 ]; then \
	    awk -v total=$$1 -v cells=$$2 -v planned=$(PLANNED_INSTANCES) -v def=$(TARGET_DEF) 'BEGIN { \
	      printf "placed instances %d in %s (standard cells without fill; SRAMs left out), against %d planned (%+.1f%%)\n", \
	        cells, def, planned, 100.0 * (cells - planned) / planned }'; \
	  else echo "no instance count in $(TARGET_DEF)"; failed=1; fi; \
	else echo "$(TARGET_DEF) is missing"; failed=1; fi; \
	\
	$(call sim_passes,$(CHECKS_DIR)/latency,latency_tb,latency,\
	  $(SIM_CELL_MODELS) $(RTL) tests/latency/latency_tb.sv -G SEGMENTS=$(SEGMENTS)) || failed=1; \
	\
	if [ $$failed -ne 0 ]; then echo "target-check FAIL: see the lines above"; exit 1; fi; \
	echo "target-check PASS: SEGMENTS, instance count read, pixel-to-flag latency"
