# Ring-domain registers that the pixel status registers' next state depends on
# Environment: CLEAR_LIBS, CLEAR_NETLIST, CLEAR_SDC

proc verdict {word text} {
    puts "status-clear-check $word: $text"
    exit [expr {$word eq "PASS" ? 0 : 1}]
}

# Register name without the suffix that synthesis adds to the instance
proc register_name {cell} {
    regsub {\$_\w+_$} [get_full_name $cell] {} name
    return $name
}

foreach file [list $::env(CLEAR_NETLIST) $::env(CLEAR_SDC) {*}$::env(CLEAR_LIBS)] {
    if {![file exists $file]} {
        verdict FAIL "$file is missing"
    }
}

foreach lib $::env(CLEAR_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLEAR_NETLIST)
link_design kasungu_ate
source $::env(CLEAR_SDC)

# Status registers and their data pins
set status_pattern {^u_pixel_front_end\.status\[[0-9]+\]$}
set status_registers {}
set status_pins {}
foreach pin [all_registers -data_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp $status_pattern [register_name $cell]]} {
        lappend status_registers [register_name $cell]
        lappend status_pins $pin
    }
}
set status_registers [lsort -unique $status_registers]
if {[llength $status_registers] == 0} {
    verdict FAIL "no u_pixel_front_end.status register in $::env(CLEAR_NETLIST)"
}
if {[llength $status_registers] != 7} {
    verdict FAIL "[llength $status_registers] status registers in $::env(CLEAR_NETLIST), not the seven status bits: [join $status_registers {, }]"
}

# Ring registers among the startpoints of their fan-in
set ring_clock [get_clocks -quiet ring_clk]
if {[llength $ring_clock] == 0} {
    verdict FAIL "$::env(CLEAR_SDC) creates no ring_clk"
}
set ring_registers {}
foreach cell [all_registers -clock $ring_clock -cells] {
    dict set ring_registers [register_name $cell] 1
}
if {[dict size $ring_registers] == 0} {
    verdict FAIL "no register is clocked by ring_clk"
}

set found {}
foreach cell [get_fanin -to $status_pins -flat -only_cells -startpoints_only] {
    set name [register_name $cell]
    if {[dict exists $ring_registers $name]} {
        lappend found $name
    }
}
set found [lsort -unique $found]

puts "status registers: [join $status_registers {, }]"
puts "ring_clk registers in their fan-in: [llength $found]"
foreach name $found {
    puts "  $name"
}

if {$found eq {u_ring_slice.rb_index_status}} {
    verdict PASS "the [llength $status_registers] status registers depend on one ring_clk register, u_ring_slice.rb_index_status"
}
verdict FAIL "the status registers depend on [llength $found] ring_clk registers, not on u_ring_slice.rb_index_status alone: [join $found {, }]"
