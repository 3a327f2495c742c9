# Worst paths from the test controls into each clock's flops, for the run records
# Environment: PATHS_ODB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (space separated), PATHS_DELAY (max or min)

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}

set controls [get_ports {scan_en scan_mode}]
foreach clock {pix_clk ring_clk} {
    foreach control {scan_en scan_mode} {
        foreach launch {pix_clk ring_clk} {
            # Hold between the asynchronous clocks is not checked
            if {$::env(PATHS_DELAY) eq "min" && $launch ne $clock} {
                continue
            }
            set ends [find_timing_paths -path_delay $::env(PATHS_DELAY) -from [get_clocks $launch] \
              -through [get_ports $control] -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                error "no path from $control on the $launch budget to $clock flops"
            }
            set path_end [lindex $ends 0]
            puts [format "%s %-9s on the %-8s budget into %-8s flops: slack %7.3f ns at %s" $::env(PATHS_DELAY) \
              $control $launch $clock [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
        }
    }
}
report_checks -path_delay $::env(PATHS_DELAY) -from $controls -to [get_clocks pix_clk] -format full -digits 3
report_checks -path_delay $::env(PATHS_DELAY) -from $controls -to [get_clocks ring_clk] -format full -digits 3
