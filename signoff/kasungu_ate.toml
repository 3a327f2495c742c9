include = "signoff/kasungu_ate.limits.toml"
design = "design.json"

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
# The scan and TopMetal2 faults use the stand-ins written from the placed database until the final netlist
# and GDS exist.
[[fault]]
name = "scan_enable_open"
build = "make build/checks/scan/place.v && sed -i '0,/[.]SCE(scan_en[^)]*)/s//.SCE(pixel0_tvalid)/' build/checks/scan/place.v"
command = "make scan-check SCAN_NETLIST=build/checks/scan/place.v"
needs = ["build/flow/place.odb"]
says = "scan-check FAIL"

# The first flop of chain 2 on the inverted clock of the test-port select registers, a falling-edge flop at a
# chain's head
[[fault]]
name = "falling_edge_flop_inside_a_chain"
build = '''make build/checks/scan/place.v && cp build/checks/scan/place.v build/checks/scan/place.v.clean && net=$(perl -0ne 'print $1 if /memory_test_port\.select[^;]*?\.CLK\(([^)]*)\)/s' build/checks/scan/place.v) && test -n "$net" && perl -0pi -e "s/\.CLK\([^)]*\)([^;]*?\.SCD\(scan_in_2_chain\))/.CLK($net)\$1/s" build/checks/scan/place.v && ! cmp -s build/checks/scan/place.v.clean build/checks/scan/place.v'''
command = "make scan-check SCAN_NETLIST=build/checks/scan/place.v"
needs = ["build/flow/place.odb"]
says = "scan-check FAIL"

[[fault]]
name = "pixel_reset_open"
build = "sed -i 's/[.]RESET_B(pix_rst_n)/.RESET_B(pix_rst_n_open)/' build/synth/kasungu_ate.v"
command = "make xcheck"
needs = ["build/synth/kasungu_ate.v"]
says = "xcheck FAIL"

[[fault]]
name = "wide_topmetal2_lines_close"
build = "mkdir -p build/checks/tm2 && python3 -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell(\"kasungu_ate\"); layer = layout.layer(134, 0); [top.shapes(layer).insert(db.DBox(x, 0, x + 10, 100)) for x in (0, 13)]; layout.write(\"build/checks/tm2/place.gds\")'"
command = "make tm2-check TM2_GDS=build/checks/tm2/place.gds"
needs = ["build/flow/place.odb", "build/flow/place.def"]
says = "tm2-check FAIL"

[[fault]]
name = "netlist_of_other_segments"
build = "sed -i 's/^SEGMENTS=.*/SEGMENTS=12/' build/synth/inputs.sha256"
command = "make target-check"
needs = ["build/synth/kasungu_ate.v", "build/base/synth/kasungu_ate.v", "build/flow/place.def"]
says = "target-check FAIL"

