# Setup endpoints of a sign-off run below a slack bound, one line each, for scripts/path_table.py
# Environment: PATHS_ODB, PATHS_SPEF, PATHS_SDC, PATHS_LIBS (space separated), PATHS_SLACK, PATHS_OUT

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
    source $sdc
}

proc point_name {pin} {
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    return [get_full_name $pin]
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

set out [open $::env(PATHS_OUT) w]
puts $out "slack\tstart\tend\tlaunch\tcapture\tdepth"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(PATHS_SLACK)]
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [point_name [get_property $path_end startpoint]]
    set end [point_name [get_property $path_end endpoint]]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    set depth [llength [get_property $path_end points]]
    puts $out [format "%.4f\t%s\t%s\t%s\t%s\t%d" $slack $start $end $launch $capture $depth]
}
close $out
puts "path_table: [llength $ends] endpoints below $::env(PATHS_SLACK) ns"
