# ECO 1, step 2: the new cells placed beside what they connect to, with every start cell locked

read_db $::env(ECO_OUT)/import.odb
set block [ord::get_db_block]

set added {}
set file [open $::env(ECO_OUT)/added.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 320 "Added cell $name is missing."
  }
  dict set added $name $inst
}
close $file

remove_fillers

# Start places, to check afterwards that none moved
set start_places {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the cells and pins on its nets, new ones included once they have a place.
# A new flop follows its data input alone, so the logic in front of it stays short and its output, which has
# the next cycle's logic ahead of it, takes the longer wire.
# Nets of more than 24 pins (resets, scan enable) pull nothing, unless a cell has no other.
set placed {}
set fanout_limit 24
for {set round 0} {$round < 32} {incr round} {
  # A cell on large nets alone takes them all in the last rounds
  if {$round >= 30} {
    set fanout_limit 100000
  }
  dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$flop && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > $fanout_limit && ([dict exists $placed [$inst getName]] || $round < 30)} {
        continue
      }
      foreach other $pins {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $added [$cell getName]] && ![dict exists $placed [$cell getName]]} {
          continue
        }
        lassign [centre $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $name 1
    }
  }
}
if {[dict size $placed] != [dict size $added]} {
  utl::error FLW 321 "[expr {[dict size $added] - [dict size $placed]}] new cells have no placed neighbour."
}

# Spread and legal places for the new cells only. The start cells are locked, so the placer treats them as
# obstacles and spreads the new cells from their first places to the placement density, instead of piling
# them up where the old logic stood.
dict for {name info} $start_places {
  [$block findInst $name] setPlacementStatus LOCKED
}
global_placement -skip_initial_place -incremental -density $::env(ECO_PLACE_DENSITY)
detailed_placement
dict for {name info} $start_places {
  [$block findInst $name] setPlacementStatus [lindex $info 2]
}
check_placement -verbose

set moved 0
dict for {name info} $start_places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex $info 0] || [$inst getOrient] ne [lindex $info 1]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 322 "$moved start cells moved in the legalization."
}

set travel 0
set farthest 0
utl::info FLW 323 "Placed [dict size $added] new cells; no start cell moved."
write_db $::env(ECO_OUT)/place.odb
