# Worst-case fit time at 8, 12 and 16 segments, ending on a "fit-time PASS" or "fit-time FAIL" line

FIT_TIME_LIMIT ?= 9000
FIT_TIME_PLUSARGS ?=
FIT_TIME_DIR := $(CHECKS_DIR)/fit_time

.PHONY: fit-time

# The budget binds at every allowed SEGMENTS, and the time grows linearly with it, so 8 and 16 bound the range
fit-time:
	@failed=""; \
	for segments in 8 12 16; do \
	  $(call sim_passes,$(FIT_TIME_DIR)/segments_$$segments,fit_time_tb,fit-time,\
	    --threads $(THREADS) $(SIM_CELL_MODELS) $(RTL) tests/fit_time/fit_time_tb.sv \
	    -G SEGMENTS=$$segments +limit=$(FIT_TIME_LIMIT) $(FIT_TIME_PLUSARGS)) || failed="$$failed $$segments"; \
	done; \
	grep -h '^FIGURE' $(FIT_TIME_DIR)/segments_*/sim.log | sort -t= -k2 -n; \
	if [ -n "$$failed" ]; then echo "fit-time FAIL: the runs at SEGMENTS$$failed"; exit 1; fi; \
	echo "fit-time PASS: at most $(FIT_TIME_LIMIT) cycles at 8, 12 and 16 segments"
