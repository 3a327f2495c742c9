# Kasungu-ATE: synthesis, equivalence and the layout flow
#
#   make synth                    netlist and reports in build/synth
#   make timing                   first timing estimate of that netlist at the slow corner
#   make equivalence [NETLIST=file] proves a netlist (default: synthesis') equal to the RTL
#   make layout                   the layout flow of flow/flow.mk
#   make pin-plan                 the level's pin plan, written from its outline description
#   make floorplan-check [FLOORPLAN_CHECK_STAGE=place] floorplan and scan targets of a stage's database alone
#   make checks                   the own checks below, beside sign-off
#   make scan-check [SCAN_NETLIST=file] shifts a pattern through every scan chain of the final netlist
#   make xcheck                   no unknown control output after reset, on the RTL and the synthesis netlist
#   make tm2-check [TM2_GDS=file] TopMetal2 wide-line spacing of the final GDS
#   make target-check             SEGMENTS, placed instance count and pixel-to-flag latency
#   make fit-time                 worst-case fit time at 8, 12 and 16 segments
#   make clock-check              largest pix_clk register insertion of the final layout at the slow corner
#   make lef-check [LEF=file]     the abstract LEF against release 1.4's, ANTENNA statements aside
#   make bound-check              each grade's functional crossing and reset bounds against its pix_clk period,
#                                 and the held-copy bound on every ring register that the pixel side captures
#   make select-check [SELECT_NETLIST=file] the data checks of the 16 SRAM test-port selects at both grades
#   make status-clear-check [CLEAR_NETLIST=file] the pixel status depends on one ring_clk register, the decode flop
#   make idle-check               with no self-test run started, outputs and SRAM pins as release 1.8's, test selects 0
#   make idle-check-bad           the idle check's proofs, each on a bad change that must fail
#   make spare-check [SPARE_DEF=file] the spare cell groups of the final layout
#   make spare-clock-check        an ungated pix_clk trunk net with a free pin near every spare group
#   make power-table [POWER_FROM=dir] power at the workload by unit and class, from a sign-off output folder
#   make views [VIEWS_FROM=dir]   GDS, abstract LEF, netlist, SPEF, Liberty and SDC of the final layout in build/views
#   make signoff                  both outlines to GDS with their views, the full sign-off of the 2.2:1 layout at both
#                                 grades and of the 1.5:1 derivative, and the own checks of each
#   make clean
#
#   make backgrounds              the 2.2:1 layout: the ECO of eco/backgrounds.mk on its base's routed database
#   make base-equivalence [BASE_NETLIST=file] proves a netlist of that base equal to release 1.9's RTL
#
# The layout targets and their checks take LEVEL=NAME, the outline described in flow/levels/NAME.mk: kasungu_ate
# (the default, built in build/) or kasungu_ate_ar15 (built in build/ar15/). The derivative lays out the netlist of
# build/synth. The 2.2:1 layout is release 1.9's, rebuilt from its RTL in build/base, with the ECO laid in.
#
# Each stage keeps a stamp of its inputs' content beside its results and is redone when that changes.
# Tools and their options are in tools/ (tools/README.rst).

