# Release 1.7 ECO, metal only, on the routed database of release 1.6

ECO2_DIR := build/eco2
ECO2_RTL_PATCH ?= eco/rtl.patch
ECO2_TB_PATCH ?= eco/tb.patch
# Only needed when the bench patch adds a file or a test run
ECO2_DESIGN_PATCH ?= $(wildcard eco/design.patch)

# Files of a folder after a patch, those that it adds included: $(call eco2_patched,FOLDER,PATCH)
eco2_patched = $(sort $(patsubst $(1)/%,$(ECO2_DIR)/$(1)/%,$(wildcard $(1)/*.sv) \
  $(if $(wildcard $(2)),$(shell sed -n 's|^+++ b/\($(1)/[^/[:space:]]*\.sv\).*|\1|p' $(2)))))

ECO2_RTL := $(call eco2_patched,rtl,$(ECO2_RTL_PATCH))
ECO2_TB := $(call eco2_patched,tb,$(ECO2_TB_PATCH))
ECO2_DESIGNS := $(ECO2_DIR)/design.json $(ECO2_DIR)/design_175.json
ECO2_SIGNOFF_OUT := build/signoff/kasungu_ate_eco2
ECO2_SIGNOFF_OUT_175 := build/signoff/kasungu_ate_eco2_175
FLOW_CLEAN += $(ECO2_DIR)

.PHONY: eco2-sources eco2-synth eco2-equivalence eco2-cone-check eco2-views eco2-checks eco2-signoff \
  eco2-scan-check eco2-xcheck eco2-xcheck-final eco2-tm2-check eco2-fit-time eco2-views-check eco2-target-check \
  eco2-clock-check eco2-spare-clock-check eco2-lef-check

# Patched sources
eco2-sources: $(ECO2_RTL) $(ECO2_TB) $(ECO2_DESIGNS)

$(filter eco/%,$(ECO2_RTL_PATCH) $(ECO2_TB_PATCH)):
	@echo "$@ is missing, so the ECO's sources cannot be made"; exit 1

# Patches a copy of FILES under ECO2_DIR/patching/NAME, and stops on fuzz or on a file named or written outside
# the paths that the pattern PLACES matches: $(call eco2_patch_copy,NAME,FILES,PATCH,PLACES)
define eco2_patch_copy
rm -rf $(ECO2_DIR)/patching/$(1)
mkdir -p $(ECO2_DIR)/patching/$(1)
cp --parents $(2) $(ECO2_DIR)/patching/$(1)/
@named=$$(sed -n 's/^\(---\|+++\) \([^[:space:]]*\).*/\2/p' $(3) | grep -v -x -E '/dev/null|[ab]/($(4))'); \
  test -z "$$named" || { echo "$(3) names files outside $(4):" $$named; exit 1; }
cd $(ECO2_DIR)/patching/$(1) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(abspath $(3)) \
  || { echo "$(3) does not apply with --fuzz=0; see $(ECO2_DIR)/patching/$(1)"; exit 1; }
@written=$$(cd $(ECO2_DIR)/patching/$(1) && find . -type f | sed 's|^[.]/||' | grep -v -x -E '$(4)'); \
  test -z "$$written" || { echo "$(3) writes outside $(4):" $$written; exit 1; }
endef

$(ECO2_DIR)/rtl.sha256: $(wildcard rtl/*.sv) $(ECO2_RTL_PATCH) FORCE
	$(call write_stamp,)

$(ECO2_RTL) &: $(ECO2_DIR)/rtl.sha256
	$(call eco2_patch_copy,rtl,$(wildcard rtl/*.sv),$(ECO2_RTL_PATCH),rtl/[^/]+)
	rm -rf $(ECO2_DIR)/rtl
	mv $(ECO2_DIR)/patching/rtl/rtl $(ECO2_DIR)/rtl
	rm -rf $(ECO2_DIR)/patching/rtl
	@ls $(ECO2_RTL) > /dev/null

$(ECO2_DIR)/tb.sha256: $(wildcard tb/*.sv) $(ECO2_TB_PATCH) FORCE
	$(call write_stamp,)

$(ECO2_TB) &: $(ECO2_DIR)/tb.sha256
	$(call eco2_patch_copy,tb,$(wildcard tb/*.sv),$(ECO2_TB_PATCH),tb/[^/]+)
	rm -rf $(ECO2_DIR)/tb
	mv $(ECO2_DIR)/patching/tb/tb $(ECO2_DIR)/tb
	rm -rf $(ECO2_DIR)/patching/tb
	@ls $(ECO2_TB) > /dev/null

# Both grades' design files, with the source paths on the patched copies; specification, flow and constraints
# stay where they are. A patched source that they do not name stops the rule.
$(ECO2_DIR)/design.sha256: design.json design_175.json $(ECO2_DESIGN_PATCH) eco/eco2.mk FORCE
	$(call write_stamp,$(ECO2_RTL) $(ECO2_TB))

$(ECO2_DESIGNS) &: $(ECO2_DIR)/design.sha256
	$(if $(ECO2_DESIGN_PATCH),\
	  $(call eco2_patch_copy,design,design.json design_175.json,$(ECO2_DESIGN_PATCH),design(_175)?[.]json),\
	  rm -rf $(ECO2_DIR)/patching/design && mkdir -p $(ECO2_DIR)/patching/design && \
	  cp design.json design_175.json $(ECO2_DIR)/patching/design/)
	for name in design design_175; do \
	  sed -e 's|"rtl/|"$(ECO2_DIR)/rtl/|g' -e 's|"tb/|"$(ECO2_DIR)/tb/|g' $(ECO2_DIR)/patching/design/$$name.json \
	    > $(ECO2_DIR)/$$name.json || exit 1; \
	done
	rm -rf $(ECO2_DIR)/patching/design
	@for source in $(ECO2_RTL) $(ECO2_TB); do \
	  for design in $(ECO2_DESIGNS); do \
	    grep -q "\"$$source\"" $$design || { echo "$$design does not name $$source"; rm -f $(ECO2_DESIGNS); exit 1; }; \
	  done; \
	done

# Synthesis of the patched RTL
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/kasungu_ate.v
ECO2_SYNTH_STAMP := $(ECO2_SYNTH_DIR)/inputs.sha256

eco2-synth: $(ECO2_SYNTH_NETLIST) $(ECO2_SYNTH_DIR)/kasungu_ate.sdc

$(ECO2_SYNTH_STAMP): $(ECO2_RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LIBS_SLOW) \
  $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_STAMP)
	$(call synthesize_into,$(ECO2_SYNTH_DIR),$(FLOW_SDC),$(ECO2_RTL))

$(ECO2_SYNTH_DIR)/kasungu_ate.sdc: $(ECO2_SYNTH_NETLIST)
	cp $(FLOW_SDC) $@

# Equivalence with the patched RTL, one work folder for each netlist
ECO2_NETLIST ?= $(ECO2_SYNTH_NETLIST)
ECO2_EQUIVALENCE_WORK := $(ECO2_DIR)/equivalence/$(notdir $(basename $(ECO2_NETLIST)))

eco2-equivalence: $(ECO2_EQUIVALENCE_WORK)/passed

$(ECO2_EQUIVALENCE_WORK)/inputs.sha256: $(ECO2_NETLIST) $(ECO2_SYNTH_NETLIST) $(ECO2_RTL) $(EQUIVALENCE_SCRIPTS) \
  tools/tools.mk $(KIT_LIBS_SLOW) FORCE
	$(call write_stamp,'$(EQUIVALENCE_VERSION)' SEGMENTS=$(SEGMENTS))

$(ECO2_EQUIVALENCE_WORK)/passed: $(ECO2_EQUIVALENCE_WORK)/inputs.sha256
	$(call run_equivalence,$(ECO2_NETLIST),$(ECO2_EQUIVALENCE_WORK),$(ECO2_RTL),$(ECO2_SYNTH_DIR)/stages)

# Cones that the patch changes, from release 1.6's synthesis to the patched RTL's
# The patch gives these registers new next-state logic and nothing else: the sticky pixel status (a read-back
# clears it), the identity's revision bits 0 and 1 (0x01 becomes 0x02), and the access error that a read-back
# index write now raises while a status read is in flight, with the three registers that take it.
ECO2_CHANGED_CONES := u_pixel_front_end.status[*] u_ring_slice.read_value[0] u_ring_slice.read_value[1] \
  u_ring_slice.packet_error u_ring_slice.ring_out_data[13] u_ring_slice.ring_status[3]
ECO2_CONE_FROM ?= $(SYNTH_NETLIST)
ECO2_CONE_TO ?= $(ECO2_SYNTH_NETLIST)

# A copy under build/eco2/checks, which a sign-off fault changes, is made when named and missing
build/eco2/checks/cone/%.v: $(ECO2_SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@
ECO2_CONE_WORK := $(ECO2_DIR)/cone/$(notdir $(basename $(ECO2_CONE_TO)))

$(ECO2_CONE_WORK)/inputs.sha256: $(ECO2_CONE_FROM) $(ECO2_CONE_TO) $(COMPARISON_SCRIPT) tools/tools.mk $(KIT_LIBS_SLOW) FORCE
	$(call write_stamp,'$(EQUIVALENCE_VERSION)')

$(ECO2_CONE_WORK)/points.txt: $(ECO2_CONE_WORK)/inputs.sha256
	$(call compare_netlists,$(ECO2_CONE_FROM),$(ECO2_CONE_TO),$(ECO2_CONE_WORK))

eco2-cone-check: $(ECO2_CONE_WORK)/points.txt
	@awk -v cones='$(ECO2_CHANGED_CONES)' ' \
	  BEGIN { count = split(cones, cone, " ") } \
	  NF < 2 { print "eco2-cone-check FAIL: unread line " FNR " in " FILENAME ": " $$0; broken = 1; exit 1 } \
	  { \
	    points++; \
	    inside = 0; \
	    for (i = 1; i <= count; i++) { \
	      star = index(cone[i], "*"); \
	      if (star == 0) { if ($$2 == cone[i]) inside = 1; continue } \
	      head = substr(cone[i], 1, star - 1); \
	      tail = substr(cone[i], star + 1); \
	      if (length($$2) >= length(head) + length(tail) && index($$2, head) == 1 \
	          && substr($$2, length($$2) - length(tail) + 1) == tail) inside = 1; \
	    } \
	    if (!inside) outside++; \
	    printf "%-9s %-40s %s\n", $$1, $$2, inside ? "changed cone" : "OUTSIDE the changed cones" \
	  } \
	  END { \
	    if (broken) exit 1; \
	    if (points == 0) { print "eco2-cone-check FAIL: every point is proved equal, so the patch changed nothing"; exit 1 } \
	    if (outside > 0) { printf "eco2-cone-check FAIL: %d of %d points not proved equal lie outside the changed cones\n", outside, points; exit 1 } \
	    printf "eco2-cone-check PASS: the %d points not proved equal all lie in the changed cones\n", points }' $<

# Layout, from the ECO layout steps when present
ECO2_FLOW := $(ECO2_DIR)/flow

-include eco/layout.mk

ifeq ($(wildcard eco/layout.mk),)
eco2-layout $(ECO2_FLOW)/final.def eco2-spare-check eco2-wiring-check:
	@echo "no ECO layout steps: eco/layout.mk is missing"; exit 1
endif

# Hand-off views
ECO2_VIEWS := $(ECO2_DIR)/views
ECO2_VIEWS_SETTINGS := VIEWS_FROM=$(ECO2_FLOW) VIEWS_DIR=$(ECO2_VIEWS) VIEWS_WORK=$(ECO2_DIR)/views_work

eco2-views:
	@$(MAKE) --no-print-directory views $(ECO2_VIEWS_SETTINGS)

# Own checks, on the ECO's files and with their work under build/eco2/checks
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_FINAL_NETLIST ?= $(ECO2_FLOW)/final.v
ECO2_FINAL_GDS ?= $(ECO2_FLOW)/final.gds
ECO2_FINAL_DEF ?= $(ECO2_FLOW)/final.def
ECO2_CHECK := $(MAKE) --no-print-directory CHECKS_DIR=$(ECO2_CHECKS) RTL='$(ECO2_RTL)'
ECO2_CHECK_LIST := eco2-scan-check eco2-xcheck eco2-xcheck-final eco2-tm2-check eco2-fit-time eco2-views-check \
  eco2-target-check eco2-clock-check eco2-spare-clock-check eco2-lef-check eco2-spare-check eco2-wiring-check

eco2-checks:
	@failed=""; \
	for check in $(ECO2_CHECK_LIST); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-checks FAIL:$$failed"; exit 1; fi; \
	echo "eco2-checks PASS: $(ECO2_CHECK_LIST)"

eco2-scan-check:
	@$(ECO2_CHECK) scan-check SCAN_NETLIST=$(ECO2_FINAL_NETLIST)

eco2-xcheck: $(ECO2_RTL)
	@$(ECO2_CHECK) xcheck XCHECK_NETLIST=$(ECO2_SYNTH_NETLIST)

eco2-xcheck-final: $(ECO2_RTL)
	@$(ECO2_CHECK) xcheck XCHECK_NETLIST=$(ECO2_FINAL_NETLIST)

eco2-tm2-check:
	@$(ECO2_CHECK) tm2-check TM2_GDS=$(ECO2_FINAL_GDS)

eco2-fit-time: $(ECO2_RTL)
	@$(ECO2_CHECK) fit-time

eco2-views-check:
	@$(MAKE) --no-print-directory views-check $(ECO2_VIEWS_SETTINGS)

eco2-spare-clock-check:
	@$(MAKE) --no-print-directory spare-clock-check SPARE_DEF=$(ECO2_FINAL_DEF)

# A metal-only change keeps every placed instance of release 1.6
ECO2_PLACED_INSTANCES := 32535

eco2-target-check: $(ECO2_RTL)
	@failed=0; \
	$(call segments_as_built,$(ECO2_SYNTH_STAMP)); \
	if [ -f $(ECO2_FINAL_DEF) ]; then \
	  placed=$$(awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{exit} \
	    inside && /^ *- / && $$3 !~ /^(sg13g2_(fill|decap)|RM_IHPSG13_)/ {cells++} END {print cells + 0}' $(ECO2_FINAL_DEF)); \
	  if [ "$$placed" -eq $(ECO2_PLACED_INSTANCES) ]; then \
	    echo "placed instances $$placed in $(ECO2_FINAL_DEF), as release 1.6"; \
	  else echo "placed instances $$placed in $(ECO2_FINAL_DEF), not release 1.6's $(ECO2_PLACED_INSTANCES)"; failed=1; fi; \
	else echo "$(ECO2_FINAL_DEF) is missing"; failed=1; fi; \
	$(call latency_passes,$(ECO2_CHECKS)/latency,$(ECO2_RTL)) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "eco2-target-check FAIL: see the lines above"; exit 1; fi; \
	echo "eco2-target-check PASS: SEGMENTS, placed instances, pixel-to-flag latency"

# Largest pix_clk register insertion of the ECO layout at the slow corner, on its own sign-off's extraction
ECO2_CLOCK_SPEF := $(ECO2_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO2_CLOCK_REPORT := $(ECO2_CHECKS)/clock/clock_final_slow.txt

$(ECO2_CLOCK_SPEF):
	@echo "eco2-clock-check FAIL: $@ is missing; the ECO sign-off's parasitics are needed"; exit 1

# The second WORK_HOME overrides the flow's, so the run's logs stay in the check's folder and out of build/flow.
$(ECO2_CLOCK_REPORT): $(ECO2_FLOW)/final.def $(ECO2_CLOCK_SPEF) flow/clock_report.tcl
	@mkdir -p $(@D)
	CLOCK_ODB=$(CURDIR)/$(ECO2_FLOW)/final.odb CLOCK_CORNER=slow CLOCK_SPEF=$(CURDIR)/$(ECO2_CLOCK_SPEF) CLOCK_REPORT=$(CURDIR)/$@ \
	  $(FLOW_RUN) WORK_HOME=$(CURDIR)/$(@D) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_final_slow > $(@D)/clock_final_slow.out 2>&1 \
	  || { tail -n 20 $(@D)/clock_final_slow.out; exit 1; }

eco2-clock-check:
	@$(MAKE) --no-print-directory clock-check CLOCK_CHECK_REPORT=$(ECO2_CLOCK_REPORT)

# The ECO's abstract LEF byte for byte against release 1.6's, ANTENNA statements included, because a metal-only
# change must leave the port nets' routes as they are
ECO2_LEF ?= $(ECO2_VIEWS)/kasungu_ate.lef
ECO2_START_LEF ?= build/views/kasungu_ate.lef

eco2-lef-check:
	@for lef in $(ECO2_LEF) $(ECO2_START_LEF); do \
	  test -f $$lef || { echo "eco2-lef-check FAIL: $$lef is missing"; exit 1; }; done
	@if cmp $(ECO2_START_LEF) $(ECO2_LEF); then \
	  echo "eco2-lef-check PASS: $(ECO2_LEF) equals $(ECO2_START_LEF) byte for byte"; \
	else diff $(ECO2_START_LEF) $(ECO2_LEF) | head -n 20; \
	  echo "eco2-lef-check FAIL: $(ECO2_LEF) differs from $(ECO2_START_LEF)"; exit 1; fi

# Sign-off of the ECO at both grades side by side, then its own checks
eco2-signoff: eco2-sources eco2-synth $(ECO2_FLOW)/final.def
	@$(MAKE) --no-print-directory eco2-views; \
	views=$$?; \
	mkdir -p build/signoff; \
	$(call signoff_in_background,signoff/kasungu_ate_eco2.toml,$(ECO2_SIGNOFF_OUT)) \
	grade_140=$$!; \
	$(call signoff_in_background,signoff/kasungu_ate_eco2_175.toml,$(ECO2_SIGNOFF_OUT_175)) \
	grade_175=$$!; \
	wait $$grade_140; \
	verdict=$$?; \
	wait $$grade_175; \
	verdict_175=$$?; \
	cat $(ECO2_SIGNOFF_OUT).log $(ECO2_SIGNOFF_OUT_175).log; \
	$(MAKE) --no-print-directory eco2-checks; \
	checks=$$?; \
	echo "ECO 2: views exit $$views, sign-off command exit $$verdict at 140 MHz and $$verdict_175 at 175 MHz," \
	  "own checks exit $$checks"; \
	test $$views -eq 0 -a $$verdict -eq 0 -a $$verdict_175 -eq 0 -a $$checks -eq 0
