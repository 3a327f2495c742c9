# Outline, SRAM stacks, keep-outs and pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAMs by lane, kind and bank
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {lane([01])_(count|sum)_bank([01])} [$inst getName] -> lane kind bank]} {
    utl::error FLW 1 "Macro [$inst getName] ([$master getName]) belongs to no SRAM stack."
  }
  if {![string match RM_IHPSG13_2P_* [$master getName]]} {
    utl::error FLW 2 "Macro [$inst getName] has master [$master getName], not a two-port SRAM."
  }
  dict set srams $lane $kind $bank $inst
}
foreach lane {0 1} {
  foreach kind {count sum} {
    foreach bank {0 1} {
      if {![dict exists $srams $lane $kind $bank]} {
        utl::error FLW 3 "SRAM of lane $lane, $kind bank $bank is missing."
      }
    }
  }
}

set count_master [[dict get $srams 0 count 0] getMaster]
set sum_master [[dict get $srams 0 sum 0] getMaster]
set count_width [expr {[$count_master getWidth] / double($dbu)}]
set sum_width [expr {[$sum_master getWidth] / double($dbu)}]
set sram_height [expr {[$sum_master getHeight] / double($dbu)}]

# Stack geometry of the level
set halo_outer $::env(HALO_OUTER)
set halo_channel $::env(HALO_CHANNEL)
set channel $::env(STACK_CHANNEL)
set west_column $::env(STACK_WEST_COLUMN)
set centre_band_min 60.0
set east_min 400.0
set stack_width [expr {$count_width + $halo_outer + $sum_width}]
set stack_height [expr {2 * $sram_height + $channel}]

# Outline from the cell area
# Flops are counted at the area of their scan twins, because scan_swap.tcl swaps them right after this step.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_area / $core_width}]

set core_width_min [expr {$west_column + $stack_width + $halo_outer + $east_min}]
set core_height_min [expr {2 * $stack_height + 2 * $halo_outer + $centre_band_min}]
if {$core_width < $core_width_min || $core_height < $core_height_min} {
  utl::warn FLW 4 [format "Outline %.1f x %.1f um is below the stacks' minimum %.1f x %.1f um and is enlarged." \
    $core_width $core_height $core_width_min $core_height_min]
  set core_width [expr {max($core_width, $core_width_min)}]
  set core_height [expr {max($core_height, $core_height_min)}]
}

set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The level's outline is frozen: the derivation above is kept as the record and a check
lassign $::env(FROZEN_CORE_UM) frozen_width frozen_height
if {abs($frozen_width - $core_width) > 0.01 || abs($frozen_height - $core_height) > 0.01} {
  utl::warn FLW 6 [format "The cells would now give a core of %.2f x %.2f um; the frozen %.2f x %.2f um is kept." \
    $core_width $core_height $frozen_width $frozen_height]
}
set core_width $frozen_width
set core_height $frozen_height
set margin $::env(CORE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {ceil(($core_x1 + $margin) / $site_width) * $site_width}]
set die_y1 [expr {ceil(($core_y1 + $margin) / $row_height) * $row_height}]
lassign $::env(FROZEN_DIE_UM) frozen_die_x1 frozen_die_y1
if {abs($frozen_die_x1 - $die_x1) > 0.001 || abs($frozen_die_y1 - $die_y1) > 0.001} {
  utl::error FLW 7 [format "The core and margin give a die of %.2f x %.2f um, not the level's %.2f x %.2f um." \
    $die_x1 $die_y1 $frozen_die_x1 $frozen_die_y1]
}

