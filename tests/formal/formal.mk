# Formal proofs of the control mutants that the sign-off analysis leaves open
# Each line: folder, mutated module, time limit in seconds

FORMAL_CHECKS := \
  accumulator_valid_reset:fit_accumulator:300 \
  engine_pass_match:fit_engine:600 \
  lane_read_enable:accumulate_lane:300 \
  engine_fit_read:fit_engine:1200 \
  accumulator_valid_any_reset:fit_accumulator:300 \
  engine_merge_count:fit_engine:300 \
  write_enable_reset:bank_mux:300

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
