# Registers that only the keep policy holds: `make register-report`

# This file is read before the Makefile's first target, so the default goal is restored below
register_report_goal := $(.DEFAULT_GOAL)

REGISTER_REPORT_DIR := build/register_report
REGISTER_REPORT_SCRIPT := tools/register_report.tcl
CHECK_PYTHON ?= python3

.PHONY: register-report

register-report: $(SYNTH_NETLIST) $(REGISTER_REPORT_DIR)/kasungu_ate.v
	@$(CHECK_PYTHON) tools/register_report.py $(SYNTH_DIR)/registers.tsv $(REGISTER_REPORT_DIR)/registers.tsv \
	  > $(REGISTER_REPORT_DIR)/report.txt
	@cat $(REGISTER_REPORT_DIR)/report.txt
	@grep -E '^Note: \[FLOW-050\]' $(REGISTER_REPORT_DIR)/synth.log || true

# Default policy build, same inputs as synthesis
$(REGISTER_REPORT_DIR)/inputs.sha256: $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) $(REGISTER_REPORT_SCRIPT) \
    tools/tools.mk tools/register_report.mk $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(REGISTER_REPORT_DIR)/kasungu_ate.v: $(REGISTER_REPORT_DIR)/inputs.sha256
	rm -rf $(REGISTER_REPORT_DIR)/stages $@
	$(SYNTH) --run-record $(REGISTER_REPORT_DIR)/run.json $(REGISTER_REPORT_SCRIPT) $(REGISTER_REPORT_DIR) $(FLOW_SDC) \
	    $(SEGMENTS) $(THREADS) $(RTL) > $(REGISTER_REPORT_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(REGISTER_REPORT_DIR)/synth.log; exit 1; }

FLOW_CLEAN += $(REGISTER_REPORT_DIR)

.DEFAULT_GOAL := $(register_report_goal)
