# kasungu_ate_ar15: the same block on a 1.5:1 outline, graded at 140 MHz

# Build folder of the layout, views and own checks
LEVEL_BUILD = build/ar15
# Pin plan that flow/pin_plan.py writes from this file
PIN_PLAN_CSV = flow/pin_plan_ar15.csv
# Status line of the pin plan
PIN_PLAN_NOTE = flag groups, pix_clk and ring group provisional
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

# Provisional flag group centres: the 2.2:1 ones scaled by the core height, um
FLAG_LANE0_Y = 326.87
FLAG_LANE1_Y = 240.39
# Provisional west end of the ring group: the 2.2:1 one scaled by the east region's width, um
RING_GROUP_X = 1260.48
# Provisional pix_clk: the 2.2:1 one scaled by the east region's width, um
PIX_CLK_X = 1349.28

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
# Placed instances without the spares and their tap feeders
PLACED_CEILING = 32076
