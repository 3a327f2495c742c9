# kasungu_ate_ar15: the same block on a 1.5:1 outline, graded at 140 MHz

# Build folder of the layout, views and own checks
LEVEL_BUILD = build/ar15
# Pin plan that flow/pin_plan.py writes from this file
PIN_PLAN_CSV = flow/pin_plan_ar15.csv
# Status line of the pin plan
PIN_PLAN_NOTE = frozen from the derivative's placement without regions
# Digests of the frozen abstract, once there is one
ABSTRACT_DIGESTS = flow/abstract_lef_ar15.sha256

# Core height over width for the derivation in flow/floorplan.tcl (1.5:1)
CORE_ASPECT_RATIO = 0.6667
# Core from 53% of the synthesis netlist's cells and the SRAMs, frozen, um
FROZEN_CORE_UM = 1747.20 1168.02
# Die of that core and the margin, um
FROZEN_DIE_UM = 1767.36 1190.70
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

# Flag group centres, level with the threshold lanes' registers in the derivative's placement without regions
# (mean y 266.6 and 135.2 um, the flag registers held at the earlier pins left out), um
FLAG_LANE0_Y = 266.6
FLAG_LANE1_Y = 135.2
# West end of the ring group: the north window's west end, as on the main, with the ring slice's region under it.
# In that placement the ring registers settled at x = 1,672 um, and a ring group there would put the pixel group,
# which follows it on the north edge, 566 um east of the pix_clk sinks. The ring paths have 16 ns budgets, while
# the pix_clk root's place sets the clock tree's insertion and skew, um
RING_GROUP_X = 1267.20
# pix_clk. Its sinks' mean in that placement (1,155.7 um) lies west of the north window, which starts at the stacks'
# keep-out (1,253.23 um), so pix_clk takes the first place east of the ring group that keeps a free position on
# either side of pix_rst_n, um
PIX_CLK_X = 1357.44

# Layout flow constraints of its own grade, 140 MHz
FLOW_SDC = constraints/flow_140.sdc

# Setup aims of the repairs after the tree and on global and detailed routes, ns. They stand 0.10 and 0.15 ns over
# the target of +0.90 ns at 140 MHz. Repaired at 5.714 ns to the 2.2:1 layout's aims, this layout gained about
# 1,600 buffers after global route and ended 468 instances over its ceiling.
SETUP_SLACK_MARGIN = 1.00
ECO_SETUP_MARGIN = 1.05

# Speed grades of the hand-off timing models, MHz
VIEWS_GRADES = 140

# Global placement density. The east region, 504 um wide, takes the fit engine, the coefficient store, both
# threshold lanes and the ring slice, about 395,000 um2 of cells. At the main's 0.60 a third of the fit engine
# spread through the centre band and the west column, and global route stopped with 6,937 tracks of overflow in
# the channels, over lane 1's stack and in the west column. At 0.70 the wire fell 9% and the overflow to 5 tracks.
PLACE_DENSITY = 0.70

# Hold repaired on sign-off's extraction of the routes by the hold round, which the routed repair leaves hold to
# (run record 041)
HOLD_ROUND = 1
# Leaves of this many clock pins or fewer take sg13g2_buf_2 after the tree (flow/post_cts.tcl)
SMALL_LEAF_PINS = 4
# The SRAM test selects' data checks timed for setup alone in the flow, their hold left to sign-off's functional
# mode (constraints/kasungu_ate.sdc)
SELECT_HOLD_IN_FLOW = 0

# Placement regions of the threshold lanes and the ring slice (flow/unit_regions.tcl), 1 on and 0 off
UNIT_REGIONS = 1

# Self-test controller's region along the stacks, from their west end (0) to their east end (1). Halfway along,
# the derivative read +1.175 ns at 140 MHz at the flow's estimate and 6.945 mW of clock network; at the west end
# it read +0.872 ns at sign-off, under its +0.90 ns target, and a clock skew of 0.205 ns.
MEMORY_TEST_REGION_AT = 0.5

# Self-test port and compare units in their stack's channel (flow/unit_regions.tcl), 1 on and 0 off. With the
# units in the band the derivative's read registers beside bank 1's gap came 0.26 ns late on the routed clock and
# the clock skew read 0.375 ns; in the channels it read 0.248 ns
MEMORY_TEST_PORT_REGIONS = 1

# Metal4 straps: pitch and offset from the core's west edge, um
PDN_METAL4_PITCH = 50.0
PDN_METAL4_OFFSET = 24.0
# Metal5 straps: pitch, um (the offset follows from the core's north edge)
PDN_METAL5_PITCH = 52.92
# TopMetal1 straps: pitch and offset from the core's west edge, um
PDN_TOPMETAL1_PITCH = 100.0
PDN_TOPMETAL1_OFFSET = 20.0

# Floorplan check: core width over height
ASPECT_WINDOW = 1.45 1.55
# Floorplan check: utilization, %
UTILIZATION_WINDOW = 45 60
# Floorplan check: the stacks' east edge at most this share of the core's
BANK_EDGE_FRACTION = 0.72

# Spare grid points by the specification's rule (section Spare cells, Grid)
SPARE_GRID_POINTS = 55
# Placed instances without the spares and their tap feeders: 32,076 and the self-test's estimate of 1,242
PLACED_CEILING = 33318
