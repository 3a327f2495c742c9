# Kasungu-ATE constraints for the layout flow; func.sdc and shift.sdc set sdc_mode and source this file

if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Clocks
# The functional pix_clk period is the speed grade's. func.sdc gives the 140 MHz grade's and func_175.sdc the
# 175 MHz grade's, and the layout flow closes at the faster one.
if {![info exists pix_func_period]} {
    set pix_func_period 5.714
}
if {$sdc_mode eq "shift"} {
    set pix_period 40.0
} else {
    set pix_period $pix_func_period
}
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional mode holds both at 0, as the tester and the chip do in operation: the scan multiplexers and the
# clock gates' test enables stay on their functional inputs, and the resets pass through their synchronizers.
# Shift mode leaves both free, so that a change of either is timed at the 40 ns test clock from its port budget
# to every scan enable, test enable and reset pin that it reaches. With scan_en free that mode times capture
# as well as shift.
if {$sdc_mode eq "func"} {
    # Functional mode: scan multiplexers and clock-gate test enables on their functional inputs
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets through their synchronizers
    set_case_analysis 0 [get_ports scan_mode]
}

# Drive and load at the block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Layout flow: slew aim of the repairs
# A weak cell on a long net reads much slower at sign-off's maximum RC than on the flow's estimates (an
# a22oi_1 on 720 um of wire took 1.8 ns there against 1.6 ns here, and its path lost 0.6 ns). The flow
# therefore holds every net to a tenth of the period, and sign-off keeps the library's limits.
if {$sdc_mode eq "flow"} {
    set_max_transition 0.75 [current_design]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# pix_clk: pixel lanes from the west
set pixel_side [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_side -max 3.2 [get_ports {pixel0_* pixel1_*}]
set_input_delay {*}$pixel_side -min 0.0 [get_ports {pixel0_* pixel1_*}]

# pix_clk: flags to the east
set_output_delay {*}$pixel_side -max 2.9 [get_ports {flag0_* flag1_*}]
set_output_delay {*}$pixel_side -min 0.0 [get_ports {flag0_* flag1_*}]

# pix_clk: scan chains 0 to 6 and the test controls, on the pixel budgets
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_side -max 3.2 $pixel_scan_inputs
set_input_delay {*}$pixel_side -min 0.0 $pixel_scan_inputs
set_output_delay {*}$pixel_side -max 2.9 $pixel_scan_outputs
set_output_delay {*}$pixel_side -min 0.0 $pixel_scan_outputs

# pix_clk: SRAM test-port selects
# A_BIST_EN and B_BIST_EN also switch their macro between its functional and test clock pins, and the Liberty gives
# them no arc, so no other check times them. A select that changes while the clock is high can clip the pulse. Each
# is therefore checked against its macro's own clock pin: settled before the rising edge, and not changed within
# half a period after it, so that it changes only in the low phase. The selects are held low while scan_mode is 1,
# so the check belongs to the functional modes. The flow takes its setup once the tree is built: with ideal clocks
# the timer starts the select at the edge but brings the clock pin through the unbuffered port net, and at the
# floorplan it read the hold 4.4 ns short and padded the selects with hold buffers. The derivative's flow leaves the
# hold to sign-off (SELECT_HOLD_IN_FLOW = 0 in its outline description). With scan_mode free there, the half-period
# hold also applied to scan_mode's path from its port through each select's gate, which function holds at 0: on the
# 2.2:1 outline the repair put ten delay cells on that net and a hold buffer after lane 1's gate, 0.2 ns of that
# select's setup at 140 MHz (run record 041). The select register's own hold has 0.6 ns in hand at the fast corner
# without repair, since it launches half a period after the edge it is held to. The 2.2:1 layout's routed base is
# release 1.9's, whose flow timed the hold too.
if {$sdc_mode eq "func" || ($sdc_mode eq "flow" && [info exists ::clock_tree_built])} {
    set select_hold [expr {$pix_period / 2.0}]
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*" *] {
        foreach {select_name clock_name} {A_BIST_EN A_CLK B_BIST_EN B_CLK} {
            set select_pin [get_pins -of_objects $macro -filter "lib_pin_name == $select_name"]
            set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == $clock_name"]
            # Select settled before the rising edge at the macro's clock pin
            set_data_check -rise_from $clock_pin -to $select_pin -setup 0.0
            # The timer takes a data check's setup against the rising edge before the select's falling-edge launch,
            # which the select can never meet, so the setup moves one cycle on, to the next rising edge
            set_multicycle_path -setup 1 -through $select_pin
            if {$sdc_mode eq "func" || ([info exists ::env(SELECT_HOLD_IN_FLOW)] && $::env(SELECT_HOLD_IN_FLOW))} {
                # Select held through the high phase after that edge
                set_data_check -rise_from $clock_pin -to $select_pin -hold $select_hold
                # The timer takes the hold against the rising edge a cycle before that one, which the select always
                # meets, so the hold moves one cycle on as well, to the rising edge half a period before the launch
                set_multicycle_path -hold -1 -through $select_pin
            }
        }
    }
}

# ring_clk: register ring on the north edge
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_side -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_side -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_side -min 0.0 [get_ports ring_out_*]

# ring_clk: scan chain 7
set_input_delay {*}$ring_side -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_side -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_side -min 0.0 [get_ports {scan_out[7]}]

# ring_clk: test controls of chain 7
# The tester drives scan_en and scan_mode for both domains, so they get a ring_clk budget as well, and the
# ring flops' enable and reset pins are timed against their own clock instead of the pix_clk crossing bound.
set ring_test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$ring_side -max 16.0 -add_delay $ring_test_inputs
set_input_delay {*}$ring_side -min 0.0 -add_delay $ring_test_inputs

# Crossings between pix_clk and ring_clk
# The two clocks are asynchronous, so every path between them ends in a synchronizer or in a register that a
# synchronized toggle loads. We bound each at one functional pix_clk period, which keeps the configuration copy
# and the read-back holding register settled well before the toggle has passed its three stages.
if {$sdc_mode eq "shift"} {
    # Shift mode runs both clocks at 40 ns, where no handshake crosses and the tester drives the resets. Both
    # grades share one shift file, so the bound stays at the 140 MHz grade's period. At 5.714 ns the reset
    # ports' spread to every flop would leave less than the 2.0 ns that shift mode is held to.
    set crossing_bound 7.142
} else {
    set crossing_bound $pix_period
}
# The flow repairs the crossings 1.4 ns inside the bound. The read-back item select is the longest of them and,
# at 4.5 ns, lies above the repair's setup aim, so without this it keeps less than 2 ns in hand.
set clock_crossing_bound $crossing_bound
if {$sdc_mode eq "flow"} {
    set clock_crossing_bound [expr {$crossing_bound - 1.4}]
}
# Data and toggles from the ring slice into the pixel side
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk] $clock_crossing_bound
# Hold between asynchronous clocks has no meaning; the maximum delay above keeps the path bounded
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Read-back answers and reset copies from the pixel side into the ring slice
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk] $clock_crossing_bound
# Hold between asynchronous clocks has no meaning; the maximum delay above keeps the path bounded
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]

