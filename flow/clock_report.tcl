# Clock tree report: cells by level, insertion and slew at each corner

# One corner a session, since with several loaded the timer mixes their clock arrivals
set corner_name $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner_name]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Parasitics: the extracted ones where given, else the placement estimate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# Insertion is read without derates, as the chip's clock balancing sees it
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "BLOCK"} {
    return 1
  }
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
    && ![string match sg13g2_slgcp* [$master getName]]}]
}

# Tree levels
# Each clock is walked from its port. A cell's level counts the tree cells and gates from the port up to and
# including it, and a sink's level is that of its driver.
foreach clock_port {pix_clk ring_clk} {
  set levels [dict create]
  set sink_levels {}
  set leaves 0
  set gates 0
  set frontier [list [list [[$block findBTerm $clock_port] getNet] 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net level
      set drives_sink 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_sink $iterm]} {
          set drives_sink 1
          lappend sink_levels $level
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
          incr gates
        }
        dict incr levels [expr {$level + 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
      incr leaves $drives_sink
    }
    set frontier $next
  }
  set cells [tcl::mathop::+ 0 {*}[dict values $levels]]
  puts $report [format "tree %-8s %d cells (%d gates), %d leaf nets, %d sinks, levels to a sink %d to %d" \
    $clock_port $cells $gates $leaves [llength $sink_levels] [tcl::mathfunc::min {*}$sink_levels] \
    [tcl::mathfunc::max {*}$sink_levels]]
  set line [format "tree %-8s cells by level:" $clock_port]
  foreach level [lsort -integer [dict keys $levels]] {
    append line " $level:[dict get $levels $level]"
  }
  puts $report $line
}

# Inverters between a clock pin and its port
# The self-test's select registers take the falling edge through an inverter, so their insertion counts from
# the clock's falling edge, half a period after the rising one.
proc clock_inversions {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 150 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      incr inversions
    }
    set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      utl::error FLW 151 "Clock cell [$inst getName] ($master) has no input $input on the clock's path."
    }
    set net [$next getNet]
  }
  return $inversions
}

# Insertion and slew
foreach clock [all_clocks] {
  set name [get_name $clock]
  set half_period [expr {[get_property $clock period] / 2.0}]
  set arrivals [dict create registers {} macros {}]
  set falling {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[clock_inversions $iterm] % 2} {
      set arrival [expr {$arrival - $half_period}]
      lappend falling $arrival
    }
    dict lappend arrivals $kind $arrival
    lappend slews [get_property $pin slew_max_rise]
  }
  if {[llength $falling]} {
    puts $report [format "insertion %-6s %-8s falling-edge registers %d  %.3f to %.3f, from the falling edge" \
      $corner_name $name [llength $falling] [tcl::mathfunc::min {*}$falling] [tcl::mathfunc::max {*}$falling]]
  }
  set registers [dict get $arrivals registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $report [format "insertion %-6s %-8s registers %4d  %.3f to %.3f, mean %.3f" $corner_name $name \
    [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
  if {[llength [dict get $arrivals macros]]} {
    set macros [dict get $arrivals macros]
    puts $report [format "insertion %-6s %-8s macros    %4d  %.3f to %.3f" $corner_name $name \
      [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  puts $report [format "slew      %-6s %-8s largest at a clock pin %.0f ps" $corner_name $name \
    [expr {[tcl::mathfunc::max {*}$slews] * 1e3}]]
}
close $report
