# ECO 1, step 5: global routes for the new and changed nets, then setup, hold and design-rule repair of the new
# logic by sizing and buffering, with every start cell left as it is

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_scan.odb eco1.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Wires of nets whose pins changed are routed again
set rerouted {}
foreach list {touched_import touched_clock touched_scan} {
  set file [open $::env(ECO_OUT)/$list.txt]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  close $file
}
utl::info FLW 350 "[dict size $rerouted] start nets have changed pins."

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

proc report_margins {label} {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
report_margins "Before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Repair touches the new cells and buffers only
set added {}
foreach list {added added_taps} {
  set file [open $::env(ECO_OUT)/$list.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set added $name 1
  }
  close $file
}
set start_cells {}
set start_names {}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
  if {![dict exists $added [$inst getName]]} {
    lappend start_cells [sta::db_inst_to_sta $inst]
    dict set start_names [$inst getName] 1
  }
}
set_dont_touch $start_cells

# Start cells are also locked in place, because the repair's own legalization would otherwise shift neighbours
# of the cells that it adds or sizes
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} {
    dict set statuses $name [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
# Only nets that reach a new cell may be buffered, and of those not the ones from a port register to its
# pin. Every other net stays as the start layout has it, so the repair works on the change alone.
set port_paths {}
set file [open $::env(ECO_OUT)/port_paths.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set port_paths $name 1
}
close $file
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new || [llength [$net getBTerms]] > 0 || [dict exists $port_paths [$net getName]]} {
    lappend held_nets [sta::db_net_to_sta $net]
  }
}
set_dont_touch $held_nets

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup is repaired in functional mode, with the test controls held as sign-off holds them there. Otherwise the
# reset bypass from scan_mode, a path of start cells that the repair may not touch, stays the worst end and
# stops the repair early.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The crossings from ring_clk into pix_clk are aimed 1.5 ns inside their bound. The ECO's own target asks 2.0 ns
# of setup in shift mode, where the read-back path into the holding register is the worst, and its slack
# there equals its functional slack under the bound.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk] [expr {$::crossing_bound - 1.5}]
repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -skip_pin_swap
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk] $::crossing_bound
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Hold in both modes
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN)

# Legal places for the repair's cells
detailed_placement
dict for {name item} $statuses {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    utl::error FLW 352 "$name moved during the repair."
  }
}
global_route -end_incremental
unset_dont_touch $start_cells
unset_dont_touch $held_nets
estimate_parasitics -global_routing
report_margins "After repair"
check_placement

# The repair's own cells join the list of added cells
set out [open $::env(ECO_OUT)/added_repair.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} {
    puts $out $name
  }
}
close $out
orfs_write_db $::env(RESULTS_DIR)/eco1_repair.odb
