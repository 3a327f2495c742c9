# Kasungu-ATE: synthesis, equivalence and the layout flow
#
#   make synth                    netlist and reports in build/synth
#   make timing                   first timing estimate of that netlist at the slow corner
#   make equivalence [NETLIST=file] proves a netlist (default: synthesis') equal to the RTL
#   make layout                   the layout flow of flow/flow.mk
#   make checks                   the own checks below, beside sign-off
#   make scan-check [SCAN_NETLIST=file] shifts a pattern through every scan chain of the final netlist
#   make xcheck                   no unknown control output after reset, on the RTL and the synthesis netlist
#   make tm2-check [TM2_GDS=file] TopMetal2 wide-line spacing of the final GDS
#   make target-check             SEGMENTS, placed instance count and pixel-to-flag latency
#   make fit-time                 worst-case fit time at 8, 12 and 16 segments
#   make views [VIEWS_FROM=dir]   GDS, abstract LEF, netlist, SPEF, Liberty and SDC of the final layout in build/views
#   make signoff                  the flow to GDS and the views, the full sign-off and the own checks
#   make clean
#
# Each stage keeps a stamp of its inputs' content beside its results and is redone when that changes.
# Tools and their options are in tools/ (tools/README.rst).

SEGMENTS ?= 8
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/kasungu_ate.sdc

include tools/tools.mk

.PHONY: all synth timing equivalence layout clean FORCE
.DELETE_ON_ERROR:

all: synth

# Content stamps: the file is rewritten only when the sums or settings change, so its date moves only then
define write_stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_STAMP): $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_synthesis,$(FLOW_SDC),$(RTL))

$(SYNTH_SDC): $(SYNTH_NETLIST)
	cp $(FLOW_SDC) $@

# First timing estimate
TIMING_DIR := $(SYNTH_DIR)/timing

timing: $(TIMING_DIR)/buffered.wns.rpt

$(TIMING_DIR)/inputs.sha256: $(SYNTH_NETLIST) $(SYNTH_SDC) $(TIMING_SCRIPT) $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call write_stamp,)

$(TIMING_DIR)/buffered.wns.rpt: $(TIMING_DIR)/inputs.sha256
	$(call run_timing,$(SYNTH_NETLIST),$(SYNTH_SDC),$(TIMING_DIR))
	cat $(TIMING_DIR)/placed.wns.rpt $@

# Equivalence with the RTL, one work folder for each netlist
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_WORK := $(EQUIVALENCE_DIR)/$(notdir $(basename $(NETLIST)))

equivalence: $(EQUIVALENCE_WORK)/passed

$(EQUIVALENCE_WORK)/inputs.sha256: $(NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIVALENCE_SCRIPTS) tools/tools.mk $(KIT_LIBS_SLOW) FORCE
	$(call write_stamp,'$(EQUIVALENCE_VERSION)' SEGMENTS=$(SEGMENTS))

$(EQUIVALENCE_WORK)/passed: $(EQUIVALENCE_WORK)/inputs.sha256
	$(call run_equivalence,$(NETLIST),$(EQUIVALENCE_WORK),$(RTL))

# Layout flow, when present
-include flow/flow.mk

ifeq ($(wildcard flow/flow.mk),)
layout:
	@echo "no layout flow: flow/flow.mk is missing"; exit 1
else
layout: $(FLOW_TARGETS)
endif

all: $(FLOW_TARGETS)

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_DIR) $(FLOW_CLEAN)

# Own checks
-include tools/checks.mk
include tools/fit_time.mk

# Formal checks that stand in for the mutant analysis where it does not finish
include tests/formal/formal.mk

# Hand-off views
-include tools/views.mk

# Sign-off: the whole flow to GDS and the views, the sign-off command, then the own checks. Both results are
# kept, and either one failing fails the target.
SIGNOFF_OUT := build/signoff/kasungu_ate
SIGNOFF_CORES ?= 14

.PHONY: signoff
signoff: $(FINISH_TARGETS) views
	@signoff run signoff/kasungu_ate.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES); \
	verdict=$$?; \
	$(MAKE) --no-print-directory checks; \
	checks=$$?; \
	echo "sign-off command exit $$verdict, own checks exit $$checks"; \
	test $$verdict -eq 0 -a $$checks -eq 0
