# Hand-off views of the final layout, one job a session: layout, sdc, model or report

set job $::env(VIEWS_JOB)
set out $::env(VIEWS_OUT)

# Libraries of one corner
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Abstract and nominal parasitics
if {$job eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/kasungu_ate.lef

  extract_parasitics -ext_model_file $::env(VIEWS_RULES)
  write_spef $out/nominal.spef
  exit
}

# Constraints on extracted wires
# The SPEF is read ahead of the SDC because the port budgets are placed at the mean clock arrival, which the
# SDC measures when it is read.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$job eq "sdc"} {
  write_sdc -digits 4 $out/kasungu_ate_$::env(VIEWS_MODE).sdc
  exit
}

# Timing model
# The model would otherwise count the source latency into every arc.
if {$job eq "model"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEWS_MODEL) -cell_name kasungu_ate $out/$::env(VIEWS_MODEL).lib
  exit
}

# Figures for the chip team, at one corner
set report [open $::env(VIEWS_REPORT)/$::env(VIEWS_CORNER).txt w]
puts $report "corner $::env(VIEWS_CORNER)"
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {}
set spans {}
set worst {}
set port_registers {}

# Pins by edge and layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge north
    }
    set group [regsub {\[\d+\]$} $name {}]
    dict set edges $name $edge
    dict lappend spans $edge,$group,[[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
  }
}
dict for {key centres} $spans {
  lassign [split $key ,] edge group layer
  set xs [lmap {x y} $centres { set x }]
  set ys [lmap {x y} $centres { set y }]
  puts $report [format "pins %-5s %-16s %-7s %3d  x %8.2f to %8.2f  y %8.2f to %8.2f" $edge $group $layer \
    [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Port slack by edge, under the block's own constraints
# The worst path of every port gives both its slack and the register that takes or drives it.
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set input [expr {[get_property $port direction] eq "input"}]
  set interface [regsub {\[\d+\]$} $name {}]
  set interface [regsub {[01]?_t(data|valid|user|last)$} $interface {}]
  set interface [regsub {_(data|valid|first)$} $interface {}]
  foreach delay {max min} {
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set group "[dict get $edges $name] $interface"
      set clock [get_property $end endpoint_clock]
      if {$clock ne "" && ![string match *_rst_n $name]} {
        append group " [get_name $clock]"
      }
      set slack [get_property $end slack]
      if {![dict exists $worst $group $delay] || $slack < [dict get $worst $group $delay]} {
        dict set worst $group $delay $slack
      }
      set pin [get_property $end [expr {$input ? "endpoint" : "startpoint"}]]
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach group [lsort [dict keys $worst]] {
  set line [format "slack %-24s" $group]
  foreach {delay check} {max setup min hold} {
    if {[dict exists $worst $group $delay]} {
      append line [format "  %s %7.3f" $check [dict get $worst $group $delay]]
    } else {
      append line [format "  %s %7s" $check --]
    }
  }
  puts $report $line
}

# Clock insertion from the clock port to every clock pin
# Derating is taken off, because the chip applies its own. The driving cell of the SDC stays on the clock port,
# so the port's edge is as slow as sign-off has it.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create registers {} macros {} ports {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[$block findInst [get_full_name $cell]] getMaster]
    set kind [expr {[$master isBlock] ? "macros" : "registers"}]
    set times [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    dict lappend arrivals $kind {*}$times
    if {[dict exists $port_registers [get_full_name $cell]]} {
      dict lappend arrivals ports {*}$times
    }
  }
  set registers [dict get $arrivals registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $report [format "insertion %-8s mean %.3f over %d registers" $name $mean [expr {[llength $registers] / 2}]]
  dict for {kind times} $arrivals {
    if {![llength $times]} continue
    puts $report [format "insertion %-8s %-9s %4d pins  %.3f to %.3f" $name $kind [expr {[llength $times] / 2}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $report
