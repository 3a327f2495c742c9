# Kasungu-ATE layout settings for OpenROAD-flow-scripts

FLOW_ROOT := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)..)

# Outline description of the level, every setting of it exported to the hooks
LEVEL ?= kasungu_ate
LEVEL_FILE := $(FLOW_ROOT)levels/$(LEVEL).mk
ifeq ($(wildcard $(LEVEL_FILE)),)
$(error no outline description $(LEVEL_FILE) for LEVEL=$(LEVEL))
endif
include $(LEVEL_FILE)
export $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *=.*/\1/p' $(LEVEL_FILE))

export DESIGN_NAME = kasungu_ate
export DESIGN_NICKNAME = kasungu_ate
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/kasungu_ate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/kasungu_ate.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(TYP_LIB_FILES)

# Floorplan
# The flow sizes a first core from these and the level's aspect; flow/floorplan.tcl then redraws the outline
# around the SRAM stacks and keeps the level's frozen core.
export CORE_UTILIZATION = 53
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_ROOT)floorplan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)post_floorplan.tcl
export PDN_TCL = $(FLOW_ROOT)pdn.tcl
# The halos are drawn by flow/floorplan.tcl, so the macro placer must add no soft blockages of its own.
export MACRO_PLACE_HALO = 0 0
export CHANNEL_DENSITY = 50
export CENTRE_BAND_DENSITY = 30
# Constant SRAM pins share a tie cell up to the kit's fanout limit, within a short stretch of the pin edge
export SRAM_TIE_FANOUT = 8
export SRAM_TIE_SPAN = 20
# Pins are placed and fixed from this plan; the flow's own pin placement after global placement is skipped.
export PIN_PLAN = $(PROJECT_ROOT)/$(PIN_PLAN_CSV)
# The netlist's buffers are kept. Without them repair after placement started from bare high-fanout nets
# and ended at -2.60 ns instead of -0.77 ns after detailed placement.
export REMOVE_ABC_BUFFERS = 0

# Scan
export SCAN_CHAINS = 7
export SCAN_BALANCE_PCT = 5
export SCAN_ENABLE_FANOUT = 8

# Placement
# A level may set its own density in its outline description
PLACE_DENSITY ?= 0.60
export PLACE_DENSITY
# Timing-driven placement would strip the netlist's buffers (remove_buffers) before placing.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Port registers are held beside their pins after the power grid. Held in the floorplan, flag registers in rows
# that cross the lane 1 stack kept a row under an SRAM halo whole, which the SRAM grid refused (PDN-0008).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)pre_resize.tcl
# Spare groups reach every cell within 150 um; the grid is laid 5 um inside that for the group's legalization
export SPARE_REACH = 150
export SPARE_REACH_MARGIN = 5
export SPARE_TIE_FANOUT = 8
export SPARE_RESET_TAP = sg13g2_buf_2

# Clock tree
# Gates are copied per cluster of their registers and placed at the clusters before the tree is built. A cluster
# spans at most 400 um, within a trunk cell's reach, and holds at most 512 registers, three levels of eight.
export PRE_CTS_TCL = $(FLOW_ROOT)clock_gates.tcl
export CLOCK_GATE_REACH = 400
export CLOCK_GATE_REGISTERS = 512
# Eight sinks a leaf, the kit's fanout limit. A leaf drives about 8 x 2.7 fF of clock pins and 15 fF of wire,
# which a buf_4 (3.5 fF input) takes at about 90 ps of slew at the slow corner. Inverters are left out: an inv_8
# leaf loads its parent with 21 fF, against 3.5 for the buf_4.
export CTS_CLUSTER_SIZE = 8
export CTS_LEAF_BUF = sg13g2_buf_4
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
# A buf_16 drives 600 um of Metal4 and the next buf_16 (about 140 fF) in 0.17 ns with an edge of 76 ps at the slow
# corner; at 250 um the trunk held chains of up to nine repeaters.
export CTS_BUF_DISTANCE = 600
# Without a bound the tree builder spends skew on setup, and the port budgets count from the mean arrival.
export CTS_MAX_SKEW = 0.12
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins ahead of the registers' mean latency, for the read path and the SRAMs' input hold. At 5.714 ns the
# read from A_DOUT into rd_data_q (5.58 ns of access with its derate, 0.31 ns of setup and 0.21 ns of uncertainty)
# needs about 0.4 ns of it, and the tree's stages make the advance come out up to 0.2 ns short of the aim.
export SRAM_CLOCK_ADVANCE = 0.7
# Port registers clocked later than this after the registers' mean get their leaf moved up the tree
export PORT_CLOCK_LATE = 0.15
export POST_CTS_TCL = $(FLOW_ROOT)post_cts.tcl

# Timing repair
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)layer_rc.tcl
export HOLD_SLACK_MARGIN = 0.1
# The repair's timing is made to foretell sign-off's (tools/flow_hooks.mk), so setup repair keeps only a little
# slack in hand. At 5.714 ns the aims of 0.6 and 0.95 ns that served 7.142 ns bought about 2,000 more buffers than
# 0.15 and 0.2 ns, past the instance ceiling, and left the same paths no faster at sign-off (run record 022).
# A level graded otherwise sets its own aims in its outline description.
SETUP_SLACK_MARGIN ?= 0.15
export SETUP_SLACK_MARGIN
# A weak gate that drives an SRAM input and its antenna diode ended 28% over the SRAM's slew limit after
# detailed routing, so design repair keeps a fifth of every slew limit in hand.
export SLEW_MARGIN = 20
# The SRAM read outputs drive rd_data_q and an antenna diode each, and came out up to 9% over their 64 fF limit.
export CAP_MARGIN = 20
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)sram_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)post_grt.tcl

# Repair on the extracted routes
# The extraction rules give nominal wires and sign-off reads the slow corner 12% heavier, so limits are repaired
# with that much in hand. Setup is repaired to 0.2 ns, as after the tree.
export ECO_ROUNDS = 3
ECO_SETUP_MARGIN ?= 0.2
export ECO_SETUP_MARGIN
# Hold is repaired to 0.1 ns on the routes: at 0.05 the repair left an SRAM data input at +0.082 ns by its own
# estimate, which sign-off read as +0.054 ns.
export ECO_HOLD_MARGIN = 0.1
export ECO_LIMIT_MARGIN = 12

# Hold round on sign-off's extraction, for a level whose outline description sets HOLD_ROUND = 1: the goal of
# +0.10 ns at the fast corner with 10 ps in hand for the new buffers' nets, which it times on estimates
export HOLD_ECO_MARGIN = 0.11

# Finishing
# Decap cells break rule M1.b once filled around, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
