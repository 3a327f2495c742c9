# Spare cell groups for metal-only changes

# Each group holds one fixed mix of cells with every input tied and every output open. The groups cover the free
# standard-cell area on a grid derived from the outline (specification, section Spare cells), so that every cell
# of the design lies within SPARE_REACH of a group. They are added after the scan stitch, so no chain takes the
# spare flops, and before the repairs, which leave the held logic and the kept tie nets alone.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group mix: name in the group, master, and the value of each tied input
set spare_mix {
  flop0 sg13g2_sdfrbpq_1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 1}
  flop1 sg13g2_sdfrbpq_1 {D 0 SCD 0 SCE 0 CLK 0 RESET_B 1}
  nand0 sg13g2_nand2_2 {A 0 B 0}
  nand1 sg13g2_nand2_2 {A 0 B 0}
  nor0 sg13g2_nor2_2 {A 0 B 0}
  nor1 sg13g2_nor2_2 {A 0 B 0}
  inv0 sg13g2_inv_2 {A 0}
  inv1 sg13g2_inv_2 {A 0}
  mux sg13g2_mux2_2 {A0 0 A1 0 S 0}
  xor sg13g2_xor2_1 {A 0 B 0}
  xnor sg13g2_xnor2_1 {A 0 B 0}
  aoi sg13g2_a21oi_2 {A1 0 A2 0 B1 0}
  oai sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
  buf sg13g2_buf_4 {A 0}
}
set tie_fanout $::env(SPARE_TIE_FANOUT)
set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_REACH_MARGIN)}]

# Free rectangles: the core split into slabs at the keep-outs' edges, each slab's free spans, and neighbouring
# slabs with the same spans joined
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set edges [list [$core xMin] [$core xMax]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend edges [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
}
set edges [lsort -integer -unique $edges]
set slabs {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  set x0 [lindex $edges [expr {$index - 1}]]
  set x1 [lindex $edges $index]
  set spans [list [list [$core yMin] [$core yMax]]]
  foreach keepout [lsort -integer -index 1 $keepouts] {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 >= $x1 || $kx1 <= $x0} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sy0 sy1
      if {$ky0 > $sy0} {
        lappend cut [list $sy0 [expr {min($sy1, $ky0)}]]
      }
      if {$ky1 < $sy1} {
        lappend cut [list [expr {max($sy0, $ky1)}] $sy1]
      }
    }
    set spans [lsearch -all -inline -not -exact $cut {}]
  }
  set spans [lmap span $spans {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
  if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $spans} {
    lset slabs end 1 $x1
  } else {
    lappend slabs [list $x0 $x1 $spans]
  }
}
set regions {}
foreach slab $slabs {
  lassign $slab x0 x1 spans
  foreach span $spans {
    lappend regions [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
  }
}

# Staggered rows over one rectangle: m rows along its length, n points in the even rows and n + 1 in the odd ones,
# half a pitch apart. With a half pitch a and a row pitch dy, the farthest point of the inside lies (a + dy) / 2
# from a group and the farthest point of an edge lies a + e from one, e being the outer rows' distance to the edge.
# The row count that needs the fewest points wins.
proc staggered_rows {length width reach} {
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    if {$rows == 1} {
      set half_pitch [expr {$reach - $width / 2.0}]
    } else {
      set half_pitch [expr {(2.0 * $rows * $reach - $width) / ($rows + 1)}]
    }
    set half_pitch [expr {min($half_pitch, $reach)}]
    if {$half_pitch <= 0} {
      continue
    }
    set points [expr {int(ceil($length / (2.0 * $half_pitch)))}]
    if {$rows == 1} {
      set count $points
    } else {
      set count [expr {($rows + 1) / 2 * $points + $rows / 2 * ($points + 1)}]
    }
    if {$best eq "" || $count < [lindex $best 0]} {
      set best [list $count $rows $points]
    }
  }
  return $best
}

