# Cells and area per unit from a synthesis that keeps the modules: `make unit-cells`

# This file may be read before the Makefile's first target, so the default goal is restored below
unit_cells_goal := $(.DEFAULT_GOAL)

UNIT_CELLS_DIR ?= build/unit_cells
UNIT_CELLS_SCRIPT := tools/unit_cells.tcl
# Netlists that the table compares; point them elsewhere to count another run
UNIT_CELLS_NETLIST ?= $(UNIT_CELLS_DIR)/kasungu_ate.v
UNIT_CELLS_FLAT ?= $(SYNTH_NETLIST)
CHECK_PYTHON ?= python3

.PHONY: unit-cells

unit-cells: $(UNIT_CELLS_DIR)/unit_cells.rst

# Same inputs and settings as synthesis
$(UNIT_CELLS_DIR)/inputs.sha256: $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) $(UNIT_CELLS_SCRIPT) \
    tools/tools.mk tools/unit_cells.mk $(KIT_LIBS_SLOW) $(KIT_LEFS) FORCE
	$(call write_stamp,'$(SYNTH_VERSION)' SEGMENTS=$(SEGMENTS))

$(UNIT_CELLS_DIR)/kasungu_ate.v: $(UNIT_CELLS_DIR)/inputs.sha256
	rm -rf $(UNIT_CELLS_DIR)/stages $@
	$(SYNTH) --run-record $(UNIT_CELLS_DIR)/run.json $(UNIT_CELLS_SCRIPT) $(UNIT_CELLS_DIR) $(FLOW_SDC) \
	    $(SEGMENTS) $(THREADS) $(RTL) > $(UNIT_CELLS_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(UNIT_CELLS_DIR)/synth.log; echo "FAIL: synthesis, see $(UNIT_CELLS_DIR)/synth.log"; exit 1; }

$(UNIT_CELLS_DIR)/unit_cells.rst: $(UNIT_CELLS_NETLIST) $(UNIT_CELLS_FLAT) scripts/unit_cells.py
	$(CHECK_PYTHON) scripts/unit_cells.py --hierarchical $(UNIT_CELLS_NETLIST) --flat $(UNIT_CELLS_FLAT) \
	  --output $@ $(KIT_LIBS_SLOW)

.DEFAULT_GOAL := $(unit_cells_goal)
