include = "signoff/kasungu_ate.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kasungu_ate.v"
def = "build/flow/results/ihp-sg13g2/kasungu_ate/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/kasungu_ate/base/6_final.gds"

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
