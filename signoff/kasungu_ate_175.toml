include = "signoff/kasungu_ate_175.limits.toml"
design = "design_175.json"

# The power analysis of a self-test run names its bench test with -D (README, section Building)
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"

[files]
synth = "build/synth/kasungu_ate.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The layout is release 1.9's routed database with the self-test backgrounds' change laid in by an ECO
# (eco/backgrounds.tcl). No cell of the base moves or goes, and the clock tree keeps its cells and places; the
# new registers are its only new sinks.
[frozen]
start = "build/flow/base_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_memory_test.requested_backgrounds*"]
reason = "the six registers that the ECO adds join the controller's gated clock as new sinks"

# The 175 MHz grade of the one layout that signoff/kasungu_ate.toml judges at 140 MHz

# Functional mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func_175.sdc"]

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

# The own checks' faults are planted by signoff/kasungu_ate.toml, whose run shares this one's builds.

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

# Targets of release 1.8's 175 MHz grade that the command measures
[[goal]]
figure = "power_mw"
max = 72.0

[[goal]]
figure = "clock_power_mw"
max = 8.8

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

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
# specification's spare count: 59 grid points at 20 cells and two tap feeders, 33,318 + 59 x 22 = 34,616
[[goal]]
figure = "placed_cells"
max = 34616
