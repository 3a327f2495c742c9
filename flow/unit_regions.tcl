# Placement regions for the threshold lanes, the ring slice and the self-test controller

# Off for a trial placement that shows where the units settle by themselves
if {!$::env(UNIT_REGIONS)} {
  utl::info FLW 122 "Unit regions are off (UNIT_REGIONS = $::env(UNIT_REGIONS))."
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit of every cell
# A register or clock gate carries its unit's top-level instance name in its own. Any other cell belongs to a unit
# when the nearest named cells that it feeds and that feed it are both that unit's. Logic between two units, such as
# a lane's lookup in the coefficient store's registers, is left to the placer.
proc nearest_named {named forward} {
  set unit_of $named
  set queue [dict keys $named]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || ($forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {($forward ? [$other isInputSignal] : [$other isOutputSignal])
            && ![dict exists $unit_of $cell] && [[$cell getMaster] getType] eq "CORE"} {
          dict set unit_of $cell $unit
          lappend queue $cell
        }
      }
    }
  }
  return $unit_of
}

set named [dict create]
foreach inst [$block getInsts] {
  set dot [string first . [$inst getName]]
  if {$dot > 0} {
    dict set named $inst [string range [$inst getName] 0 [expr {$dot - 1}]]
  }
}
set feeds [nearest_named $named 0]
set fed_by [nearest_named $named 1]
set unit_of [dict filter $feeds script {inst unit} {
  expr {[dict exists $fed_by $inst] && [dict get $fed_by $inst] eq $unit}
}]

# Movable cells and their area by unit
set members [dict create]
set area [dict create]
dict for {inst unit} $unit_of {
  set master [$inst getMaster]
  if {[$inst isFixed] || [$master getType] ne "CORE"} {
    continue
  }
  dict lappend members $unit $inst
  dict incr area $unit [expr {[$master getWidth] * [$master getHeight]}]
}
# Each stack's self-test port and compare units form one group
foreach lane {0 1} {
  set unit u_lane${lane}_memory_test
  foreach part {port compare} {
    set name u_lane${lane}_memory_test_$part
    if {[dict exists $members $name]} {
      foreach inst [dict get $members $name] {
        dict lappend members $unit $inst
      }
      dict incr area $unit [dict get $area $name]
    }
  }
}
foreach unit {u_lane0_threshold u_lane1_threshold u_ring_slice u_memory_test u_lane0_memory_test u_lane1_memory_test} {
  if {![dict exists $members $unit]} {
    utl::error FLW 121 "No movable cell of $unit was found."
  }
}

# Room for a unit at the placement density, and a tenth more for the taps and port registers in its box
set density $::env(PLACE_DENSITY)
set room [dict map {unit cell_area} $area {expr {1.1 * $cell_area / double($dbu) / $dbu / $density}}]

# Box around the pins of the ports that match a pattern, in um
proc pins_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
      set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
      set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
      set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set boxes [dict create]

# Threshold lanes at their flag pins
# The placer left lane 0 about 800 um west of its flag registers, so that its last stage crossed the east half in
# one cycle. Each lane stands against the east edge, lane 0 above and lane 1 below the line between the two flag
# groups, so that the long way from the front end ends in stage 3 instead.
set split [expr {([lindex [pins_box flag1_*] 3] + [lindex [pins_box flag0_*] 1]) / 2}]
set height [expr {min(sqrt([dict get $room u_lane1_threshold]), $split - $core_y0)}]
set width [expr {[dict get $room u_lane1_threshold] / $height}]
dict set boxes u_lane1_threshold [list [expr {$core_x1 - $width}] [expr {$split - $height}] $core_x1 $split]
set side [expr {sqrt([dict get $room u_lane0_threshold])}]
dict set boxes u_lane0_threshold [list [expr {$core_x1 - $side}] $split $core_x1 [expr {$split + $side}]]

# Ring slice under its pins
# With the lanes at the east edge, the coefficient store followed them, the read-back responder followed the
# store, and the ring slice followed the responder to about 580 um east of the ring pins. The slice stands against
# the north edge under the ring group, clear of the SRAM keep-outs to the west and inside the core to the east.
set keepout_x1 [expr {[tcl::mathfunc::max {*}[lmap blockage [$block getBlockages] {
  [$blockage getBBox] xMax
}]] / double($dbu)}]
lassign [pins_box ring_*] pins_x0 pins_y0 pins_x1
set side [expr {sqrt([dict get $room u_ring_slice])}]
set x0 [expr {min(max(($pins_x0 + $pins_x1 - $side) / 2, $keepout_x1), $core_x1 - $side)}]
dict set boxes u_ring_slice [list $x0 [expr {$core_y1 - $side}] [expr {$x0 + $side}] $core_y1]

