# Clock gates at their registers, ahead of the clock tree

# A gate whose registers spread wider than CLOCK_GATE_REACH is copied once for each cluster of its registers, and
# every gate or copy is placed at the centre of the registers it drives. The gated subtrees are then short and of
# about one depth, and the ungated trunk brings the clock to each cluster. A copy shares the gate's enable, test
# enable and clock nets, so it gates exactly as the gate does.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clusters of points by k-means, seeded evenly along the longer side of their box: returns centres and members
proc clusters {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {($k + 0.5) / $count}]
    if {$x_high - $x_low >= $y_high - $y_low} {
      lappend centres [list [expr {$x_low + $share * ($x_high - $x_low)}] [expr {($y_low + $y_high) / 2.0}]]
    } else {
      lappend centres [list [expr {($x_low + $x_high) / 2.0}] [expr {$y_low + $share * ($y_high - $y_low)}]]
    }
  }
  for {set round 0} {$round < 25} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set nearest 0
      set nearest_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] x y
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $k
          set nearest_distance $distance
        }
      }
      lset members $nearest [concat [lindex $members $nearest] $index]
      incr index
    }
    set centres {}
    foreach group $members {
      set x 0.0
      set y 0.0
      foreach member $group {
        set x [expr {$x + [lindex $points $member 0]}]
        set y [expr {$y + [lindex $points $member 1]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$x / $size}] [expr {$y / $size}]]
    }
  }
  return [list $centres $members]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set points [lmap sink $sinks {pin_centre $sink}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [expr {max(1, int(ceil($span / $reach)), int(ceil(double([llength $sinks]) / $::env(CLOCK_GATE_REGISTERS))))}]
  # More clusters while one holds more than CLOCK_GATE_REGISTERS, fewer while one holds fewer than a leaf's eight
  set tried {}
  while {1} {
    lassign [clusters $points $count] centres members
    dict set tried $count 1
    set sizes [lmap group $members {llength $group}]
    if {[tcl::mathfunc::max {*}$sizes] > $::env(CLOCK_GATE_REGISTERS) && ![dict exists $tried [expr {$count + 1}]]} {
      incr count
    } elseif {$count > 1 && [tcl::mathfunc::min {*}$sizes] < 8 && ![dict exists $tried [expr {$count - 1}]]} {
      incr count -1
    } else {
      break
    }
  }

  set copies 0
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} {
      continue
    }
    if {$copies == 0} {
      set cell $gate
      set net $gated_net
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
      foreach pin {GATE SCE CLK VDD VSS} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copies"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
    }
    foreach member $group {
      set sink [lindex $sinks $member]
      if {[$sink getNet] ne $net} {
        $sink disconnect
        $sink connect $net
      }
    }
    lassign [lindex $centres $k] x y
    set master [$cell getMaster]
    $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $cell setPlacementStatus PLACED
    incr copies
  }
  utl::info FLW 70 [format "Clock gate %s: %d registers over %.0f um, %d placed at their clusters." \
    [$gate getName] [llength $sinks] [expr {$span / $dbu}] $copies]
}

# SRAM test clock pins off the tree
# A_BIST_CLK and B_BIST_CLK carry the same clock as A_CLK and B_CLK (post_cts.tcl joins them there), so the tree
# builder does not see them. Taken for sinks of their own, the 16 pins deepened the root tree by two levels and
# added about 0.35 mW of clock power at 140 MHz.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin_name {A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}
