# Tracks per gcell of the grt stage's route, run by flow/pictures.mk with CONGESTION_ODB and CONGESTION_OUT set

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $::env(CONGESTION_ODB)"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]

set layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set inside 1
  }
  if {$inside} {
    lappend layers $layer
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}

# Map of the flow's route
# The router stores, per gcell and layer, all tracks as capacity and the tracks taken by wires or blocked as usage.
set capacity [dict create]
set usage [dict create]
foreach layer $layers {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      dict set capacity [$layer getName] $column $row [$grid getCapacity $layer $column $row]
      dict set usage [$layer getName] $column $row [$grid getUsage $layer $column $row]
    }
  }
}

# Blocked tracks
# The same database routed again without its signal nets leaves in the map only the tracks that SRAMs, supply
# stripes and the layer adjustments take. Cells and nets marked don't-touch must be freed first. The flow's map
# can count more tracks in a gcell than this route does (30 Metal2 gcells in run006), so its capacity is kept.
source $::env(FASTROUTE_TCL)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
global_route -allow_congestion
set grid [$block getGCellGrid]

set out [open $::env(CONGESTION_OUT) w]
puts $out "# gcell columns from x (dbu): [$grid getGridX]"
puts $out "# gcell rows from y (dbu): [$grid getGridY]"
puts $out "layer\tcolumn\trow\tcapacity\tusage\tblocked"
foreach layer $layers {
  set name [$layer getName]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set tracks [dict get $capacity $name $column $row]
      set used [dict get $usage $name $column $row]
      puts $out "$name\t$column\t$row\t$tracks\t$used\t[$grid getUsage $layer $column $row]"
    }
  }
}
close $out