utl::info FLW 5 [format "Cells %.0f um2 (scan flops), SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site [$site getName]
source $::env(MAKE_TRACKS)

# SRAM stacks
# Each stack has bank 0 on top (R0, pins down) and bank 1 below it (MX, pins up), so both pin edges face the
# channel. Lane 0 sits on the north edge and lane 1 on the south edge.
set count_x [expr {$core_x0 + $west_column}]
set sum_x [expr {$count_x + $count_width + $halo_outer}]
set count_x [expr {round($count_x / $site_width) * $site_width}]
set sum_x [expr {ceil($sum_x / $site_width) * $site_width}]
set stack_bottom [dict create 0 [expr {$core_y1 - $stack_height}] 1 $core_y0]

set keepouts {}
set channels {}
foreach lane {0 1} {
  set lower_y [dict get $stack_bottom $lane]
  set upper_y [expr {$lower_y + $sram_height + $channel}]
  foreach {kind x width} [list count $count_x $count_width sum $sum_x $sum_width] {
    place_macro -macro_name [[dict get $srams $lane $kind 0] getName] \
      -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $srams $lane $kind 1] getName] \
      -location [list $x $lower_y] -orientation MX -exact
    lappend keepouts [list [expr {$x - $halo_outer}] [expr {$upper_y - $halo_channel}] \
      [expr {$x + $width + $halo_outer}] [expr {$upper_y + $sram_height + $halo_outer}]]
    lappend keepouts [list [expr {$x - $halo_outer}] [expr {$lower_y - $halo_outer}] \
      [expr {$x + $width + $halo_outer}] [expr {$lower_y + $sram_height + $halo_channel}]]
  }
  lappend channels [list $count_x [expr {$lower_y + $sram_height + $halo_channel}] \
    [expr {$sum_x + $sum_width}] [expr {$upper_y - $halo_channel}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# Halos
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Channel density
# The channels are capped below the placement density, so that the accumulate pipelines, which the SRAM pins
# pull in, fill them and the rest of the logic settles in the centre band and the east half. The caps serve
# global placement only and are made soft before detailed placement (pre_resize.tcl).
set channel_density $::env(CHANNEL_DENSITY)
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setMaxDensity $channel_density
}

# Centre band density
# Between the stacks the band is a tunnel whose only ways out run east over the band itself, so every cell that
# the placer parks there from the east half brings its wires along. The band is capped west of the stacks'
# east edge, which leaves room for the front end at the pixel pins and keeps the rest east.
set centre_y0 [expr {$core_y0 + $stack_height + $halo_outer}]
set centre_y1 [expr {$core_y1 - $stack_height - $halo_outer}]
set band [odb::dbBlockage_create $block [to_dbu $core_x0] [to_dbu $centre_y0] \
  [to_dbu [expr {$sum_x + $sum_width + $halo_outer}]] [to_dbu $centre_y1]]
$band setMaxDensity $::env(CENTRE_BAND_DENSITY)

# Pins from the pin plan
# Every port has its edge, layer, track and order in flow/pin_plan.csv. The pins are fixed (FIRM) here, so that
# no later step moves them, and the floorplan stops on any port that the plan leaves out or misplaces.
source [file join [file dirname $::env(PIN_PLAN)] pin_plan.tcl]
set plan [read_pin_plan $::env(PIN_PLAN)]
set tech [$db getTech]
set north_x0 [expr {max($die_x1 / 2.0, $sum_x + $sum_width + $halo_outer)}]
set windows [dict create \
  west [list $centre_y0 $centre_y1 HORIZONTAL] \
  east [list $core_y0 $core_y1 HORIZONTAL] \
  north [list $north_x0 [expr {$die_x1 - $margin}] VERTICAL]]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach port $ports {
  if {![dict exists $plan $port]} {
    utl::error FLW 80 "Port $port is missing from the pin plan."
  }
}
dict for {port entry} $plan {
  if {$port ni $ports} {
    utl::error FLW 81 "The pin plan names $port, which the netlist does not have."
  }
}

set edge_pins [dict create west {} east {} north {}]
dict for {port entry} $plan {
  lassign $entry order edge layer position
  if {![dict exists $windows $edge]} {
    utl::error FLW 82 "Port $port is planned on the $edge edge, which takes no pins."
  }
  lassign [dict get $windows $edge] low high direction
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING" || [$tech_layer getDirection] ne $direction} {
    utl::error FLW 83 "Port $port is planned on $layer, which is no $direction routing layer."
  }
  if {$position <= $low || $position >= $high} {
    utl::error FLW 84 [format "Port %s at %.2f um lies outside the %s window %.2f to %.2f um." \
      $port $position $edge $low $high]
  }
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  if {[to_dbu $position] ni $tracks} {
    utl::error FLW 85 "Port $port at $position um is off the $layer track grid."
  }
  dict lappend edge_pins $edge [list $position $order $port $tech_layer]
}

# Order along each edge, and room between neighbours
dict for {edge pins} $edge_pins {
  set index 0
  set previous {}
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin position order port tech_layer
    if {$order != $index} {
      utl::error FLW 86 "Port $port is planned as number $order on the $edge edge, but lies at number $index."
    }
    if {$previous ne ""} {
      lassign $previous previous_position previous_port previous_layer
      set room [expr {([$tech_layer getWidth] + [$tech_layer getSpacing]) / double($dbu)}]
      if {$previous_layer eq $tech_layer && $position - $previous_position < $room - 1e-6} {
        utl::error FLW 87 "Pins $previous_port and $port overlap or stand closer than $room um."
      }
    }
    set previous [list $position $port $tech_layer]
    incr index
  }
}

# Pin shapes at the minimum width, 0.72 um long, which meets the layers' minimum area
set pin_length 0.72
dict for {port entry} $plan {
  lassign $entry order edge layer position
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  switch $edge {
    west {
      set location [list [expr {$pin_length / 2}] $position]
      set size [list $pin_length $width]
    }
    east {
      set location [list [expr {$die_x1 - $pin_length / 2}] $position]
      set size [list $pin_length $width]
    }
    north {
      set location [list $position [expr {$die_y1 - $pin_length / 2}]]
      set size [list $width $pin_length]
    }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
    set box [lindex [$bpin getBoxes] 0]
    set centre [expr {$edge eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {$centre != [to_dbu $position]} {
      utl::error FLW 88 "Port $port was placed at [expr {$centre / double($dbu)}] um, not at $position um."
    }
  }
}
utl::info FLW 89 "[dict size $plan] pins placed from the pin plan."
