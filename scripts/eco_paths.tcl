# Worst paths through the nets of a metal-only change, for the run records
# Environment: PATHS_ODB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (space separated), PATHS_DELAY (max or min), PATHS_NETS

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}

set names_file [open $::env(PATHS_NETS)]
set names [split [string trim [read $names_file]] "\n"]
close $names_file

# New nets of the change only: the tapped nets carry the design's own paths as well
set worst ""
foreach name $names {
    if {![string match eco2_* $name]} {
        continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "no net $name in the timing graph"
    }
    set ends [find_timing_paths -path_delay $::env(PATHS_DELAY) -through $net -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts [format "%-32s no timed path" $name]
        continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    puts [format "%-32s %8.3f ns  %s -> %s" $name $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    # A path end lives only until the next search, so the worst is kept by its net
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_net $name
    }
}
if {$worst eq ""} {
    error "no timed path through the change"
}
puts [format "worst %s path through the change: %.3f ns, through %s" $::env(PATHS_DELAY) $worst $worst_net]
report_checks -path_delay $::env(PATHS_DELAY) -through [get_nets $worst_net] -format full -digits 3
