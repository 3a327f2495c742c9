# ECO 1, step 3: the new flops' clock, reset and scan enable from the nearest start nets with a free load

read_db $::env(ECO_OUT)/place.odb
set block [ord::get_db_block]
source $::env(ECO_OUT)/reset_groups.tcl
set max_loads 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A clock net is ungated when buffers and inverters alone lead back to the pix_clk port
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "pix_clk"}]
}

set new_flops {}
set file [open $::env(ECO_OUT)/added.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
close $file

# Candidate nets: where a start flop's pin sits, with the mean place of its loads
proc candidates {flops pin} {
  set nets {}
  foreach flop $flops {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set result {}
  dict for {name net} $nets {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lappend result [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $result
}

proc nearest_free {flop nets max_loads {must 1}} {
  lassign [centre $flop] x y
  set best ""
  foreach item $nets {
    lassign $item net net_x net_y
    if {[load_count $net] >= $max_loads} {
      continue
    }
    set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$must} {
      utl::error FLW 330 "No net with a free load for [$flop getName]."
    }
    return {"" 0}
  }
  return [list $best $best_distance]
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend start_flops $inst
  }
}

# Clock: leaf nets of the ungated pix_clk tree
set clock_nets {}
foreach item [candidates $start_flops CLK] {
  if {[ungated [lindex $item 0]]} {
    lappend clock_nets $item
  }
}
set touched {}
set taps {}
set added_taps {}
set farthest 0
set reach [expr {60 * [$block getDbUnitsPerMicron]}]
set unplaced {}
foreach flop $new_flops {
  set choice [nearest_free $flop $clock_nets $max_loads 0]
  lassign $choice net distance
  if {$net eq "" || $distance > $reach} {
    lappend unplaced $flop
    continue
  }
  [$flop findITerm CLK] connect $net
  dict set touched [$net getName] 1
  dict set taps [[[driver_of $net] getInst] getName] 1
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 331 "[expr {[llength $new_flops] - [llength $unplaced]}] new flops on [dict size $taps] leaf buffers of the ungated pix_clk tree, the farthest [expr {$farthest / 1000.0}] um from its leaf's loads."

# Flops without a free leaf nearby: groups of up to eight, each on a new leaf buffer that hangs from the net
# above an ungated leaf, so it sits at the same depth as the leaves. The net whose driver is nearest is taken,
# because a long branch from it would clock the group late.
set parents {}
foreach item $clock_nets {
  set leaf [[driver_of [lindex $item 0]] getInst]
  set net [[$leaf findITerm A] getNet]
  if {![dict exists $parents [$net getName]]} {
    dict set parents [$net getName] [list $net [[$leaf getMaster] getName]]
  }
}
set parent_nets {}
dict for {name item} $parents {
  lassign $item net master
  lassign [centre [[driver_of $net] getInst]] driver_x driver_y
  lappend parent_nets [list $net $driver_x $driver_y $master]
}
set groups {}
set ordered [lsort -command {apply {{a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ax / 40000 != $bx / 40000 ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
}}} $unplaced]
for {set index 0} {$index < [llength $ordered]} {incr index $max_loads} {
  lappend groups [lrange $ordered $index [expr {$index + $max_loads - 1}]]
}
set tap_index 0
set used_parents {}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set best ""
  foreach item $parent_nets {
    lassign $item net net_x net_y master
    if {[load_count $net] >= $max_loads} {
      continue
    }
    # A net that already feeds a new leaf counts as farther, so the added load is spread over the tree
    set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
    if {[dict exists $used_parents [$net getName]]} {
      set distance [expr {$distance + 150 * [$block getDbUnitsPerMicron]}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 332 "No net of the clock tree has room for a new leaf."
  }
  utl::info FLW 335 "New leaf $tap_index hangs [expr {$best_distance / 1000.0}] um from its driver."
  lassign $best parent_net net_x net_y master
  dict set used_parents [$parent_net getName] 1
  set name eco1_clock_leaf_$tap_index
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block eco1_clock_leaf_net_$tap_index]
  $leaf_net setSigType CLOCK
  [$tap findITerm A] connect $parent_net
  [$tap findITerm X] connect $leaf_net
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf_net
  }
  dict set touched [$parent_net getName] 1
  dict set taps [[[driver_of $parent_net] getInst] getName] 1
  lappend added_taps $name
  incr tap_index
}
utl::info FLW 333 "[llength $unplaced] new flops on $tap_index new leaf buffers."

# Reset: the nets of start registers that share it in the netlist
foreach group $eco_reset_groups {
  lassign $group members peers
  set peer_flops {}
  foreach name $peers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL"} {
      lappend peer_flops $inst
    }
  }
  set reset_nets [candidates $peer_flops RESET_B]
  foreach name $members {
    set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
    lassign [nearest_free $flop $reset_nets $max_loads] net distance
    [$flop findITerm RESET_B] connect $net
    dict set touched [$net getName] 1
  }
}

# Scan enable: the leaf nets of the scan_en tree
set enable_nets [candidates $start_flops SCE]
foreach flop $new_flops {
  lassign [nearest_free $flop $enable_nets $max_loads] net distance
  [$flop findITerm SCE] connect $net
  dict set touched [$net getName] 1
}

# Legal places for the new leaf buffers, every other cell locked
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_taps [$inst getName]] < 0} {
    dict set statuses [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name item} $statuses {
  lassign $item inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location} {
    utl::error FLW 334 "$name moved while the new leaf buffers were placed."
  }
}
foreach name $added_taps {
  [$block findInst $name] setPlacementStatus FIRM
}

set out [open $::env(ECO_OUT)/taps.txt w]
puts $out [join [dict keys $taps] \n]
close $out
set out [open $::env(ECO_OUT)/added_taps.txt w]
puts $out [join $added_taps \n]
close $out
set out [open $::env(ECO_OUT)/touched_clock.txt w]
puts $out [join [dict keys $touched] \n]
close $out
write_db $::env(ECO_OUT)/clock.odb
