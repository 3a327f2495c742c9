# Stage checks on constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Constraints that match nothing
# Each object query of the SDC is wrapped while it is read, so that an empty answer is caught by name.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set result [COMMAND_unchecked {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
if {$::env(CHECK_STAGE) ni {floorplan place}} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename ${command}_unchecked $command
}
foreach query $unmatched {
  fail "SDC query matches nothing: $query"
}

# Unconstrained endpoints
set setup_report $::env(CHECK_REPORT_DIR)/$::env(CHECK_STAGE)_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set setup_text [string trim [read $report]]
close $report
# Spare flops have their clock pins tied low, so they are the only unclocked registers allowed
set findings {}
set spare_clocks 0
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {[regexp {^spare_[0-9]+_flop[0-9]+/CLK$} $line]} {
    incr spare_clocks
  } elseif {![regexp {^Warning: There are [0-9]+ unclocked register/latch pins[.]$} $line]} {
    lappend findings $line
  }
}
if {[llength $findings] > 0} {
  fail "check_setup finds unconstrained or unclocked pins, see $setup_report"
}
if {$spare_clocks > 0} {
  puts "check_setup: $spare_clocks spare flop clock pins tied low"
}

# Macro legality
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "[$inst getName] is off the manufacturing grid at ($x, $y)"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# Supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  fail "$open_supply supply pins in all are not on a supply net"
}
# Globally placed cells sit off the rows, so after placement only the grid and the SRAMs are checked.
set grid_scope [expr {$::env(CHECK_STAGE) eq "place" ? {-floorplanning} : {}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope \
      -error_file $::env(CHECK_REPORT_DIR)/$::env(CHECK_STAGE)_$net.grid.rpt} message]} {
    fail "check_power_grid on $net: $message"
  }
}

# Timing at the slow corner
if {$::env(CHECK_STAGE) eq "place"} {
  estimate_parasitics -placement
  set timing $::env(CHECK_REPORT_DIR)/place_timing.rpt
  report_worst_slack -max > $timing
  report_tns >> $timing
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end >> $timing
  report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {fanout capacitance slew} >> $timing
}

write_def $::env(CHECK_DEF)

if {[llength $failures] > 0} {
  utl::error FLW 30 "$::env(CHECK_STAGE) fails [llength $failures] checks."
}
utl::info FLW 31 "$::env(CHECK_STAGE) passes its checks."
