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

# Scan flops by clock, the pix_clk flops that take the falling edge apart
set falling_edge [dict create]
foreach cell [all_registers -cells -fall_clock [get_clocks pix_clk]] {
  dict set falling_edge [get_full_name $cell] 1
}
set pixel_flops {}
set falling_flops {}
set ring_flops {}
foreach cell [all_registers -cells -clock [get_clocks pix_clk]] {
  set inst [sta::sta_to_db_inst $cell]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $falling_edge [get_full_name $cell]]} {
    lappend falling_flops $inst
  } else {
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
set both [llength [lsort -unique [concat $pixel_flops $falling_flops $ring_flops]]]
if {$both != [llength $pixel_flops] + [llength $falling_flops] + [llength $ring_flops]} {
  utl::error FLW 20 "Some scan flops are clocked by both pix_clk and ring_clk."
}
if {$both != $scan_flop_count} {
  utl::error FLW 21 "[expr {$scan_flop_count - $both}] of $scan_flop_count scan flops have no clock."
}

# Chains 0 to 6 take the pix_clk flops in seven slices of the serpentine order, balanced to one flop before
# their ends are chosen.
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

# Chain ends
# The flop that drives a scan output is timed against the port budget from the mean clock arrival and must
# hold a known value after reset. It is therefore taken from the registers that have an asynchronous reset, sit
# on the ungated clock away from the SRAM leaves, and are neither a read register nor a synchronizer stage.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_boxes [$inst getBBox]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cell at the root of a net behind buffers and inverters: "port", "" for an undriven net, or the instance
proc root_of {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : "port"}]
}

proc on_free_clock {flop} {
  return [expr {[root_of [[$flop findITerm CLK] getNet]] eq "port"}]
}

proc has_reset {flop} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 0
  }
  set root [root_of [$reset getNet]]
  return [expr {$root eq "port" || ($root ne "" && ![string match sg13g2_tie* [[$root getMaster] getName]])}]
}

proc can_end_chain {flop sram_boxes clearance} {
  set name [$flop getName]
  if {[string match *first_stage* $name] || [string match *second_stage* $name] || [string match *rd_data_q* $name]} {
    return 0
  }
  if {![has_reset $flop] || ![on_free_clock $flop]} {
    return 0
  }
  lassign [inst_centre $flop] x y
  foreach box $sram_boxes {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
        && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      return 0
    }
  }
  return 1
}

# A chain whose last flop does not fit takes the nearest fitting flop of any chain of its clock. Each such
# move changes two lengths by one flop.
proc end_chains {chains first last sram_boxes clearance} {
  set taken [dict create]
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict set taken [lindex $chains $chain end] 1
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set flops [lindex $chains $chain]
    if {[can_end_chain [lindex $flops end] $sram_boxes $clearance]} {
      continue
    }
    lassign [inst_centre [lindex $flops end]] end_x end_y
    set best ""
    for {set other $first} {$other <= $last} {incr other} {
      foreach flop [lindex $chains $other] {
        if {[dict exists $taken $flop] || ![can_end_chain $flop $sram_boxes $clearance]} {
          continue
        }
        lassign [inst_centre $flop] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < $best_distance} {
          lassign [list $flop $other $distance] best best_chain best_distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 22 "No flop can end chain $chain."
    }
    set donor [lindex $chains $best_chain]
    set index [lsearch -exact $donor $best]
    lset chains $best_chain [lreplace $donor $index $index]
    lset chains $chain [linsert [lindex $chains $chain] end $best]
    dict set taken $best 1
  }
  return $chains
}

# Dead drivers of a scan output
# The netlist holds each scan output low through a tie cell and a buffer until stitching. Once the port has
# moved to its own net, these cells drive nothing and are removed, with every net they leave empty.
proc remove_dead_drivers {net} {
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    set next "NULL"
    if {$driver ne ""} {
      set cell [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$cell getMaster] getName]]} {
        return
      }
      set input [$cell findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The clearance is over half the 140 um channel of a stack, so no flop in a channel ends a chain. One there
# (own_write of a bank multiplexer) was clocked 0.53 ns after the mean once the SRAM clocks were moved.
set end_clearance [expr {80 * $dbu}]
set chains [end_chains $chains 0 [expr {$chain_count - 1}] $sram_boxes $end_clearance]
set chains [end_chains $chains $chain_count $chain_count $sram_boxes $end_clearance]

# Falling-edge flops one place before chain ends
# Between two rising-edge flops, a falling-edge flop takes each bit half a cycle after the first and hands it to the
# second, so it adds no shift cycle. A second one behind it would add a cycle, so each goes alone before the last
# flop of the pix_clk chain whose end is nearest. At the end itself it would drive scan_out with half a cycle, short
# of the functional output budget (-0.774 ns at 175 MHz in a trial), and the chain's last flop keeps the chain-end
# rules above. In a capture the flop ahead of it loses its bit, since the falling-edge flop takes the next one.
if {[llength $falling_flops] > $chain_count} {
  utl::error FLW 27 "[llength $falling_flops] falling-edge flops for $chain_count pix_clk chains."
}
set free_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend free_chains $chain
}
foreach flop $falling_flops {
  lassign [inst_centre $flop] x y
  set best ""
  foreach chain $free_chains {
    lassign [inst_centre [lindex $chains $chain end]] end_x end_y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$best eq "" || $distance < $best_distance} {
      lassign [list $chain $distance] best best_distance
    }
  }
  lset chains $best [linsert [lindex $chains $best] end-1 $flop]
  set free_chains [lsearch -all -inline -not -exact $free_chains $best]
  utl::info FLW 28 "[$flop getName] takes the falling edge and stands before the end of chain $best."
}

set buffer_master [$db findMaster sg13g2_buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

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

  # Scan output through its own buffer
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  set port_net [new_net "scan_out_$chain\_port"]
  $port disconnect
  $port connect $port_net
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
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
