# Tool settings for the Makefile and the layout flow's flow/flow.mk
#
# Variables that flow/flow.mk may use:
#   SYNTH_NETLIST   netlist from synthesis (build/synth/kasungu_ate.v)
#   SYNTH_SDC       constraints that go with it (build/synth/kasungu_ate.sdc)
#   SYNTH_STAMP     content stamp of the synthesis inputs; depend on it to follow them
#   PNR_EXE         place and route program, for OPENROAD_EXE
#   SIM             simulator
#   EQCHECK         equivalence checker; prove a netlist with `make equivalence NETLIST=...`
#   THREADS         threads of every tool run (4)
#   KIT_LIBS_SLOW, KIT_LIBS_TYP, KIT_LIBS_FAST   Liberty of the cells and both SRAMs at each corner
#   KIT_LEFS        technology, cell and SRAM LEF
#   SRAM_MACROS     the SRAM cell names
#
# Variables that flow/flow.mk may set for the Makefile:
#   FLOW_TARGETS    layout targets that `make all` and `make layout` build
#   FLOW_CLEAN      folders that `make clean` removes

SYNTH := gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM := poppy
EQCHECK := eqcheck
THREADS ?= 4

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells from the flow platform, the views that sign-off reads; SRAMs from the kit
PLATFORM_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LIBS_SLOW := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LIBS_TYP := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
KIT_LIBS_FAST := $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
KIT_LEFS := $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef $(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kasungu_ate.v
SYNTH_SDC := $(SYNTH_DIR)/kasungu_ate.sdc
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256
SYNTH_SCRIPT := tools/synth.tcl
TIMING_SCRIPT := tools/timing.tcl
EQUIVALENCE_DIR := build/eqcheck
EQUIVALENCE_BUDGET_S ?= 3600
EQUIVALENCE_SCRIPTS := tools/eqcheck/prove.sh tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py

# Versions and settings that a stage's content stamp covers besides its files
SYNTH_VERSION = $(shell $(SYNTH) --version)
EQUIVALENCE_VERSION = $(shell $(EQCHECK) --version)

# Synthesis: $(call run_synthesis,SDC,RTL..)
run_synthesis = $(call synthesize_into,$(SYNTH_DIR),$(1),$(2))

# Synthesis into another folder: $(call synthesize_into,OUT_DIR,SDC,RTL..)
define synthesize_into
rm -rf $(1)/stages $(1)/kasungu_ate.v
$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(SEGMENTS) $(THREADS) $(3) \
    > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-6]\])' $(1)/synth.log || true
endef

# First timing estimate of the netlist on placed wires at the slow corner: $(call run_timing,NETLIST,SDC,OUT_DIR)
define run_timing
TIMING_NETLIST=$(1) TIMING_SDC=$(2) TIMING_OUT=$(3) KIT_LIBS="$(KIT_LIBS_SLOW)" KIT_LEFS="$(KIT_LEFS)" \
    $(PNR_EXE) -threads $(THREADS) -exit $(TIMING_SCRIPT) > $(3)/timing.log 2>&1 || { tail -n 20 $(3)/timing.log; exit 1; }
endef

# Equivalence of a netlist with the RTL, guided by the stages of SYNTH_DIR or of another synthesis:
# $(call run_equivalence,NETLIST,WORK_DIR,RTL..[,STAGES_DIR])
define run_equivalence
tools/eqcheck/prove.sh $(1) $(2) $(or $(4),$(SYNTH_DIR)/stages) $(SEGMENTS) $(THREADS) $(EQUIVALENCE_BUDGET_S) $(KIT_LIBS_SLOW) -- $(3)
endef

# Two netlists compared register by register, with the points not proved equal in WORK_DIR/points.txt:
# $(call compare_netlists,GOLDEN,CANDIDATE,WORK_DIR)
COMPARISON_SCRIPT := tools/eqcheck/compare.sh
compare_netlists = $(COMPARISON_SCRIPT) $(1) $(2) $(3) $(THREADS) $(EQUIVALENCE_BUDGET_S) $(KIT_LIBS_SLOW)

# Synthesis of one of the idle check's two tops, whose units are ports: $(call synthesize_idle_top,RTL_FILE,NETLIST)
IDLE_SYNTH_SCRIPT := tools/idle_synth.tcl
synthesize_idle_top = $(SYNTH) $(IDLE_SYNTH_SCRIPT) $(2) $(THREADS) $(1) $(KIT_LIBS_SLOW) > $(2).log 2>&1

# Registers that only the keep policy holds
include tools/register_report.mk
include tools/unit_cells.mk
