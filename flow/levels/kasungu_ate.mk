# kasungu_ate: the 2.2:1 outline, graded at 140 and 175 MHz from one layout

# Build folder of the layout, views and own checks
LEVEL_BUILD = build
# Pin plan that flow/pin_plan.py writes from this file
PIN_PLAN_CSV = flow/pin_plan.csv
# Status line of the pin plan
PIN_PLAN_NOTE = frozen from release 1.1
# Digests of the frozen abstract
ABSTRACT_DIGESTS = flow/abstract_lef.sha256

# Core height over width for the derivation in flow/floorplan.tcl (2.2:1)
CORE_ASPECT_RATIO = 0.4545
# Core fixed at RTL freeze (commit 2312e7c), um
FROZEN_CORE_UM = 2220.96 1013.04
# Die of that core and the margin, um
FROZEN_DIE_UM = 2241.12 1035.72
# Margin between core and die, um
CORE_MARGIN = 10

# Column between the core's west edge and the stacks, um
STACK_WEST_COLUMN = 80
# Channel between the two rows of a stack, um
STACK_CHANNEL = 140
# Halo on an SRAM's channel side, um
HALO_CHANNEL = 10
# Halo on its other sides, um
HALO_OUTER = 20

# Flag group centres, level with the threshold lanes (runs 006 and 009), um
FLAG_LANE0_Y = 285.0
FLAG_LANE1_Y = 210.0
# West end of the ring group, over the ring slice, um
RING_GROUP_X = 1267.20
# pix_clk over the mean of its sinks (1,449 um in run 010)
PIX_CLK_X = 1440.00

# Speed grades of the hand-off timing models, MHz
VIEWS_GRADES = 140 175

# Release 1.9's flow settings, from which the routed base of this layout is rebuilt (eco/backgrounds.mk): hold
# repaired by the routed repair alone (no hold round), no buf_2 leaves, and the SRAM test selects' data checks
# timed for hold in the flow as well as for setup
HOLD_ROUND = 0
SMALL_LEAF_PINS = 0
SELECT_HOLD_IN_FLOW = 1
# Self-test backgrounds taken at the capture, laid into the routed base as an ECO
LAYOUT_ECO = backgrounds

# Placement regions of the threshold lanes and the ring slice (flow/unit_regions.tcl), 1 on and 0 off
UNIT_REGIONS = 1

# Self-test controller's region along the stacks, from their west end (0) to their east end (1). At the west end,
# by the front end's branches, the workload's clock network read 6.831 mW at 140 MHz, against 7.017 mW halfway
# along and a target of 7.0 mW.
MEMORY_TEST_REGION_AT = 0.0

# Self-test port and compare units in their stack's channel (flow/unit_regions.tcl), 1 on and 0 off
MEMORY_TEST_PORT_REGIONS = 0

# Metal4 straps: pitch and offset from the core's west edge, um
PDN_METAL4_PITCH = 50.0
PDN_METAL4_OFFSET = 24.0
# Metal5 straps: pitch, um (the offset follows from the core's north edge)
PDN_METAL5_PITCH = 52.92
# TopMetal1 straps: pitch and offset from the core's west edge, um
PDN_TOPMETAL1_PITCH = 100.0
PDN_TOPMETAL1_OFFSET = 20.0

# Floorplan check: core width over height
ASPECT_WINDOW = 2.0 2.6
# Floorplan check: utilization, %
UTILIZATION_WINDOW = 45 60
# Floorplan check: the stacks' east edge at most this share of the core's
BANK_EDGE_FRACTION = 0.6

# Spare grid points by the specification's rule (section Spare cells, Grid)
SPARE_GRID_POINTS = 59
# Placed instances without the spares and their tap feeders: 32,076 and the self-test's estimate of 1,242
PLACED_CEILING = 33318
