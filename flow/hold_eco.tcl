# Hold round on the routed design
# The router's extraction gives some clock wires far less resistance than sign-off's extraction finds,
# so its hold repair on the extracted routes left scan paths into late gated branches up to 0.07 ns short of what
# it read, and elsewhere added about 200 buffers where sign-off saw a single miss (run record 041). Hold is therefore
# repaired here alone, timed on sign-off's extraction of the same routes: each endpoint short of the margin gets
# buffers in front of its pin, one for each 35 ps that it lacks, which is what one small buffer adds at the fast
# corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set margin $::env(HOLD_ECO_MARGIN)
set buffer_cell sg13g2_buf_1
set buffer_delay 0.035
# Setup kept in hand at an endpoint that takes buffers, for each buffer
set setup_per_buffer 0.2

# Endpoints short of the margin
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin [get_property $path endpoint]
  set hold [get_property $path slack]
  # An output port has no pin to buffer in front of; its hold is the port budget's
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    utl::warn FLW 53 "[get_full_name $pin]: output port at hold [format %.3f $hold] ns, left as it is"
    continue
  }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set buffers [expr {int(ceil(($margin - $hold) / $buffer_delay))}]
  if {$setup ne "" && $setup < $buffers * $setup_per_buffer} {
    utl::warn FLW 51 "[get_full_name $pin]: hold [format %.3f $hold] ns, setup [format %.3f $setup] ns too short for $buffers buffers"
    continue
  }
  lappend short [list [get_full_name $pin] $hold $buffers]
}

# Buffers in front of each short endpoint
global_route -start_incremental
set block [ord::get_db_block]
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set added 0
foreach entry $short {
  lassign $entry pin_name hold buffers
  for {set count 0} {$count < $buffers} {incr count} {
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $buffer_cell \
      -buffer_name hold_round_$added -net_name hold_round_net_$added
    incr added
  }
  puts [format "hold round: %s at %.3f ns, %d buffers" $pin_name $hold $buffers]
}
utl::info FLW 52 "[llength $short] endpoints short of $margin ns hold, $added buffers added."

# Only the new buffers move in the legalization
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/hold_antennas.log
if {![design_is_routed]} {
  error "The hold round left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
