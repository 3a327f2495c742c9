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
set channel [open $::env(BOUND_OUT)]
set text [regsub -all {\\\n\s*} [read $channel] { }]
close $channel
foreach line [split $text \n] {
    if {[regexp {^create_clock -name pix_clk -period ([0-9.]+) } $line -> value]} {
        set period $value
    } elseif {[regexp {^set_max_delay .* (-?[0-9.]+)$} $line -> value]} {
        lappend bounds $value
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
puts "bound-check PASS: $::env(BOUND_SDC): [llength $bounds] bounds, each the pix_clk period of $period ns"
