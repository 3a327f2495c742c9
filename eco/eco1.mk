# Release 1.3 ECO on the routed database of release 1.2

ECO1_DIR := build/eco1
ECO1_RTL_PATCH := eco/rtl.patch
ECO1_TB_PATCH := eco/tb.patch
ECO1_DESIGN_PATCH := eco/design.patch

# Files of a folder after a patch, those that it adds included: $(call patched_files,FOLDER,PATCH)
patched_files = $(sort $(patsubst $(1)/%,$(ECO1_DIR)/$(1)/%,$(wildcard $(1)/*.sv) \
  $(if $(wildcard $(2)),$(shell sed -n 's|^+++ b/\($(1)/[^/[:space:]]*\.sv\).*|\1|p' $(2)))))

ECO1_RTL := $(call patched_files,rtl,$(ECO1_RTL_PATCH))
ECO1_TB := $(call patched_files,tb,$(ECO1_TB_PATCH))

.PHONY: eco1-sources eco1-synth eco1-equivalence eco1-layout eco1-views eco1-checks eco1-scan-check eco1-xcheck \
  eco1-xcheck-final eco1-tm2-check eco1-fit-time eco1-views-check eco1-target-check eco1-placement-check \
  eco1-signoff

# Patched sources
eco1-sources: $(ECO1_RTL) $(ECO1_TB) $(ECO1_DIR)/design.json

$(ECO1_RTL_PATCH) $(ECO1_TB_PATCH) $(ECO1_DESIGN_PATCH):
	@echo "$@ is missing, so the ECO's sources cannot be made"; exit 1

# Patches a copy of FILES, kept under ECO1_DIR/patching/NAME with their paths, and fails on fuzz or on a file
# written outside PLACES: $(call patch_copy,NAME,FILES,PATCH,PLACES)
define patch_copy
rm -rf $(ECO1_DIR)/patching/$(1)
mkdir -p $(ECO1_DIR)/patching/$(1)
cp --parents $(2) $(ECO1_DIR)/patching/$(1)/
cd $(ECO1_DIR)/patching/$(1) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(3) \
  || { echo "$(3) does not apply cleanly; see $(ECO1_DIR)/patching/$(1)"; exit 1; }
@outside=$$(cd $(ECO1_DIR)/patching/$(1) && find . -type f ! -path './$(4)'); \
  test -z "$$outside" || { echo "$(3) writes outside $(4):" $$outside; exit 1; }
endef

$(ECO1_DIR)/rtl.sha256: $(wildcard rtl/*.sv) $(ECO1_RTL_PATCH) FORCE
	$(call write_stamp,)

$(ECO1_RTL) &: $(ECO1_DIR)/rtl.sha256
	$(call patch_copy,rtl,$(wildcard rtl/*.sv),$(ECO1_RTL_PATCH),rtl/*)
	rm -rf $(ECO1_DIR)/rtl
	mv $(ECO1_DIR)/patching/rtl/rtl $(ECO1_DIR)/rtl
	rm -rf $(ECO1_DIR)/patching/rtl
	@ls $(ECO1_RTL) > /dev/null

$(ECO1_DIR)/tb.sha256: $(wildcard tb/*.sv) $(ECO1_TB_PATCH) FORCE
	$(call write_stamp,)

$(ECO1_TB) &: $(ECO1_DIR)/tb.sha256
	$(call patch_copy,tb,$(wildcard tb/*.sv),$(ECO1_TB_PATCH),tb/*)
	rm -rf $(ECO1_DIR)/tb
	mv $(ECO1_DIR)/patching/tb/tb $(ECO1_DIR)/tb
	rm -rf $(ECO1_DIR)/patching/tb
	@ls $(ECO1_TB) > /dev/null

# Source paths point at the patched copies, and the specification, flow and constraints stay where they are
$(ECO1_DIR)/design.sha256: design.json $(ECO1_DESIGN_PATCH) FORCE
	$(call write_stamp,)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/design.sha256
	$(call patch_copy,design,design.json,$(ECO1_DESIGN_PATCH),design.json)
	sed -e 's|"rtl/|"$(ECO1_DIR)/rtl/|g' -e 's|"tb/|"$(ECO1_DIR)/tb/|g' $(ECO1_DIR)/patching/design/design.json > $@
	rm -rf $(ECO1_DIR)/patching/design

# Synthesis of the patched RTL
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/kasungu_ate.v
ECO1_SYNTH_STAMP := $(ECO1_SYNTH_DIR)/inputs.sha256

eco1-synth: $(ECO1_SYNTH_NETLIST) $(ECO1_SYNTH_DIR)/kasungu_ate.sdc

$(ECO1_SYNTH_STAMP): $(ECO1_RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_LIBS_SLOW) \
  $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_STAMP)
	$(call synthesize_into,$(ECO1_SYNTH_DIR),$(FLOW_SDC),$(ECO1_RTL))

$(ECO1_SYNTH_DIR)/kasungu_ate.sdc: $(ECO1_SYNTH_NETLIST)
	cp $(FLOW_SDC) $@

# Equivalence with the patched RTL, one work folder for each netlist
ECO1_NETLIST ?= $(ECO1_SYNTH_NETLIST)
ECO1_EQUIVALENCE_WORK := $(ECO1_DIR)/eqcheck/$(notdir $(basename $(ECO1_NETLIST)))

eco1-equivalence: $(ECO1_EQUIVALENCE_WORK)/passed

$(ECO1_EQUIVALENCE_WORK)/inputs.sha256: $(ECO1_NETLIST) $(ECO1_SYNTH_NETLIST) $(ECO1_RTL) $(EQUIVALENCE_SCRIPTS) \
  tools/tools.mk $(KIT_LIBS_SLOW) FORCE
	$(call write_stamp,'$(EQUIVALENCE_VERSION)' SEGMENTS=$(SEGMENTS))

$(ECO1_EQUIVALENCE_WORK)/passed: $(ECO1_EQUIVALENCE_WORK)/inputs.sha256
	$(call run_equivalence,$(ECO1_NETLIST),$(ECO1_EQUIVALENCE_WORK),$(ECO1_RTL),$(ECO1_SYNTH_DIR)/stages)

# Layout, from the ECO layout stage when present
ECO1_FLOW := $(ECO1_DIR)/flow

-include eco/layout.mk

ifeq ($(wildcard eco/layout.mk),)
eco1-layout $(ECO1_FLOW)/final.def:
	@echo "no ECO layout stage: eco/layout.mk is missing"; exit 1
endif

# Hand-off views
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_VIEWS_SETTINGS := VIEWS_FROM=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) VIEWS_WORK=$(ECO1_DIR)/views_work

eco1-views:
	@$(MAKE) --no-print-directory views $(ECO1_VIEWS_SETTINGS)

# Own checks, on the ECO's files and with their work under build/eco1/checks
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_FINAL_NETLIST ?= $(ECO1_FLOW)/final.v
ECO1_FINAL_GDS ?= $(ECO1_FLOW)/final.gds
ECO1_FINAL_DEF ?= $(ECO1_FLOW)/final.def
ECO1_START_DEF ?= build/flow/final.def
ECO1_MAX_INSTANCES ?= 33000
ECO1_CHAIN_SPREAD_PCT ?= 1
ECO1_CHECK := $(MAKE) --no-print-directory CHECKS_DIR=$(ECO1_CHECKS) RTL='$(ECO1_RTL)'

eco1-checks:
	@failed=""; \
	for check in eco1-scan-check eco1-xcheck eco1-xcheck-final eco1-tm2-check eco1-fit-time eco1-views-check \
	  eco1-target-check eco1-placement-check; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks FAIL:$$failed"; exit 1; fi; \
	echo "eco1-checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check, fit-time," \
	  "views-check, eco1-target-check and eco1-placement-check"

eco1-scan-check:
	@$(ECO1_CHECK) scan-check SCAN_NETLIST=$(ECO1_FINAL_NETLIST)

eco1-xcheck: $(ECO1_RTL)
	@$(ECO1_CHECK) xcheck XCHECK_NETLIST=$(ECO1_SYNTH_NETLIST)

eco1-xcheck-final: $(ECO1_RTL)
	@$(ECO1_CHECK) xcheck XCHECK_NETLIST=$(ECO1_FINAL_NETLIST)

eco1-tm2-check:
	@$(ECO1_CHECK) tm2-check TM2_GDS=$(ECO1_FINAL_GDS)

eco1-fit-time: $(ECO1_RTL)
	@$(ECO1_CHECK) fit-time

eco1-views-check:
	@$(MAKE) --no-print-directory views-check $(ECO1_VIEWS_SETTINGS)

# SEGMENTS, placed instances against the ECO's ceiling, latency, and the balance of the seven pix_clk chains
# (0 to 6) as the chain trace counts them
eco1-target-check: $(ECO1_RTL)
	@failed=0; \
	$(call segments_as_built,$(ECO1_SYNTH_STAMP)); \
	$(call placed_instances,$(ECO1_FINAL_DEF),$(ECO1_MAX_INSTANCES)); \
	$(call latency_passes,$(ECO1_CHECKS)/latency,$(ECO1_RTL)) || failed=1; \
	\
	$(call trace_chains,$(ECO1_FINAL_NETLIST),$(ECO1_CHECKS)/chains) > /dev/null 2>&1; \
	lengths=$$(sed -n 's/^chain lengths //p' $(ECO1_CHECKS)/chains/trace.log 2>/dev/null); \
	echo "$$lengths" | awk -v limit=$(ECO1_CHAIN_SPREAD_PCT) -v netlist=$(ECO1_FINAL_NETLIST) '{ \
	  if (NF < 7) { print "no lengths of pix_clk chains 0 to 6 in the chain trace of " netlist; exit 1 } \
	  low = high = $$1; \
	  for (chain = 1; chain <= 7; chain++) { \
	    if ($$chain < low) low = $$chain; \
	    if ($$chain > high) high = $$chain; \
	  } \
	  spread = low > 0 ? 100.0 * (high - low) / low : 100; \
	  printf "pix_clk chains 0 to 6 of %s: %d to %d flops, %.2f%% apart (at most %s%%)\n", \
	    netlist, low, high, spread, limit; \
	  exit !(low > 0 && spread <= limit) }' || failed=1; \
	\
	if [ $$failed -ne 0 ]; then echo "eco1-target-check FAIL: see the lines above"; exit 1; fi; \
	echo "eco1-target-check PASS: SEGMENTS, placed instances, pixel-to-flag latency, scan chain balance"

# No start cell moved: every component of the start DEF that the ECO keeps has its place and orientation.
# Fill cells are left out, because the ECO may take fill away to make room.
eco1-placement-check:
	@for def in $(ECO1_START_DEF) $(ECO1_FINAL_DEF); do \
	  test -f $$def || { echo "eco1-placement-check FAIL: $$def is missing"; exit 1; }; done
	@awk ' \
	  FNR == 1 { start = (FNR == NR) } \
	  /^COMPONENTS / { inside = 1; next } \
	  /^END COMPONENTS/ { inside = 0; next } \
	  !inside { next } \
	  { entry = entry " " $$0 } \
	  entry !~ /;[[:space:]]*$$/ { next } \
	  { \
	    count = split(entry, field); \
	    entry = ""; \
	    name = field[2]; \
	    place = "unplaced"; \
	    for (i = 4; i + 5 <= count; i++) \
	      if (field[i] ~ /^(PLACED|FIXED|COVER)$$/) { place = field[i + 2] " " field[i + 3] " " field[i + 5]; break } \
	    if (field[3] ~ /^sg13g2_fill/) next; \
	    if (start) { start_place[name] = place; starts++; next } \
	    ecos++; \
	    if (!(name in start_place)) { added++; next } \
	    kept[name] = 1; \
	    if (start_place[name] != place) { \
	      moved++; \
	      if (moved <= 10) print "moved: " name " from " start_place[name] " to " place; \
	    } \
	  } \
	  END { \
	    for (name in start_place) if (!(name in kept)) removed++; \
	    printf "%d start cells in %s, %d in %s (fill left out): %d added, %d removed, %d moved\n", \
	      starts, ARGV[1], ecos, ARGV[2], added, removed, moved; \
	    if (starts == 0 || ecos == 0) { print "eco1-placement-check FAIL: no components read"; exit 1 } \
	    if (moved > 0) { print "eco1-placement-check FAIL: " moved (moved == 1 ? " start cell" : " start cells") " moved"; exit 1 } \
	    print "eco1-placement-check PASS: no start cell moved" \
	  }' $(ECO1_START_DEF) $(ECO1_FINAL_DEF)

# Sign-off of the ECO
ECO1_SIGNOFF_OUT := build/signoff/kasungu_ate_eco1

eco1-signoff: eco1-sources $(ECO1_FLOW)/final.def eco1-synth
	@$(MAKE) --no-print-directory eco1-views; \
	views=$$?; \
	signoff run signoff/kasungu_ate_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(SIGNOFF_CORES); \
	verdict=$$?; \
	$(MAKE) --no-print-directory eco1-checks; \
	checks=$$?; \
	echo "ECO views exit $$views, sign-off command exit $$verdict, own checks exit $$checks"; \
	test $$views -eq 0 -a $$verdict -eq 0 -a $$checks -eq 0
