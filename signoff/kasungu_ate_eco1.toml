include = ["signoff/kasungu_ate.limits.toml", "signoff/kasungu_ate_eco1_frozen.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/kasungu_ate.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# Functional mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# The [frozen] table is in signoff/kasungu_ate_eco1_frozen.toml, which the ECO's layout steps write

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

# Targets of the ECO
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

[[goal]]
figure = "placed_cells"
max = 33000

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the own checks, planted in the ECO's files
# The mutant proofs are left out, because they cover modules that the ECO does not change and the main
# configuration runs them.
[[fault]]
name = "scan_enable_open"
build = "sed -i '0,/[.]SCE(scan_en[^)]*)/s//.SCE(pixel0_tvalid)/' build/eco1/flow/final.v"
command = "make eco1-scan-check"
needs = ["build/eco1/flow/final.v"]
says = "scan-check FAIL"

[[fault]]
name = "pixel_reset_open"
build = "sed -i 's/[.]RESET_B(pix_rst_n)/.RESET_B(pix_rst_n_open)/' build/eco1/synth/kasungu_ate.v"
command = "make eco1-xcheck"
needs = ["build/eco1/synth/kasungu_ate.v"]
says = "xcheck FAIL"

[[fault]]
name = "wide_topmetal2_lines_close"
build = "python3 -c 'import klayout.db as db; layout = db.Layout(); layout.read(\"build/eco1/flow/final.gds\"); top = layout.top_cell(); layer = layout.layer(134, 0); [top.shapes(layer).insert(db.DBox(x, 0, x + 10, 100)) for x in (0, 13)]; layout.write(\"build/eco1/flow/final.gds\")'"
command = "make eco1-tm2-check"
needs = ["build/eco1/flow/final.gds"]
says = "tm2-check FAIL"

[[fault]]
name = "netlist_of_other_segments"
build = "sed -i 's/^SEGMENTS=.*/SEGMENTS=12/' build/eco1/synth/inputs.sha256"
command = "make eco1-target-check"
needs = ["build/eco1/synth/kasungu_ate.v", "build/eco1/flow/final.def", "build/eco1/flow/final.v"]
says = "eco1-target-check FAIL"

# Chain 1's input is joined to chain 0's, which leaves chain 1 empty
[[fault]]
name = "scan_chain_cut"
build = "sed -i 's/[.]A(scan_in_1_chain)/.A(scan_in_0_chain)/' build/eco1/flow/final.v"
command = "make eco1-target-check"
needs = ["build/eco1/synth/kasungu_ate.v", "build/eco1/flow/final.def", "build/eco1/flow/final.v"]
says = "eco1-target-check FAIL"

[[fault]]
name = "start_cell_moved"
build = "awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} FNR == NR {if (inside && /^ *- / && $3 !~ /^sg13g2_fill/) start[$2] = 1; next} !moved && inside && ($2 in start) && sub(/PLACED [(] [0-9]+/, \"PLACED ( 0\") {moved = 1} {print}' build/flow/final.def build/eco1/flow/final.def > build/eco1/flow/moved.def && mv build/eco1/flow/moved.def build/eco1/flow/final.def"
command = "make eco1-placement-check"
needs = ["build/flow/final.def", "build/eco1/flow/final.def"]
says = "eco1-placement-check FAIL"

[[fault]]
name = "shift_clock_renamed"
build = "sed -i -e 's/-name ring_clk /-name ring_clock /' -e 's/get_clocks {ring_clk}/get_clocks {ring_clock}/g' -e 's/ ring_clk$/ ring_clock/' build/eco1/views/kasungu_ate_shift.sdc"
command = "make eco1-views-check"
needs = ["build/eco1/flow/final.def", "build/eco1/views/kasungu_ate.v", "build/eco1/views/kasungu_ate_slow_1p08V_125C.spef", "build/eco1/views/kasungu_ate_typ_1p20V_25C.spef", "build/eco1/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

[[fault]]
name = "pin_moved_off_the_plan"
build = '''perl -0pi -e 's/(PIN pix_clk\b.*?RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+)/$1.($2 + 1.92)." $3 ".($4 + 1.92)/se' build/eco1/views/kasungu_ate.lef'''
command = "make eco1-views-check"
needs = ["build/eco1/flow/final.def", "build/eco1/views/kasungu_ate.lef", "build/eco1/views/kasungu_ate.v", "build/eco1/views/kasungu_ate_slow_1p08V_125C.spef", "build/eco1/views/kasungu_ate_typ_1p20V_25C.spef", "build/eco1/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_readback_responder.rb_ack_toggle", "u_ring_slice.cfg_toggle", "u_ring_slice.rb_req_toggle"]
reason = "request and answer toggles of the configuration and read-back handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n", "ring_rst_n"]
reason = "reset pins, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_control.u_pix_release.second_stage", "u_reset_control.u_ring_release.second_stage"]
reason = "each domain's released reset, seen in the other domain through a two-flop synchronizer that clears the crossing ends there"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.k2", "u_ring_slice.ratio", "u_ring_slice.min_count", "u_ring_slice.probe_bin"]
reason = "configuration held in the ring registers, taken by the pixel side on the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_slice.rb_index_held"]
reason = "read-back index held on the ring side, used by the pixel side on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_readback_responder.rb_hold_data", "u_readback_responder.rb_hold_error"]
reason = "read-back answer held on the pixel side, copied by the ring side on the synchronized answer toggle"