proc region_points {region reach} {
  lassign $region x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set along_x [staggered_rows $width $height $reach]
  set along_y [staggered_rows $height $width $reach]
  if {[lindex $along_y 0] < [lindex $along_x 0]} {
    set transposed 1
    lassign $along_y count rows points
    set length $height
    set across $width
  } else {
    set transposed 0
    lassign $along_x count rows points
    set length $width
    set across $height
  }
  set pitch [expr {double($length) / $points}]
  set half_pitch [expr {$pitch / 2.0}]
  if {$rows == 1} {
    set offsets [list [expr {$across / 2.0}]]
  } else {
    set edge [expr {min($reach - $half_pitch, $across / 2.0)}]
    set row_pitch [expr {($across - 2.0 * $edge) / ($rows - 1)}]
    set offsets {}
    for {set row 0} {$row < $rows} {incr row} {
      lappend offsets [expr {$edge + $row * $row_pitch}]
    }
  }
  set result {}
  set row 0
  foreach offset $offsets {
    if {$row % 2 == 0} {
      for {set index 0} {$index < $points} {incr index} {
        lappend result [list [expr {($index + 0.5) * $pitch}] $offset]
      }
    } else {
      for {set index 0} {$index <= $points} {incr index} {
        lappend result [list [expr {$index * $pitch}] $offset]
      }
    }
    incr row
  }
  set placed {}
  foreach point $result {
    lassign $point along side
    if {$transposed} {
      lappend placed [list [expr {$x0 + round($side)}] [expr {$y0 + round($along)}]]
    } else {
      lappend placed [list [expr {$x0 + round($along)}] [expr {$y0 + round($side)}]]
    }
  }
  return $placed
}

