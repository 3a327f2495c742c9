# Each grade's functional crossing and reset bounds against its pix_clk period
# Environment: BOUND_LIBS, BOUND_NETLIST, BOUND_SDC, BOUND_OUT (the constraints as read, written back)

foreach lib $::env(BOUND_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BOUND_NETLIST)
link_design kasungu_ate
source $::env(BOUND_SDC)
write_sdc -digits 4 $::env(BOUND_OUT)

set period ""
set bounds {}
set held_copy_line ""
set channel [open $::env(BOUND_OUT)]
set text [regsub -all {\\\n\s*} [read $channel] { }]
close $channel
foreach line [split $text \n] {
    if {[regexp {^create_clock -name pix_clk -period ([0-9.]+) } $line -> value]} {
        set period $value
    } elseif {[regexp {^set_max_delay .* (-?[0-9.]+)$} $line -> value]} {
        lappend bounds $value
        if {[regexp {\-from \[get_cells \{u_reset_control\.u_ring_release\.second_stage} $line]} {
            set held_copy_line $line
        }
    } elseif {[string match set_max_delay* $line]} {
        puts "bound-check FAIL: $::env(BOUND_SDC): unread line: $line"
        exit 1
    }
}

if {$period eq ""} {
    puts "bound-check FAIL: $::env(BOUND_SDC) creates no pix_clk"
    exit 1
}
if {[llength $bounds] == 0} {
    puts "bound-check FAIL: $::env(BOUND_SDC) sets no maximum delay"
    exit 1
}
set wrong [lsort -unique [lmap bound $bounds {
    if {abs($bound - $period) <= 0.0005} continue
    set bound
}]]
if {[llength $wrong] > 0} {
    puts "bound-check FAIL: $::env(BOUND_SDC): bounds of [join $wrong {, }] ns against a pix_clk period of $period ns"
    exit 1
}

# Held copies: every ring register that the pixel side captures, bounded at each asynchronous clear or set pin
set held_registers {k2 ratio min_count probe_bin test_backgrounds}
if {[info exists ::env(BOUND_HELD)]} {
    set held_registers $::env(BOUND_HELD)
}
if {$held_copy_line eq ""} {
    puts "bound-check FAIL: $::env(BOUND_SDC): no bound from the ring release flop"
    exit 1
}
set held_pins 0
foreach register $held_registers {
    set pins [get_pins -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B" \
        -of_objects [get_cells u_ring_slice.$register*]]
    if {[llength $pins] == 0} {
        puts "bound-check FAIL: $::env(BOUND_SDC): u_ring_slice.$register has no reset pin in the netlist"
        exit 1
    }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first "\{$name\}" $held_copy_line] < 0} {
            puts "bound-check FAIL: $::env(BOUND_SDC): the held-copy bound misses $name"
            exit 1
        }
        incr held_pins
    }
}

puts "bound-check PASS: $::env(BOUND_SDC): [llength $bounds] bounds, each the pix_clk period of $period ns,\
    the held-copy bound on all $held_pins reset pins of [join $held_registers {, }]"
