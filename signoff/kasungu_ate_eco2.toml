include = "signoff/kasungu_ate.limits.toml"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/kasungu_ate.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# Release 1.7: the patch wired into release 1.6's layout on the metal and via masks alone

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

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 changes the masks of Metal1 to Metal5 and Via1 to Via4 alone, where it wires the patch from release 1.6's spare cells. Every cell and fill keeps its place, as do the ports, pins, outline and clock tree, and the layers above Metal5 (the supply grid's TopVia1 and TopMetal1, and the chip's TopVia2 and TopMetal2) keep every shape. The own wiring check holds every net outside the change on the lower layers."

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

# Faults of the own checks, planted in the ECO's files
# The faults on release 1.6's files, on the committed test inputs of the clock and abstract checks, on the crossing
# bounds and on the mutant proofs stay with signoff/kasungu_ate.toml, because the ECO changes none of them.
[[fault]]
name = "scan_enable_open"
build = "sed -i '0,/[.]SCE(scan_en[^)]*)/s//.SCE(pixel0_tvalid)/' build/eco2/flow/final.v"
command = "make eco2-scan-check"
needs = ["build/eco2/flow/final.v"]
says = "scan-check FAIL"

[[fault]]
name = "pixel_reset_open"
build = "sed -i 's/[.]RESET_B(pix_rst_n)/.RESET_B(pix_rst_n_open)/' build/eco2/synth/kasungu_ate.v"
command = "make eco2-xcheck"
needs = ["build/eco2/synth/kasungu_ate.v"]
says = "xcheck FAIL"

[[fault]]
name = "wide_topmetal2_lines_close"
build = "python3 -c 'import klayout.db as db; layout = db.Layout(); layout.read(\"build/eco2/flow/final.gds\"); top = layout.top_cell(); layer = layout.layer(134, 0); [top.shapes(layer).insert(db.DBox(x, 0, x + 10, 100)) for x in (0, 13)]; layout.write(\"build/eco2/flow/final.gds\")'"
command = "make eco2-tm2-check"
needs = ["build/eco2/flow/final.gds"]
says = "tm2-check FAIL"

[[fault]]
name = "netlist_of_other_segments"
build = "sed -i 's/^SEGMENTS=.*/SEGMENTS=12/' build/eco2/synth/inputs.sha256"
command = "make eco2-target-check"
needs = ["build/eco2/synth/kasungu_ate.v", "build/eco2/flow/final.def"]
says = "eco2-target-check FAIL"

# The first placed buffer taken out of the ECO's DEF
[[fault]]
name = "placed_instance_removed"
build = "sed -i '0,/^ *- [^ ]* sg13g2_buf_[0-9]* /{//d}' build/eco2/flow/final.def"
command = "make eco2-target-check"
needs = ["build/eco2/synth/kasungu_ate.v", "build/eco2/flow/final.def"]
says = "eco2-target-check FAIL"

[[fault]]
name = "shift_clock_renamed"
build = "sed -i -e 's/-name ring_clk /-name ring_clock /' -e 's/get_clocks {ring_clk}/get_clocks {ring_clock}/g' -e 's/ ring_clk$/ ring_clock/' build/eco2/views/kasungu_ate_shift.sdc"
command = "make eco2-views-check"
needs = ["build/eco2/flow/final.def", "build/eco2/views/kasungu_ate.v", "build/eco2/views/kasungu_ate_slow_1p08V_125C.spef", "build/eco2/views/kasungu_ate_typ_1p20V_25C.spef", "build/eco2/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

[[fault]]
name = "pin_moved_off_the_plan"
build = '''perl -0pi -e 's/(PIN pix_clk\b.*?RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+)/$1.($2 + 1.92)." $3 ".($4 + 1.92)/se' build/eco2/views/kasungu_ate.lef'''
command = "make eco2-views-check"
needs = ["build/eco2/flow/final.def", "build/eco2/views/kasungu_ate.lef", "build/eco2/views/kasungu_ate.v", "build/eco2/views/kasungu_ate_slow_1p08V_125C.spef", "build/eco2/views/kasungu_ate_typ_1p20V_25C.spef", "build/eco2/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

# A port pin's first antenna area changed, which the comparison with release 1.6's abstract must see
[[fault]]
name = "antenna_area_changed"
build = "sed -i '0,/ANTENNAPARTIALMETALAREA \\([0-9.]*\\)/s//ANTENNAPARTIALMETALAREA 9\\1/' build/eco2/views/kasungu_ate.lef"
command = "make eco2-lef-check"
needs = ["build/views/kasungu_ate.lef", "build/eco2/views/kasungu_ate.lef"]
says = "eco2-lef-check FAIL"

# The first two-input NAND of the patched synthesis turned into a NOR, a change outside the patch's cones
[[fault]]
name = "change_outside_the_cones"
build = "mkdir -p build/eco2/checks/cone && sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' build/eco2/synth/kasungu_ate.v > build/eco2/checks/cone/outside.v"
command = "make eco2-cone-check ECO2_CONE_TO=build/eco2/checks/cone/outside.v"
needs = ["build/synth/kasungu_ate.v", "build/eco2/synth/kasungu_ate.v"]
says = "eco2-cone-check FAIL"

# A wire of a net outside the change moved up by one Metal3 track, which the wiring comparison must see
[[fault]]
name = "wire_moved_outside_the_change"
build = "mkdir -p build/eco2/checks/wiring && perl -0pe 's/(- _00001_ .*?NEW Metal3 \\( \\d+ )(\\d+)/$1.($2 + 420)/se' build/eco2/flow/final.def > build/eco2/checks/wiring/moved.def"
command = "make eco2-wiring-check ECO2_WIRING_FINAL=build/eco2/checks/wiring/moved.def"
needs = ["build/flow/final.def", "build/eco2/flow/final.def", "build/eco2/flow/steps/nets.txt"]
says = "eco2-wiring-check FAIL"

# A spare listed as used that the change left on its ties, which the spare check must see
[[fault]]
name = "spare_listed_but_unused"
build = "mkdir -p build/eco2/checks/spares && cp build/eco2/flow/steps/used_spares.txt build/eco2/checks/spares/used.txt && echo spare_00_nand0 >> build/eco2/checks/spares/used.txt"
command = "make eco2-spare-check ECO2_SPARE_USED=build/eco2/checks/spares/used.txt"
needs = ["build/eco2/flow/final.def", "build/eco2/flow/steps/used_spares.txt"]
says = "spare-check FAIL"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_readback_responder.rb_ack_toggle", "u_ring_slice.cfg_toggle", "u_ring_slice.rb_req_toggle"]
reason = "request and answer toggles of the configuration and read-back handshakes, each into a two-flop synchronizer"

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
from = ["u_ring_slice.rb_index_held"]
reason = "read-back index held on the ring side, used by the pixel side on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_readback_responder.rb_hold_data", "u_readback_responder.rb_hold_error"]
reason = "read-back answer held on the pixel side, copied by the ring side on the synchronized answer toggle"

# Targets of release 1.7 that the command measures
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

[[goal]]
figure = "lines_percent"
min = 90

[[goal]]
figure = "branches_percent"
min = 90

# A metal-only change keeps release 1.6's 32,535 placed instances, and every cell as it was
[[goal]]
figure = "placed_cells"
min = 32535
max = 32535

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
