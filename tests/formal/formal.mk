# Formal proofs of the control mutants that the sign-off analysis leaves open
# Each line: folder, mutated module, time limit in seconds

FORMAL_CHECKS := \
  accumulator_valid_reset:fit_accumulator:300 \
  engine_pass_match:fit_engine:600 \
  lane_read_enable:accumulate_lane:300 \
  engine_fit_read:fit_engine:1200 \
  accumulator_valid_any_reset:fit_accumulator:300 \
  engine_merge_count:fit_engine:300 \
  write_enable_reset:bank_mux:300 \
  memory_test_toggle_reset:memory_test:300 \
  memory_test_gate_reset:clock_gate:300

# Proofs that a module as it stands keeps the function of its released copy in tests/cases
# Each line: folder, module, time limit in seconds
RELEASE_CHECKS := \
  ring_slice_refusal:ring_slice:300

.PHONY: mutant-proofs mutant-proofs-bad refusal-proof refusal-proof-bad

# $(call run_formal_checks,VARIANT,RELEASE_VARIANT)
define run_formal_checks
@failed=""; \
for check in $(addsuffix :$(1),$(FORMAL_CHECKS)) $(addsuffix :$(2),$(RELEASE_CHECKS)); do \
  set -- $$(echo $$check | tr : ' '); \
  bash tests/formal/prove.sh $$1 $$2 $$3 $$4 || failed="$$failed $$1"; \
done; \
if [ -n "$$failed" ]; then echo "$@ FAIL:$$failed"; exit 1; fi; \
echo "$@ PASS"
endef

mutant-proofs:
	$(call run_formal_checks,mutant,rtl)

# Each check on a mutation that changes an output, so that it must fail
mutant-proofs-bad:
	$(call run_formal_checks,bad,bad)

# The ring slice without release 1.7's redundant compare of rb_index_held, against release 1.7's
REFUSAL_PROOF := $(subst :, ,$(filter ring_slice_refusal:%,$(RELEASE_CHECKS)))

refusal-proof:
	@bash tests/formal/prove.sh $(REFUSAL_PROOF) rtl

refusal-proof-bad:
	@bash tests/formal/prove.sh $(REFUSAL_PROOF) bad

# Idle check: with no self-test run ever started, the block behaves as release 1.8's
# Each link is proved from a reset with every other input free, and the links join as follows.
# 1. idle_test_ring: while the host reads no identity, accesses no memory_test and has no write of 0x6A or 0x6B
#    taken into rb_index, the ring slice's outputs are release 1.8's, its memory test toggle stays 0 and the
#    held index never names a test item. idle_test_request: whatever the host does, the toggle changes only
#    after a served write of 0x09 with bit 8 set, or returns to 0 in a reset.
# 2. idle_test_units: in the RTL's top with every other unit cut free and that toggle held at 0, the self-test
#    hold, select requests, operations and items, and every enable and mismatch stay 0, and every test select
#    from the first falling edge of its port unit's clock, since the selects have no reset of their own.
# 3. idle_test_readback: while the held index names no test item, the read-back responder's outputs are
#    release 1.8's, whatever the memory test items hold.
# 4. idle_test_top: the two tops, each unit but the front end and the SRAM wrappers turned into ports that both
#    share, are compared register by register with the self-test outputs of step 2 held. Only the macros'
#    unused test pins may differ, never A_BIST_EN or B_BIST_EN. A unit is shared only if its file is release
#    1.8's.
# Each line: folder, module, time limit in seconds, and in-rtl where the proof reads the RTL's own hierarchy
IDLE_CHECKS := \
  idle_test_ring:ring_slice:120 \
  idle_test_request:ring_slice:120 \
  idle_test_units:memory_test:120:in-rtl \
  idle_test_readback:readback_responder:120
IDLE_TOP_LIMIT := 300
IDLE_TOP_WORK := $(or $(FORMAL_WORK),build/formal)/idle_test_top

.PHONY: idle-check idle-check-bad

# The top comparison of step 4: $(call run_idle_top,VARIANT)
define run_idle_top
work=$(IDLE_TOP_WORK)-$(1); \
label="idle_test_top ($(1))"; \
start=$$(date +%s); \
python3 tests/formal/idle_test_top/prepare.py . $$work $(1) $(KIT_LIBS_SLOW) \
&& { timeout --kill-after=10 $(IDLE_TOP_LIMIT) $(call synthesize_idle_top,$$work/released.sv,$$work/released.v) \
     || { echo "$$label FAIL: synthesis of release 1.8's top failed or ran out of time (see $$work/released.v.log)"; \
          false; }; } \
&& { timeout --kill-after=10 $(IDLE_TOP_LIMIT) $(call synthesize_idle_top,$$work/current.sv,$$work/current.v) \
     || { echo "$$label FAIL: synthesis of the RTL's top failed or ran out of time (see $$work/current.v.log)"; \
          false; }; } \
&& { timeout --kill-after=10 $(IDLE_TOP_LIMIT) $(call compare_netlists,$$work/released.v,$$work/current.v,$$work/compare) \
       > $$work/compare.log 2>&1 \
     || { tail -n 3 $$work/compare.log; \
          echo "$$label FAIL: the comparison gave no full answer or ran out of time (see $$work/compare.log)"; \
          false; }; } \
&& python3 tests/formal/idle_test_top/check_points.py $$work $(1) $$(($$(date +%s) - start))
endef

# $(call run_idle_check,VARIANT)
define run_idle_check
@failed=""; \
for check in $(IDLE_CHECKS); do \
  set -- $$(echo $$check | tr : ' '); \
  bash tests/formal/prove.sh $$1 $$2 $$3 $(1) $${4:-} || failed="$$failed $$1"; \
done; \
( $(call run_idle_top,$(1)) ) || failed="$$failed idle_test_top"; \
if [ -n "$$failed" ]; then echo "$@ FAIL:$$failed"; exit 1; fi; \
echo "$@ PASS"
endef

idle-check:
	$(call run_idle_check,rtl)

# Each link with a bad change that must give a counterexample or a difference
idle-check-bad:
	$(call run_idle_check,bad)
