# Scan chains by location, and the scan_en tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order: columns of the given width, up one column and down the next
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc net_of {pin_name} {
  set port [[ord::get_db_block] findBTerm $pin_name]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create [ord::get_db_block] $pin_name]
  }
  return [$port getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Scan flops by clock
set pixel_flops {}
set ring_flops {}
foreach cell [all_registers -cells -clock [get_clocks pix_clk]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend pixel_flops $inst
  }
}
foreach cell [all_registers -cells -clock [get_clocks ring_clk]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend ring_flops $inst
  }
}

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
set both [llength [lsort -unique [concat $pixel_flops $ring_flops]]]
if {$both != [llength $pixel_flops] + [llength $ring_flops]} {
  utl::error FLW 20 "Some scan flops are clocked by both pix_clk and ring_clk."
}
if {$both != $scan_flop_count} {
  utl::error FLW 21 "[expr {$scan_flop_count - $both}] of $scan_flop_count scan flops have no clock."
}

# Chains 0 to 6 take the pix_clk flops in seven slices of the serpentine order, balanced to one flop.
set chain_count $::env(SCAN_CHAINS)
set ordered [serpentine $pixel_flops [expr {40 * $dbu}]]
set chains {}
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend chains [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}
lappend chains [serpentine $ring_flops [expr {40 * $dbu}]]

# A synchronizer's first stage may go metastable, so it never drives a scan output.
proc move_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 22 "A chain holds only synchronizer first stages."
  }
  set flop [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $flop]
}

set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [move_off_end [lindex $chains $chain]]
  lset chains $chain $flops

  # Scan input through its own buffer beside the port, kept from the repairs, which may remove a buffer
  set port [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_$chain\_buffer"]
  [$input_buffer findITerm A] connect [net_of "scan_in\[$chain\]"]
  set previous [new_net "scan_in_$chain\_chain"]
  [$input_buffer findITerm X] connect $previous
  set pin_box [$port getBBox]
  $input_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $input_buffer setPlacementStatus PLACED
  $input_buffer setDoNotTouch 1

  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # Scan output through its own buffer, freed from the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set port_net [new_net "scan_out_$chain\_port"]
  $port connect $port_net
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}
        && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_$chain\_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign [inst_centre [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
set pixel_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$pixel_lengths]
set shortest [tcl::mathfunc::min {*}$pixel_lengths]
if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > $::env(SCAN_BALANCE_PCT)} {
  utl::error FLW 23 "pix_clk chains are not balanced: $pixel_lengths."
}
utl::info FLW 24 "Scan chains of $lengths flops."

# scan_en tree
# Each level groups the loads of the level below in the serpentine order, at most SCAN_ENABLE_FANOUT to a
# buffer, and the port buffer drives the top level. The tree hangs on the net of the SCE pins, because
# placement has already put a buffer on the port.
set fanout $::env(SCAN_ENABLE_FANOUT)
set enable_net [[[lindex $chains 0 0] findITerm SCE] getNet]
foreach flops $chains {
  foreach flop $flops {
    if {[[$flop findITerm SCE] getNet] ne $enable_net} {
      utl::error FLW 26 "[$flop getName] takes its scan enable from another net than scan_en."
    }
  }
}
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set tree_master [$db findMaster sg13g2_buf_4]
set level 0
while {[llength $loads] > $fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set column [expr {$x / (100 * $dbu)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set drivers {}
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
    set group [lrange $sorted $first [expr {$first + $fanout - 1}]]
    set index [llength $drivers]
    set net [new_net "scan_en_l$level\_$index"]
    set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_l$level\_$index"]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net

    # The middle of a group can fall on an SRAM, so the buffer goes to the load nearest to it.
    set middle_x [expr {$sum_x / [llength $group]}]
    set middle_y [expr {$sum_y / [llength $group]}]
    set nearest ""
    foreach item $group {
      lassign [inst_centre [[lindex $item 2] getInst]] x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set location [list $x $y]
      }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
utl::info FLW 25 "scan_en tree of $level levels."

global_connect
