# Layout picture and placement density map from a DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set directory $::env(PICTURE_DIR)
save_image -width 2400 -display_option {Nets/Signal false} $directory/layout.png
save_image -width 800 -display_option {Nets/Signal false} $directory/layout_small.png

# Density map
# The picture renderer fills no heat map without the GUI, and the GUI writes no image offscreen, so the
# map is binned here and written as a PNG of its own. Each pixel is one bin of cell area over its area,
# SRAMs are grey and halos dark grey.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set area [lrepeat [expr {$columns * $rows}] 0.0]
set kind [lrepeat [expr {$columns * $rows}] cells]

proc bins_of {box} {
  upvar core core bin bin columns columns rows rows
  set x0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
  set x1 [expr {min($columns - 1, ([$box xMax] - [$core xMin] - 1) / $bin)}]
  set y0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
  set y1 [expr {min($rows - 1, ([$box yMax] - [$core yMin] - 1) / $bin)}]
  return [list $x0 $y0 $x1 $y1]
}

foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 || [$blockage isSoft]} {
    continue
  }
  lassign [bins_of [$blockage getBBox]] x0 y0 x1 y1
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset kind [expr {$y * $columns + $x}] halo
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [bins_of $box] x0 y0 x1 y1
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        lset kind [expr {$y * $columns + $x}] sram
      }
    }
    continue
  }
  set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  if {$x >= 0 && $x < $columns && $y >= 0 && $y < $rows} {
    set index [expr {$y * $columns + $x}]
    lset area $index [expr {[lindex $area $index] + double([$box getDX]) * [$box getDY]}]
  }
}

# Blue through green to red for 0 to 100%, white above
proc colour {density} {
  if {$density > 1.0} {
    return {255 255 255}
  }
  set red [expr {int(255 * min(1.0, max(0.0, 2.0 * $density - 0.6)))}]
  set green [expr {int(255 * max(0.0, 1.0 - abs(2.0 * $density - 1.0)))}]
  set blue [expr {int(255 * min(1.0, max(0.0, 1.2 - 2.0 * $density)))}]
  return [list $red $green $blue]
}

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set scale 4
set bin_area [expr {double($bin) * $bin}]
set image ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  set line ""
  for {set x 0} {$x < $columns} {incr x} {
    set index [expr {$y * $columns + $x}]
    switch [lindex $kind $index] {
      sram {set pixel {150 150 150}}
      halo {set pixel {70 70 70}}
      default {set pixel [colour [expr {[lindex $area $index] / $bin_area}]]}
    }
    append line [string repeat [binary format c3 $pixel] $scale]
  }
  append image [string repeat "\x00$line" $scale]
}
set file [open $directory/density.png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $file [png_chunk IDAT [zlib compress $image]]
puts -nonewline $file [png_chunk IEND ""]
close $file