SEGMENTS ?= 8
SIGNOFF_OUT := build/signoff/kasungu_ate
SIGNOFF_OUT_175 := build/signoff/kasungu_ate_175
RTL := $(sort $(wildcard rtl/*.sv))
# One netlist for both levels, synthesized at the 175 MHz grade
SYNTH_CONSTRAINTS := constraints/kasungu_ate.sdc
# Layout flow constraints at the same grade, unless the level's outline description names those of its own grade
FLOW_SDC := $(SYNTH_CONSTRAINTS)

# Outline of the layout
LEVEL ?= kasungu_ate
LEVEL_FILE := flow/levels/$(LEVEL).mk
ifeq ($(wildcard $(LEVEL_FILE)),)
$(error no outline description $(LEVEL_FILE) for LEVEL=$(LEVEL))
endif
include $(LEVEL_FILE)

# make signoff builds and signs off both levels itself, from the default one
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(LEVEL),kasungu_ate)
$(error make signoff takes no LEVEL: it builds both outlines)
endif
endif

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
	$(call run_synthesis,$(SYNTH_CONSTRAINTS),$(RTL))

$(SYNTH_SDC): $(SYNTH_NETLIST)
	cp $(SYNTH_CONSTRAINTS) $@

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

# The flow settings give the hooks the 175 MHz constraints, so the level's own reach them on the flow's command line
FLOW_RUN += FLOW_SDC_FILE=$(CURDIR)/$(FLOW_SDC)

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
include tools/fold.mk
include tools/fit_time.mk

# Formal checks that stand in for the mutant analysis where it does not finish
include tests/formal/formal.mk

# Clock insertion of the final layout
# The largest pix_clk register insertion at the slow corner, without derates, on sign-off's extracted parasitics,
# is held to the specification's 1.5 ns.
CLOCK_INSERTION_LIMIT_NS := 1.5
CLOCK_CHECK_PARASITICS := build/signoff/$(LEVEL)/parasitics
CLOCK_CHECK_SPEF := $(CLOCK_CHECK_PARASITICS)/slow_1p08V_125C.spef
CLOCK_CHECK_REPORT ?= $(FLOW_REPORTS)/clock_final_slow.txt

.PHONY: clock-check lef-check
$(FLOW_REPORTS)/clock_final_slow.txt: $(FLOW_WORK)/final.odb $(CLOCK_CHECK_SPEF) flow/clock_report.tcl
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final CLOCK_SPEF_DIR=$(CLOCK_CHECK_PARASITICS)

$(CLOCK_CHECK_SPEF):
	@echo "clock-check FAIL: $@ is missing; sign-off's parasitics of the final layout are needed"; exit 1

clock-check: $(CLOCK_CHECK_REPORT)
	@test -f $< || { echo "clock-check FAIL: $< is missing"; exit 1; }
	@awk -v limit=$(CLOCK_INSERTION_LIMIT_NS) ' \
	  $$1 == "insertion" && $$2 == "slow" && $$3 == "pix_clk" && $$4 == "registers" { found = 1; largest = $$8 + 0 } \
	  END { \
	    if (!found) { print "clock-check FAIL: no slow pix_clk register insertion in $<"; exit 1 } \
	    if (largest > limit) { printf "clock-check FAIL: largest pix_clk register insertion %.3f ns over %.3f ns\n", largest, limit; exit 1 } \
	    printf "clock-check PASS: largest pix_clk register insertion %.3f ns, at most %.3f ns\n", largest, limit }' $<

# The abstract LEF against release 1.4's: outline, pins, layers and obstructions must stay. The port pins' ANTENNA
# statements are left out of the comparison, since they follow the routes from each pin to the first cells inside.
LEF ?= $(VIEWS_DIR)/kasungu_ate.lef
LEF_DIGESTS ?= $(ABSTRACT_DIGESTS)

lef-check:
	@test -f $(LEF) || { echo "lef-check FAIL: $(LEF) is missing"; exit 1; }
	@test -f $(LEF_DIGESTS) || { echo "lef-check FAIL: $(LEF_DIGESTS) is missing"; exit 1; }
	@frozen=$$(awk '$$1 == "without-antenna" {print $$2}' $(LEF_DIGESTS)); \
	  test -n "$$frozen" || { echo "lef-check FAIL: $(LEF_DIGESTS) lacks the digest"; exit 1; }; \
	  built=$$(grep -v ANTENNA $(LEF) | sha256sum | cut -d' ' -f1); \
	  if [ "$$built" = "$$frozen" ]; then \
	    echo "lef-check PASS: $(LEF) equals the frozen abstract but for its ANTENNA statements"; \
	  else echo "lef-check FAIL: $(LEF) differs from the frozen abstract beyond its ANTENNA statements"; exit 1; fi

# Crossing and reset bounds of each grade's functional constraints against its pix_clk period
BOUND_SDCS ?= constraints/func.sdc constraints/func_175.sdc

.PHONY: bound-check
bound-check:
	@test -f $(SYNTH_NETLIST) || { echo "bound-check FAIL: $(SYNTH_NETLIST) is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/bounds
	@failed=0; \
	for sdc in $(BOUND_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  BOUND_LIBS="$(KIT_LIBS_SLOW)" BOUND_NETLIST=$(SYNTH_NETLIST) BOUND_SDC=$$sdc BOUND_OUT=$(CHECKS_DIR)/bounds/$$name.sdc \
	    sta -no_init -no_splash -exit scripts/check_bounds.tcl > $(CHECKS_DIR)/bounds/$$name.log 2>&1; \
	  status=$$?; \
	  grep '^bound-check' $(CHECKS_DIR)/bounds/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^bound-check PASS' $(CHECKS_DIR)/bounds/$$name.log; then \
	    grep -q '^bound-check FAIL' $(CHECKS_DIR)/bounds/$$name.log || \
	      echo "bound-check FAIL: $$sdc: the timer ended with exit $$status and no verdict"; \
	    failed=1; fi; \
	done; \
	test $$failed -eq 0

# SRAM test-port selects: each grade's functional constraints hold all 16 with a data check at their macro's clock
# pin, and the netlist meets them
SELECT_NETLIST ?= $(SYNTH_NETLIST)
SELECT_SDCS ?= constraints/func.sdc constraints/func_175.sdc

.PHONY: select-check
select-check:
	@test -f $(SELECT_NETLIST) || { echo "select-check FAIL: $(SELECT_NETLIST) is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/select
	@failed=0; \
	for sdc in $(SELECT_SDCS); do \
	  name=$$(basename $$sdc .sdc); \
	  SELECT_LIBS="$(KIT_LIBS_SLOW)" SELECT_NETLIST=$(SELECT_NETLIST) SELECT_SDC=$$sdc \
	    SELECT_OUT=$(CHECKS_DIR)/select/$$name.sdc \
	    sta -no_init -no_splash -exit scripts/check_select.tcl > $(CHECKS_DIR)/select/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E '^  |^select-check' $(CHECKS_DIR)/select/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^select-check PASS' $(CHECKS_DIR)/select/$$name.log; then \
	    grep -q '^select-check FAIL' $(CHECKS_DIR)/select/$$name.log || \
	      echo "select-check FAIL: $$sdc: the timer ended with exit $$status and no verdict"; \
	    failed=1; fi; \
	done; \
	test $$failed -eq 0

# The pixel status registers may depend on one ring_clk register, the read-back index decoded as the status item.
# A compare of the held index there could see 0x66 while a ring reset clears its bits.
CLEAR_NETLIST ?= $(SYNTH_NETLIST)
CLEAR_LOG := $(CHECKS_DIR)/status_clear/check.log

.PHONY: status-clear-check
status-clear-check:
	@test -f $(CLEAR_NETLIST) || { echo "status-clear-check FAIL: $(CLEAR_NETLIST) is missing"; exit 1; }
	@mkdir -p $(dir $(CLEAR_LOG))
	@CLEAR_LIBS="$(KIT_LIBS_SLOW)" CLEAR_NETLIST=$(CLEAR_NETLIST) CLEAR_SDC=constraints/func.sdc \
	  sta -no_init -no_splash -exit scripts/check_status_clear.tcl > $(CLEAR_LOG) 2>&1; \
	status=$$?; \
	cat $(CLEAR_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^status-clear-check PASS' $(CLEAR_LOG); then \
	  grep -q '^status-clear-check FAIL' $(CLEAR_LOG) || \
	    echo "status-clear-check FAIL: the timer ended with exit $$status and no verdict"; \
	  exit 1; fi

# Spare cell groups of the final layout: members, ties, open outputs, reach, area and the placed instance count.
# The grid points, the ceiling and the die are the level's.
SPARE_DEF ?= $(FLOW_WORK)/final.def
SPARE_LEF ?= $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef

.PHONY: spare-check spare-clock-check
# A part of the spare check and its verdict name: $(call spare_part,PART,NAME)
define spare_part
@test -f $(SPARE_DEF) || { echo "$(2) FAIL: $(SPARE_DEF) is missing"; exit 1; }
@test -f $(SPARE_LEF) || { echo "$(2) FAIL: $(SPARE_LEF) is missing"; exit 1; }
@output=$$(python3 scripts/check_spares.py --part $(1) --grid-points $(SPARE_GRID_POINTS) \
    --placed-ceiling $(PLACED_CEILING) --die-um $(FROZEN_DIE_UM) $(SPARE_DEF) $(SPARE_LEF) 2>&1); \
  status=$$?; \
  printf '%s\n' "$$output" | grep -v '^$(2) '; \
  verdict=$$(printf '%s\n' "$$output" | grep '^$(2) ' | tail -n 1); \
  case "$$status $$verdict" in \
    "0 $(2) PASS"*) echo "$$verdict";; \
    *"$(2) FAIL"*) echo "$$verdict"; exit 1;; \
    *) echo "$(2) FAIL: the script ended with exit $$status and no verdict"; exit 1;; \
  esac
endef

# A copy of the final DEF under the checks folder is made when named and missing, for a fault to plant a change in.
# It has no prerequisite, so that a copy of the project whose flow stamps are missing does not rebuild the layout
# and copy it over the planted change.
$(CHECKS_DIR)/spares/final.def:
	@test -f $(FLOW_WORK)/final.def || { echo "spare-check FAIL: $(FLOW_WORK)/final.def is missing"; exit 1; }
	mkdir -p $(@D)
	cp $(FLOW_WORK)/final.def $@

spare-check: $(filter $(CHECKS_DIR)/%,$(SPARE_DEF))
	$(call spare_part,cells,spare-check)

# An ungated pix_clk trunk net with a free pin within 150 um of every group, for a spare flop's clock
spare-clock-check:
	$(call spare_part,clock,spare-clock-check)

# Power at the workload by unit and class, clock gates and clock tree, from a sign-off output folder
POWER_FROM ?= build/signoff/kasungu_ate

.PHONY: power-table
power-table:
	python3 scripts/power_table.py --power $(POWER_FROM)/power --activity $(POWER_FROM)/activity/activity.tcl \
	  --def $(POWER_FROM)/layout/final.def --report $(POWER_FROM)/report.json --out $(POWER_FROM)/power_table.rst

# Hand-off views
-include tools/views.mk

# Sign-off: both outlines' flows to GDS and their views, the sign-off command on the 2.2:1 layout at both grades and
# on the 1.5:1 derivative side by side, then the own checks of each level. Every result is kept, and any one failing
# fails the target. Each run takes several GB of memory.
SIGNOFF_CORES ?= 3
SIGNOFF_OUT_AR15 := build/signoff/kasungu_ate_ar15

# A sign-off run in the background, its log beside its folder: $(call signoff_in_background,CONFIG,OUT)
signoff_in_background = signoff run $(1) --out $(2) -j $(SIGNOFF_CORES) > $(2).log 2>&1 &

.PHONY: signoff
signoff: $(FINISH_TARGETS) views
	@$(MAKE) --no-print-directory LEVEL=kasungu_ate_ar15 finish final-pictures views; \
	derivative=$$?; \
	mkdir -p build/signoff; \
	$(call signoff_in_background,signoff/kasungu_ate.toml,$(SIGNOFF_OUT)) \
	grade_140=$$!; \
	$(call signoff_in_background,signoff/kasungu_ate_175.toml,$(SIGNOFF_OUT_175)) \
	grade_175=$$!; \
	$(call signoff_in_background,signoff/kasungu_ate_ar15.toml,$(SIGNOFF_OUT_AR15)) \
	ar15=$$!; \
	wait $$grade_140; \
	verdict=$$?; \
	wait $$grade_175; \
	verdict_175=$$?; \
	wait $$ar15; \
	verdict_ar15=$$?; \
	cat $(SIGNOFF_OUT).log $(SIGNOFF_OUT_175).log $(SIGNOFF_OUT_AR15).log; \
	$(MAKE) --no-print-directory checks; \
	checks=$$?; \
	$(MAKE) --no-print-directory LEVEL=kasungu_ate_ar15 checks; \
	checks_ar15=$$?; \
	echo "2.2:1 layout: sign-off command exit $$verdict at 140 MHz and $$verdict_175 at 175 MHz, own checks exit $$checks"; \
	echo "1.5:1 derivative: layout and views exit $$derivative, sign-off command exit $$verdict_ar15," \
	  "own checks exit $$checks_ar15"; \
	test $$verdict -eq 0 -a $$verdict_175 -eq 0 -a $$checks -eq 0 -a $$derivative -eq 0 \
	  -a $$verdict_ar15 -eq 0 -a $$checks_ar15 -eq 0
