# Density caps released, SRAM ties and read registers to their pins, between global and detailed placement

# The detailed placer takes a partial blockage as closed and would move every cell out of the channels and the
# centre band, up to 1.3 mm. The caps have done their work in global placement, so they become soft ones, which
# it leaves open. A DEF can't hold a blockage that is both soft and partial, so the cap itself goes.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    $blockage setMaxDensity 0.0
    $blockage setSoft
  }
}

# Unit regions, released as well
# Once any region exists, the detailed placer takes each region as a fence and the soft blockages above as closed.
# That moved the accumulate pipelines out of their channels, 46 um on average, for 29% more wire. Global placement
# has already put each unit in its region.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The global placer pushes a cell whose only pin lies on an SRAM edge out of the halo to wherever room is, often
# the far end of the stack, and it draws the read registers (rd_data_q) towards the fit engine, which left up to
# 76 fF on the SRAM outputs (limit 64 fF) and the read path without room. Each tie cell and each register that
# an SRAM output loads is put just past the halo at its pin, and detailed placement legalizes it there.
proc to_sram_pin {inst sram_pin clearance} {
  set box [[$sram_pin getInst] getBBox]
  set pin [$sram_pin getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    set y [expr {[$box yMin] - $clearance}]
  } else {
    set y [expr {[$box yMax] + $clearance}]
  }
  $inst setLocation $x $y
}

set clearance [expr {12 * [$block getDbUnitsPerMicron]}]
set ties 0
set tie_pins [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[$iterm isInputSignal] && [string match sram_tie_* [$cell getName]]} {
        dict lappend tie_pins $cell [list [[$iterm getBBox] xMin] $iterm]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]
                && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        to_sram_pin $cell $iterm $clearance
        incr registers
      }
    }
  }
}
# A tie shared by neighbouring pins goes to the middle one
dict for {cell pins} $tie_pins {
  set pins [lsort -integer -index 0 $pins]
  to_sram_pin $cell [lindex $pins [expr {[llength $pins] / 2}] 1] $clearance
  incr ties
}
utl::info FLW 14 "Moved $ties SRAM tie cells and $registers read registers to their pins."

# Spare cells, placed among the design's cells before detailed placement
source [file join [file dirname [info script]] spare_cells.tcl]
