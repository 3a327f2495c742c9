include = "signoff/kasungu_ate_ar15.limits.toml"
design = "design.json"

# The power analysis of a self-test run names its bench test with -D (README, section Building)
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

[files]
synth = "build/synth/kasungu_ate.v"
def = "build/ar15/flow/final.def"
gds = "build/ar15/flow/final.gds"

# Functional mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/sram_macros.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_macros.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Scan ports: the specification gives no budget, so chains 0 to 6 take the pixel
# side's and chain 7 the ring's
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.9]

# Test controls in shift mode, where a change of either is timed: the pixel side's budget at pix_clk flops
# (the ring side's 16 ns at ring_clk flops is in the constraints)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_mode"
modes = ["shift"]
input_ns = [0.0, 3.2]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "pixel*"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "flag*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Every port is driven by a 4x buffer and drives 10 fF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Faults of the own checks
# The floorplan and spare checks on the 2.2:1 level's bounds: its aspect window and bank-edge share, and its die
# and grid points
[[fault]]
name = "floorplan_on_the_main_bounds"
build = "sed -i -e 's/^ASPECT_WINDOW = .*/ASPECT_WINDOW = 2.0 2.6/' -e 's/^BANK_EDGE_FRACTION = .*/BANK_EDGE_FRACTION = 0.6/' flow/levels/kasungu_ate_ar15.mk"
command = "make LEVEL=kasungu_ate_ar15 floorplan-check"
needs = ["build/ar15/flow/floorplan.odb"]
says = "floorplan-check FAIL"

[[fault]]
name = "spares_on_the_main_grid"
build = "sed -i -e 's/^FROZEN_DIE_UM = .*/FROZEN_DIE_UM = 2241.12 1035.72/' -e 's/^SPARE_GRID_POINTS = .*/SPARE_GRID_POINTS = 59/' flow/levels/kasungu_ate_ar15.mk"
command = "make LEVEL=kasungu_ate_ar15 spare-check"
needs = ["build/ar15/flow/final.def"]
says = "spare-check FAIL"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_readback_responder.rb_ack_toggle", "u_ring_slice.cfg_toggle", "u_ring_slice.rb_req_toggle", "u_ring_slice.test_toggle"]
reason = "request and answer toggles of the configuration and read-back handshakes and the self-test request, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["pix_rst_n", "ring_rst_n"]
reason = "in shift and capture scan_mode selects the reset pins straight onto every reset of their domain, bypassing the synchronizers, and the tester changes them only with the clocks stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n", "ring_rst_n"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.u_pix_release.second_stage", "u_reset_control.u_ring_release.second_stage"]
reason = "each domain's released reset, seen in the other domain through a two-flop synchronizer that clears the crossing ends there"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.k2", "u_ring_slice.ratio", "u_ring_slice.min_count", "u_ring_slice.probe_bin"]
reason = "configuration held in the ring registers, taken by the pixel side on the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.test_backgrounds"]
reason = "self-test backgrounds held in the ring register, copied by the pixel side at the capture of the synchronized request toggle and used from that copy at the commit three cycles later; a ring reset seen in between drops the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.rb_index_held"]
reason = "read-back index held on the ring side, used by the pixel side on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.rb_index_status"]
reason = "read-back index decoded as the status item, loaded and reset with rb_index_held, and used by the pixel side only in the capture cycle of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_readback_responder.rb_hold_data", "u_readback_responder.rb_hold_error"]
reason = "read-back answer held on the pixel side, copied by the ring side on the synchronized answer toggle"

# Targets of the derivative, as the 2.2:1 block's at 140 MHz
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "clock_power_mw"
max = 7.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.90

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 2.0

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.10

[[goal]]
figure = "clock_skew_ns"
max = 0.2

[[goal]]
figure = "port_skew_ns"
max = 0.1

# 32,076 placed instances, the self-test's 1,242 estimated from its synthesis (section Memory self-test), and the
# derivative's spare count: its own grid of 55 points at 20 cells and two tap feeders, 33,318 + 55 x 22 = 34,528
[[goal]]
figure = "placed_cells"
max = 34528