# Design cells after global placement, for the groups' reach
set design_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend design_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc holds_cells {x y reach centres} {
  foreach centre $centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# A point whose reach holds no cell of the design (empty corners of the east half) gets no group
set points {}
set empty 0
foreach region $regions {
  set region_points [region_points $region [expr {$reach * $dbu}]]
  set kept {}
  foreach point $region_points {
    if {[holds_cells {*}$point [expr {$reach * $dbu}] $design_centres]} {
      lappend kept $point
    } else {
      incr empty
    }
  }
  set region_points $kept
  lassign $region x0 y0 x1 y1
  utl::info FLW 140 [format "Spare region %.2f %.2f %.2f %.2f um: %d groups." \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [llength $region_points]]
  foreach point $region_points {
    lappend points [concat $point $region]
  }
}
set grid_points [expr {[llength $points] + $empty}]
if {$grid_points != $::env(SPARE_GRID_POINTS)} {
  utl::error FLW 145 "The spare grid has $grid_points points, the level's description $::env(SPARE_GRID_POINTS)."
}

# Pixel reset network: from a resettable pix_clk register back through buffers to the reset multiplexer
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set reset_root ""
foreach inst [$block getInsts] {
  if {[string match u_fit_engine.fit_sequence* [$inst getName]]} {
    set reset_root [[$inst findITerm RESET_B] getNet]
    break
  }
}
if {$reset_root eq ""} {
  utl::error FLW 143 "No fit_sequence register to find the pixel reset network from."
}
for {set depth 0} {$depth < 32} {incr depth} {
  set driver [driver_of $reset_root]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set reset_root [[[$driver getInst] findITerm A] getNet]
}
utl::info FLW 144 "Reset taps hang on [$reset_root getName]."

# Ties of a group: each value's pins in runs of at most SPARE_TIE_FANOUT, one tie cell a run
set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_pins [dict create 0 L_LO 1 L_HI]
set tie_names [dict create 0 low 1 high]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Held cells, the port registers beside their pins
# A group laid over them was spread by the legalization, up to 49 um tall at the lane 1 flag pins, against the
# 40 um of a group's outline. Each group moves to the nearest spot of its rectangle that no held cell takes.
set held_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
    set box [$inst getBBox]
    lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_spot {left bottom width height rx0 ry0 rx1 ry1 held site_width row_height} {
  set span [expr {100 * $site_width + 12 * $row_height}]
  set near {}
  foreach box $held {
    lassign $box hx0 hy0 hx1 hy1
    if {$hx1 > $left - $span && $hx0 < $left + $width + $span && $hy1 > $bottom - $span && $hy0 < $bottom + $height + $span} {
      lappend near $box
    }
  }
  set held $near
  set best {}
  for {set rows 0} {$rows <= 12} {incr rows} {
    foreach dy [lsort -unique [list [expr {$rows * $row_height}] [expr {-$rows * $row_height}]]] {
      for {set sites 0} {$sites <= 100} {incr sites 4} {
        foreach dx [lsort -unique [list [expr {$sites * $site_width}] [expr {-$sites * $site_width}]]] {
          set x0 [expr {$left + $dx}]
          set y0 [expr {$bottom + $dy}]
          if {$x0 < $rx0 || $y0 < $ry0 || $x0 + $width > $rx1 || $y0 + $height > $ry1} {
            continue
          }
          set cost [expr {abs($dx) + abs($dy)}]
          if {$best ne "" && $cost >= [lindex $best 0]} {
            continue
          }
          set clear 1
          foreach box $held {
            lassign $box hx0 hy0 hx1 hy1
            if {$hx0 < $x0 + $width && $hx1 > $x0 && $hy0 < $y0 + $height && $hy1 > $y0} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best [list $cost $x0 $y0]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    return [list $left $bottom]
  }
  return [lrange $best 1 2]
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set group 0
set cells 0
set ties 0
foreach point $points {
  lassign $point px py rx0 ry0 rx1 ry1
  set prefix [format spare_%02d $group]

  # Cells of the group
  set members {}
  set pins [dict create 0 {} 1 {}]
  foreach {name master_name tied} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    lappend members $inst
    dict for {pin value} $tied {
      dict lappend pins $value [$inst findITerm $pin]
    }
  }
  # Reset tap: a buffer on the pixel reset network with its output open, so that a spare flop can take its reset
  # from it without a long wire or a full reset net
  set tap [odb::dbInst_create $block [$db findMaster $::env(SPARE_RESET_TAP)] ${prefix}_reset_tap]
  [$tap findITerm A] connect $reset_root
  lappend members $tap

  foreach value {0 1} {
    set run 0
    set value_pins [dict get $pins $value]
    for {set start 0} {$start < [llength $value_pins]} {incr start $tie_fanout} {
      set tie [odb::dbInst_create $block [dict get $tie_masters $value] ${prefix}_tie[dict get $tie_names $value]$run]
      set net [odb::dbNet_create $block ${prefix}_[dict get $tie_names $value]$run]
      [$tie findITerm [dict get $tie_pins $value]] connect $net
      foreach iterm [lrange $value_pins $start [expr {$start + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend members $tie
      incr run
      incr ties
    }
  }

  # Three rows of cells around the point, widest first into the shortest row, kept inside the free rectangle
  set rows {{} {} {}}
  set widths {0 0 0}
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
    set shortest 0
    for {set row 1} {$row < 3} {incr row} {
      if {[lindex $widths $row] < [lindex $widths $shortest]} {
        set shortest $row
      }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $inst]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  set block_width [tcl::mathfunc::max {*}$widths]
  set block_height [expr {3 * $row_height}]
  set left [expr {max($rx0, min($rx1 - $block_width, $px - $block_width / 2))}]
  set bottom [expr {max($ry0, min($ry1 - $block_height, $py - $block_height / 2))}]
  set left [expr {($left - [$core xMin] + $site_width - 1) / $site_width * $site_width + [$core xMin]}]
  set bottom [expr {($bottom - [$core yMin] + $row_height - 1) / $row_height * $row_height + [$core yMin]}]
  lassign [clear_spot $left $bottom $block_width $block_height $rx0 $ry0 $rx1 $ry1 $held_boxes \
    $site_width $row_height] left bottom
  # The group is placed legally and held, so that the legalization moves the design's cells around it. Left to
  # the legalizer, a group in a crowded part of the east half spread over 64 um.
  for {set row 0} {$row < 3} {incr row} {
    set x $left
    set y [expr {$bottom + $row * $row_height}]
    foreach inst [lindex $rows $row] {
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }

  # Logic and ties kept from the repair; the flops are not, since the tree builder stops on a flop kept so
  foreach inst $members {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  incr group
}
# Rows out of every group's reach
# A grid point without cells in its reach gets no group, but the repair can still put a cell there later: a
# scan enable inverter landed 232 um from the nearest group in the north-east corner of the 2.2:1 block. Every
# stretch of a free row that lies beyond the grid's reach from each kept point is therefore blocked, so no later
# cell lands out of reach.
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set reached {}
  foreach point $points {
    lassign $point px py
    set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
    set half [expr {$reach * $dbu - $dy}]
    if {$half >= 0} {
      lappend reached [list [expr {$px - $half}] [expr {$px + $half}]]
    }
  }
  set x [$box xMin]
  foreach span [concat [lsort -integer -index 0 $reached] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span sx0 sx1
    if {$sx0 > $x} {
      foreach region $regions {
        lassign $region fx0 fy0 fx1 fy1
        set bx0 [expr {max($x, $fx0)}]
        set bx1 [expr {min($sx0, $fx1)}]
        if {$fy0 <= $y0 && $fy1 >= $y1 && $bx1 > $bx0} {
          odb::dbBlockage_create $block $bx0 $y0 $bx1 $y1
          incr blocked
        }
      }
    }
    set x [expr {max($x, $sx1)}]
  }
}
utl::info FLW 146 "$blocked stretches of rows lie out of every group's reach and are blocked."

global_connect
utl::info FLW 142 "$empty grid points hold no cell of the design within their reach and get no group."
utl::info FLW 141 "Added $group spare groups, $cells cells with $ties ties and $group reset taps."