# Each test control has a budget on each clock, and the launch on one clock's budget is not timed against the
# other clock's flops, where the other budget applies. The flow drops those launches. Sign-off's shift mode
# keeps a bound on them, since every path between the two clocks must have one: the tester changes a test
# control at most once a test cycle, so the change must settle at every flop within one 40 ns period.
set test_period 40.0
if {$sdc_mode eq "flow"} {
    # The pix_clk budget of the test controls does not apply at ring_clk flops, which have their own
    set_false_path -from [get_clocks pix_clk] -through $ring_test_inputs -to [get_clocks ring_clk]
    # The ring_clk budget of the test controls does not apply at pix_clk flops, which have their own
    set_false_path -from [get_clocks ring_clk] -through $ring_test_inputs -to [get_clocks pix_clk]
} elseif {$sdc_mode eq "shift"} {
    # A change on either budget settles at the ring_clk flops within one test period
    set_max_delay -ignore_clock_latency -from $ring_test_inputs -to [get_clocks ring_clk] $test_period
    # A change on either budget settles at the pix_clk flops within one test period
    set_max_delay -ignore_clock_latency -from $ring_test_inputs -to [get_clocks pix_clk] $test_period
}

# Layout flow: the test controls' setup paths are left to sign-off's shift mode, which times them at 40 ns.
# At 5.714 ns they (scan_en into the clock gates' test enables, scan_mode through the reset bypass into every
# reset pin) read up to 2.6 ns short and drew thousands of repair buffers, and a 40 ns bound here instead gave
# another netlist with more clock power (run record 022, trial q). Their hold paths stay, for the repair of the
# shift paths.
if {$sdc_mode eq "flow"} {
    set_false_path -setup -from $ring_test_inputs
}

# Asynchronous resets
# Each reset is referred to its own clock edge only so that the bound below has a start. It enters through
# synchronizers, and in scan mode reaches every flop of its domain, so one pix_clk period bounds its spread.
set_input_delay -clock pix_clk 0.0 [get_ports pix_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set reset_ports [get_ports {pix_rst_n ring_rst_n}]
# The resets are asynchronous to both clocks; the bound replaces recovery against either clock
set_max_delay -ignore_clock_latency -from $reset_ports $crossing_bound
# Removal and hold of an asynchronous input have no meaning; the maximum delay above keeps the path bounded
set_false_path -hold -from $reset_ports

# Ring reset into the held copies
# A ring reset clears the held configuration copy and the self-test backgrounds asynchronously, and the pixel side
# drops a capture that met the clear only if it arrived within one pix_clk period of the ring release flop
# (specification, sections Ring slice and Memory self-test). That path is otherwise a ring_clk recovery check of
# 40 ns, and the timer does not time a reset's assertion through the flop's clear, so the release flop's path to
# the copies' reset pins is bounded instead. Assertion and release share its buffer tree. Shift mode drives the
# resets from the tester and has no handshake. Synthesis cannot name these pins before mapping, so the flow leaves
# the bound to sign-off; on release 1.5 the path takes 1.64 ns.
if {$sdc_mode eq "func"} {
    set held_copies {u_ring_slice.k2* u_ring_slice.ratio* u_ring_slice.min_count* u_ring_slice.probe_bin*}
    lappend held_copies u_ring_slice.test_backgrounds*
    set held_copy_resets [get_pins -filter "lib_pin_name == RESET_B" -of_objects [get_cells $held_copies]]
    set_max_delay -ignore_clock_latency -from [get_cells u_reset_control.u_ring_release.second_stage*] \
        -to $held_copy_resets $crossing_bound
}