[[fault]]
name = "shift_clock_renamed"
build = "rm -rf build/checks/views && make build/checks/views VIEWS_CHECKED=build/checks/views && sed -i -e 's/-name ring_clk /-name ring_clock /' -e 's/get_clocks {ring_clk}/get_clocks {ring_clock}/g' -e 's/ ring_clk$/ ring_clock/' build/checks/views/kasungu_ate_shift.sdc"
command = "make views-check VIEWS_CHECKED=build/checks/views"
needs = ["build/flow/final.def", "build/views/kasungu_ate.v", "build/views/kasungu_ate_slow_1p08V_125C.spef", "build/views/kasungu_ate_typ_1p20V_25C.spef", "build/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

[[fault]]
name = "pin_moved_off_the_plan"
build = '''rm -rf build/checks/views_pins && make build/checks/views_pins VIEWS_CHECKED=build/checks/views_pins && perl -0pi -e 's/(PIN pix_clk\b.*?RECT\s+)([0-9.]+) ([0-9.]+) ([0-9.]+)/$1.($2 + 1.92)." $3 ".($4 + 1.92)/se' build/checks/views_pins/kasungu_ate.lef'''
command = "make views-check VIEWS_CHECKED=build/checks/views_pins"
needs = ["build/flow/final.def", "build/views/kasungu_ate.lef", "build/views/kasungu_ate.v", "build/views/kasungu_ate_slow_1p08V_125C.spef", "build/views/kasungu_ate_typ_1p20V_25C.spef", "build/views/kasungu_ate_fast_1p32V_m40C.spef"]
says = "views-check FAIL"

[[fault]]
name = "mutant_proof_on_a_real_change"
build = "cp tests/formal/accumulator_valid_reset/bad.patch tests/formal/accumulator_valid_reset/mutant.patch"
command = "make mutant-proofs"
says = "mutant-proofs FAIL"

# The idle check on a self-test select register stuck at 1
[[fault]]
name = "idle_check_on_a_raised_select"
build = '''sed -i "s/^    select <= select_request;/    select <= 1'b1;/" rtl/memory_test_port.sv && grep -q "select <= 1'b1;" rtl/memory_test_port.sv'''
command = "make idle-check"
says = "idle-check FAIL"

# The own checks' logic on committed test inputs: a clock report whose largest register insertion is raised
# from 1.42 to 1.62 ns, and an abstract whose size changes
[[fault]]
name = "late_clock_insertion"
build = "sed -i 's/1[.]380 to 1[.]420,/1.380 to 1.620,/' tests/cases/clock_report.txt"
command = "make clock-check CLOCK_CHECK_REPORT=tests/cases/clock_report.txt"
says = "clock-check FAIL"

[[fault]]
name = "abstract_lef_changed"
build = "sed -i 's/SIZE 100[.]0 BY 50[.]0/SIZE 100.0 BY 51.0/' tests/cases/abstract.lef"
command = "make lef-check LEF=tests/cases/abstract.lef LEF_DIGESTS=tests/cases/abstract_lef.sha256"
says = "lef-check FAIL"

# A 175 MHz grade whose crossing bounds were typed at the 140 MHz period
[[fault]]
name = "crossing_bound_typed"
build = "sed -i 's/    set crossing_bound [$]pix_period/    set crossing_bound 7.142/' constraints/kasungu_ate.sdc"
command = "make bound-check"
needs = ["build/synth/kasungu_ate.v"]
says = "bound-check FAIL"

# A held-copy bound that leaves out the self-test backgrounds, whose ring register the pixel side captures
[[fault]]
name = "held_copy_bound_without_backgrounds"
build = "sed -i '/^ *lappend held_copies u_ring_slice.test_backgrounds/d' constraints/kasungu_ate.sdc"
command = "make bound-check"
needs = ["build/synth/kasungu_ate.v"]
says = "bound-check FAIL"

# Test-port select registers clocked on the rising edge, so that each select changes in its macro clock's high phase
[[fault]]
name = "select_on_rising_edge"
build = "cp build/synth/kasungu_ate.v build/synth/kasungu_ate.v.clean && sed -i -e '/memory_test_port[.]select[^ ]* *(/,/);/s/[.]CLK([^)]*)/.CLK(pix_clk)/' build/synth/kasungu_ate.v && ! cmp -s build/synth/kasungu_ate.v.clean build/synth/kasungu_ate.v"
command = "make select-check"
needs = ["build/synth/kasungu_ate.v"]
says = "select-check FAIL"

# A spare tie-low net that takes the buffer's input from its neighbour, so it drives nine pins. It is planted in the
# derivative's layout, whose spare check passes as a whole, since the 2.2:1 layout's fails on its placed ceiling
# (signoff/pending, placed_ceiling); the check's code is one for both levels.
[[fault]]
name = "spare_tie_ninth_pin"
build = '''mkdir -p build/ar15/checks/spares && sed -e 's/ ( spare_00_buf A )//' -e 's/^\( *- spare_00_low0 ( spare_00_tielow0 L_LO )\)/\1 ( spare_00_buf A )/' build/ar15/flow/final.def > build/ar15/checks/spares/final.def && grep -q 'spare_00_low0 ( spare_00_tielow0 L_LO ) ( spare_00_buf A )' build/ar15/checks/spares/final.def'''
command = "make LEVEL=kasungu_ate_ar15 spare-check SPARE_DEF=build/ar15/checks/spares/final.def"
needs = ["build/ar15/flow/final.def"]
says = "spare-check FAIL"

# Each level's floorplan and spare checks on the other level's bounds: the derivative's aspect window, and its
# die and grid points
[[fault]]
name = "floorplan_on_the_derivative_bounds"
build = "sed -i 's/^ASPECT_WINDOW = .*/ASPECT_WINDOW = 1.45 1.55/' flow/levels/kasungu_ate.mk"
command = "make floorplan-check"
needs = ["build/flow/floorplan.odb"]
says = "floorplan-check FAIL"

# The 2.2:1 layout's spare check fails on its placed ceiling (signoff/pending, placed_ceiling), so this fault's
# command holds the ceiling at the layout's own count, 33,370, and the planted grid is the only change it can see.
[[fault]]
name = "spares_on_the_derivative_grid"
build = "sed -i -e 's/^FROZEN_DIE_UM = .*/FROZEN_DIE_UM = 1767.36 1190.70/' -e 's/^SPARE_GRID_POINTS = .*/SPARE_GRID_POINTS = 55/' flow/levels/kasungu_ate.mk"
command = "make spare-check PLACED_CEILING=33370"
needs = ["build/flow/final.def"]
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

# Targets of release 1.8 that the command measures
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
# specification's spare count: 59 grid points at 20 cells and two tap feeders, 33,318 + 59 x 22 = 34,616
[[goal]]
figure = "placed_cells"
max = 34616