# Self-test controller in the band between the stacks
# Without a region the controller settled east of the stacks, once beside lane 1's channel mouth and once with the
# fit engine, 500 um from one stack. Its operations go to both stacks' port units and its mismatches come from their
# compare units, so it stands in the band, at MEMORY_TEST_REGION_AT along the stacks from their west end (0 there,
# 1 at their east end). Its always-on clock sinks (its gate and the request's synchronizer) then join the tree's
# branches that the units beside them already use.
set stacks_x0 Inf
set stacks_x1 -Inf
set south_y1 -Inf
set north_y0 Inf
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach sram $srams {
  set box [$sram getBBox]
  set stacks_x0 [expr {min($stacks_x0, [$box xMin] / double($dbu))}]
  set stacks_x1 [expr {max($stacks_x1, [$box xMax] / double($dbu))}]
  if {([$box yMin] + [$box yMax]) / 2.0 / $dbu < $middle_y} {
    set south_y1 [expr {max($south_y1, [$box yMax] / double($dbu))}]
  } else {
    set north_y0 [expr {min($north_y0, [$box yMin] / double($dbu))}]
  }
}
set band_y0 [expr {$south_y1 + $::env(HALO_OUTER)}]
set band_y1 [expr {$north_y0 - $::env(HALO_OUTER)}]
# The band's density cap (floorplan.tcl) leaves that share of its rows to the placer
set band_room [expr {[dict get $room u_memory_test] * $density / ($::env(CENTRE_BAND_DENSITY) / 100.0)}]
set height [expr {$band_y1 - $band_y0}]
set width [expr {$band_room / $height}]
set span_x0 [expr {$stacks_x0 + $::env(HALO_OUTER) + $width / 2}]
set span_x1 [expr {$stacks_x1 - $::env(HALO_OUTER) - $width / 2}]
set centre_x [expr {$span_x0 + $::env(MEMORY_TEST_REGION_AT) * ($span_x1 - $span_x0)}]
set centre_y [expr {($band_y0 + $band_y1) / 2}]
dict set boxes u_memory_test [list [expr {$centre_x - $width / 2}] [expr {$centre_y - $height / 2}] \
  [expr {$centre_x + $width / 2}] [expr {$centre_y + $height / 2}]]

# Self-test port and compare units in their stack's channel
# From the band, the test address and data buses reached the pins that face the channel through the 20 um gap
# between the count and sum macros of bank 1, which filled it (114% of its tracks at global route), and the clock
# leaf of the read registers beside that gap came 0.26 ns late on the routed wires, which took the derivative's
# clock skew to 0.375 ns. Each stack's units therefore stand in its channel, halfway along it, where every test
# pin is within reach of the channel's own tracks. On the 2.2:1 outline the units settle beside their stacks by
# themselves, and MEMORY_TEST_PORT_REGIONS is 0 there.
foreach lane [expr {$::env(MEMORY_TEST_PORT_REGIONS) ? {0 1} : {}}] {
  set rows {}
  foreach sram $srams {
    if {[string match u_lane${lane}_* [$sram getName]]} {
      set box [$sram getBBox]
      lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  set channel_y0 [expr {[lindex $rows 0 1] + $::env(HALO_CHANNEL)}]
  set channel_y1 [expr {[lindex $rows end 0] - $::env(HALO_CHANNEL)}]
  set channel_room [expr {[dict get $room u_lane${lane}_memory_test] * $density / ($::env(CHANNEL_DENSITY) / 100.0)}]
  set height [expr {$channel_y1 - $channel_y0}]
  set width [expr {$channel_room / $height}]
  set centre_x [expr {($stacks_x0 + $stacks_x1) / 2}]
  dict set boxes u_lane${lane}_memory_test [list [expr {$centre_x - $width / 2}] $channel_y0 \
    [expr {$centre_x + $width / 2}] $channel_y1]
}

# Regions and their groups
# The global placer keeps a region's cells inside it and all other cells out, whatever the region type. The regions
# are released before detailed placement (pre_resize.tcl), so that repair and the clock tree may use their room.
dict for {unit box} $boxes {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  utl::info FLW 120 [format "Region %s at (%.0f, %.0f) to (%.0f, %.0f) um holds %d cells of %.0f um2." \
    $unit $x0 $y0 $x1 $y1 [llength [dict get $members $unit]] [expr {[dict get $area $unit] / double($dbu) / $dbu}]]
}
