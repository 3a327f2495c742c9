# Data checks of the SRAM test-port selects at one grade's functional constraints
# Environment: SELECT_LIBS, SELECT_NETLIST, SELECT_SDC, SELECT_OUT (the constraints as read, written back)

proc verdict {word text} {
    puts "select-check $word: $::env(SELECT_SDC): $text"
    exit [expr {$word eq "PASS" ? 0 : 1}]
}

foreach file [list $::env(SELECT_NETLIST) $::env(SELECT_SDC) {*}$::env(SELECT_LIBS)] {
    if {![file exists $file]} {
        verdict FAIL "$file is missing"
    }
}

foreach lib $::env(SELECT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SELECT_NETLIST)
link_design kasungu_ate
source $::env(SELECT_SDC)
write_sdc -digits 4 $::env(SELECT_OUT)

# A select's launch and its macro's clock pin are measured alike. With ideal clocks the timer starts the launch at
# the edge but still propagates the reference pin's clock through the port's driver, which on a netlist without its
# tree reads 1.5 ns later.
set_propagated_clock [all_clocks]

set clock [get_clocks -quiet pix_clk]
if {[llength $clock] == 0} {
    verdict FAIL "no pix_clk"
}
set period [get_property $clock period]

# Selects and clock pins of every macro
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_2P_*" *]
if {[llength $macros] != 8} {
    verdict FAIL "[llength $macros] macros in $::env(SELECT_NETLIST), not eight"
}
set selects {}
foreach macro $macros {
    foreach {select_name clock_name} {A_BIST_EN A_CLK B_BIST_EN B_CLK} {
        lappend selects [get_full_name $macro]/$select_name [get_full_name $macro]/$clock_name
    }
}
set select_count [expr {[llength $selects] / 2}]

# The checks as written back: a setup and a hold for each edge of each select, against the rising edge of its own
# macro's clock pin
set text [regsub -all {\\\n\s*} [read [set channel [open $::env(SELECT_OUT)]]] { }]
close $channel
set written [dict create]
foreach line [split $text \n] {
    if {![string match set_data_check* $line]} {
        continue
    }
    if {![regexp {^set_data_check -rise_from \[get_pins \{(.+)\}\] -(rise|fall)_to \[get_pins \{(.+)\}\] -(setup|hold) (-?[0-9.]+)$} \
            $line -> from edge to role margin]} {
        verdict FAIL "unread line: $line"
    }
    dict set written $to $role $edge [list $from $margin]
}

set hold_wanted [expr {$period / 2.0}]
set problems {}
set worst [dict create setup "" hold ""]
foreach {select_pin clock_pin} $selects {
    foreach {role wanted delay} [list setup 0.0 max hold $hold_wanted min] {
        set written_right 1
        foreach edge {rise fall} {
            if {![dict exists $written $select_pin $role $edge]} {
                lappend problems [list $select_pin $role "$select_pin has no $role data check for its $edge"]
                set written_right 0
                continue
            }
            lassign [dict get $written $select_pin $role $edge] from margin
            if {$from ne $clock_pin || abs($margin - $wanted) > 0.0005} {
                lappend problems [list $select_pin $role \
                    "$select_pin has a $role data check of $margin ns from $from, not $wanted ns from $clock_pin"]
                set written_right 0
            }
        }
        if {!$written_right} {
            continue
        }

        # The pin has no arc of its own, so a path that ends on it is the data check
        set paths [find_timing_paths -to [get_pins $select_pin] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend problems [list $select_pin $role "$select_pin: no path reaches its $role data check"]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack]} {
            lappend problems [list $select_pin $role "$select_pin: the $role data check is not timed"]
            continue
        }
        puts [format "%-5s %8.3f ns  %s from %s" $role $slack $select_pin \
            [get_full_name [get_property [lindex $paths 0] startpoint]]]
        if {$slack < 0.0} {
            set text [format "%s misses its %s data check by %.3f ns" $select_pin $role [expr {-$slack}]]
            lappend problems [list $select_pin $role $text]
        }
        if {[dict get $worst $role] eq "" || $slack < [dict get $worst $role]} {
            dict set worst $role $slack
        }
    }
}

foreach problem $problems {
    puts "  [lindex $problem 2]"
}
if {[llength $problems] > 0} {
    set failed_count [llength [lsort -unique [lmap problem $problems {lrange $problem 0 1}]]]
    verdict FAIL [format "%d of %d checks missing or failing at a pix_clk period of %.3f ns" $failed_count \
        [expr {2 * $select_count}] $period]
}
verdict PASS [format "%d selects, setup at least %.3f ns, hold of %.3f ns at least %.3f ns, at a pix_clk period\
of %.3f ns" $select_count [dict get $worst setup] $hold_wanted [dict get $worst hold] $period]
