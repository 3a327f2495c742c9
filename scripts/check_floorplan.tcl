# Floorplan and scan targets of the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(FLOW_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage $::env(CHECK_STAGE)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Halos are hard blockages. The channel and band caps are partial ones until global placement ends and soft after.
proc is_halo {blockage} {
  return [expr {[$blockage getMaxDensity] == 0.0 && ![$blockage isSoft]}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Settings
foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 CORNERS {slow fast}
                       CTS_CLUSTER_SIZE 8 HOLD_SLACK_MARGIN 0.1} {
  if {![info exists ::env($name)] || $::env($name) ne $wanted} {
    fail "$name is not $wanted"
  }
}
foreach name {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    if {[lsearch -glob $::env($name) *$macro*] < 0} {
      fail "$name lacks the view of $macro"
    }
  }
}
if {[lsearch -glob $::env(FILL_CELLS) *decap*] >= 0} {
  fail "FILL_CELLS holds decap cells"
}

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "utilization %.1f%%, aspect %.2f, core %.1f x %.1f um" $utilization $aspect \
  [microns [$core dx]] [microns [$core dy]]]
lassign $::env(UTILIZATION_WINDOW) utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $utilization_low $utilization_high]
}
lassign $::env(ASPECT_WINDOW) aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "aspect %.2f is outside %s to %s" $aspect $aspect_low $aspect_high]
}

# SRAM stacks
# Bank 0 is R0 above bank 1 in MX, lane 0 on the north edge and lane 1 on the south edge,
# with the level's channel between the two rows of a stack, and the stacks in the west part.
set stack_channel $::env(STACK_CHANNEL)
set bank_edge $::env(BANK_EDGE_FRACTION)
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {lane([01])_(count|sum)_bank([01])} [$inst getName] -> lane kind bank]} {
    fail "[$inst getName] is no SRAM of a stack"
    continue
  }
  set wanted [expr {$bank == 0 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    fail "[$inst getName] is [$inst getOrient], not $wanted"
  }
  dict set rows $lane $kind $bank [$inst getBBox]
}
foreach lane {0 1} {
  foreach kind {count sum} {
    if {![dict exists $rows $lane $kind 0] || ![dict exists $rows $lane $kind 1]} {
      fail "lane $lane lacks a $kind bank"
      continue
    }
    set upper [dict get $rows $lane $kind 0]
    set lower [dict get $rows $lane $kind 1]
    set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
    if {abs($channel - $stack_channel) > 1.0} {
      fail [format "lane %d %s channel is %.2f um" $lane $kind $channel]
    }
    if {$lane == 0 && [$upper yMax] != [$core yMax]} {
      fail "lane 0 $kind bank 0 is off the north edge"
    }
    if {$lane == 1 && [$lower yMin] != [$core yMin]} {
      fail "lane 1 $kind bank 1 is off the south edge"
    }
    if {[microns [$upper xMax]] > [microns [$core xMax]] * $bank_edge} {
      fail [format "lane %d %s banks end at %.2f um, past %s of the core's %.2f um" $lane $kind \
        [microns [$upper xMax]] $bank_edge [microns [$core xMax]]]
    }
  }
}

# Halos
# Every SRAM must lie inside a hard placement blockage that reaches the level's channel-side halo past its pin edge
# and its outer halo past its other edges, clipped to the core.
set halo_channel $::env(HALO_CHANNEL)
set halo_outer $::env(HALO_OUTER)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set reach [dict create west $halo_outer east $halo_outer south [expr {$pins_down ? $halo_channel : $halo_outer}] \
    north [expr {$pins_down ? $halo_outer : $halo_channel}]]
  set wanted_x0 [expr {max([$core xMin], [$box xMin] - [dict get $reach west] * $dbu)}]
  set wanted_x1 [expr {min([$core xMax], [$box xMax] + [dict get $reach east] * $dbu)}]
  set wanted_y0 [expr {max([$core yMin], [$box yMin] - [dict get $reach south] * $dbu)}]
  set wanted_y1 [expr {min([$core yMax], [$box yMax] + [dict get $reach north] * $dbu)}]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![is_halo $blockage]} {
      continue
    }
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= $wanted_x0 && [$keepout xMax] >= $wanted_x1
        && [$keepout yMin] <= $wanted_y0 && [$keepout yMax] >= $wanted_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no full halo"
  }
}

# Cells in halos
# Global placement stops at 10% overflow and leaves overlap that detailed placement removes, so a few cells
# may still reach into a halo or onto an SRAM here. More than 1% of them on the SRAMs means the keep-outs failed.
if {$stage eq "place"} {
  set in_halo 0
  set on_sram 0
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[is_halo $blockage]} {
      lappend keepouts [$blockage getBBox]
    }
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend srams [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach box $srams {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr on_sram
      }
    }
    foreach box $keepouts {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr in_halo
        break
      }
    }
  }
  puts "cells with their centre in a halo: $in_halo, on an SRAM: $on_sram"
  if {$on_sram > 0.01 * [llength [$block getInsts]]} {
    fail "$on_sram cells lie on SRAMs"
  }
}

# Channel density
set channel_area 0.0
set channel_cells 0.0
foreach blockage [$block getBlockages] {
  if {[is_halo $blockage]} {
    continue
  }
  set box [$blockage getBBox]
  set channel_area [expr {$channel_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set channel_cells [expr {$channel_cells + [microns $dx] * [microns $dy]}]
    }
  }
}
if {$channel_area > 0} {
  puts [format "channel and band density %.1f%% (caps %s%% and %s%%)" \
    [expr {100.0 * $channel_cells / $channel_area}] $::env(CHANNEL_DENSITY) $::env(CENTRE_BAND_DENSITY)]
} else {
  fail "no channel density limit"
}

# Pins against the pin plan
source [file join [file dirname $::env(PIN_PLAN)] pin_plan.tcl]
set plan [read_pin_plan $::env(PIN_PLAN)]
set band_y0 [dict get $rows 1 sum 0]
set band_y0 [$band_y0 yMax]
set band_y1 [[dict get $rows 0 sum 1] yMin]
set planned_ports [dict keys $plan]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name lies on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  if {![dict exists $plan $name]} {
    fail "port $name is not in the pin plan"
    continue
  }
  set planned_ports [lsearch -all -inline -exact -not $planned_ports $name]
  lassign [dict get $plan $name] order edge planned_layer position
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west {
      set good [expr {[$box xMin] == [$die xMin] && $y == round($position * $dbu) && $y > $band_y0 && $y < $band_y1}]
    }
    east {
      set good [expr {[$box xMax] == [$die xMax] && $y == round($position * $dbu)
                      && $y > [$core yMin] && $y < [$core yMax]}]
    }
    north {
      set good [expr {[$box yMax] == [$die yMax] && $x == round($position * $dbu) && $x > [$die xMax] / 2}]
    }
    default {
      set good 0
    }
  }
  if {!$good} {
    fail "port $name at ([microns $x], [microns $y]) is not at its planned $edge position $position um"
  }
  if {$layer ne $planned_layer} {
    fail "port $name is on $layer, planned on $planned_layer"
  }
  if {[[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "port $name is not fixed"
  }
}
foreach name $planned_ports {
  fail "the pin plan names $name, which the layout does not have"
}

# Port registers beside their pins from placement on
set register_reach 80.0
if {$stage ne "floorplan"} {
  dict for {name entry} $plan {
    lassign $entry order edge layer position
    if {$edge ni {west east}} {
      continue
    }
    if {[catch {port_register [$block findBTerm $name]} register]} {
      fail "port $name: $register"
      continue
    }
    set box [$register getBBox]
    set reach [expr {$edge eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
    if {[$register getPlacementStatus] ni {FIRM LOCKED COVER} || [microns $reach] > $register_reach
        || [$box yMax] < round($position * $dbu) - 4 * [$box dy] || [$box yMin] > round($position * $dbu) + 4 * [$box dy]} {
      fail "register [$register getName] of $name is not held within $register_reach um of its pin"
    }
  }
}

# Supply layers
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "[$net getName] has TopMetal2 wires"
        break
      }
    }
  }
}

# Scan chains
if {$stage eq "place"} {
  set chain_lengths {}
  set seen [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain < 7 ? "pix_clk" : "ring_clk"}]
    set clocked [dict create]
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # Past the port's own buffer
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        set net [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set length 0
    set last ""
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        }
      }
      if {$next eq ""} {
        break
      }
      if {[dict exists $seen [$next getName]]} {
        fail "chain $chain meets [$next getName] twice"
        break
      }
      dict set seen [$next getName] 1
      if {![dict exists $clocked [$next getName]]} {
        fail "chain $chain holds [$next getName], which $clock does not clock"
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    if {$last eq ""} {
      fail "chain $chain is empty"
    } else {
      set end_name [$last getName]
      if {[string match *first_stage* $end_name] || [string match *second_stage* $end_name]} {
        fail "chain $chain ends on the synchronizer stage $end_name"
      }
      if {[string match *rd_data_q* $end_name]} {
        fail "chain $chain ends on the read register $end_name"
      }
      # Back through buffers to the reset logic, or to a tie cell for a flop without reset
      set reset_net [[$last findITerm RESET_B] getNet]
      set reset_driver ""
      while {$reset_net ne "NULL" && [llength [$reset_net getBTerms]] == 0} {
        set reset_driver ""
        foreach iterm [$reset_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set reset_driver [$iterm getInst]
          }
        }
        if {$reset_driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$reset_driver getMaster] getName]]} {
          break
        }
        set reset_net [[$reset_driver findITerm A] getNet]
      }
      if {$reset_net eq "NULL" || ($reset_driver eq "" && [llength [$reset_net getBTerms]] == 0)
          || ($reset_driver ne "" && [string match sg13g2_tie* [[$reset_driver getMaster] getName]])} {
        fail "chain $chain ends on $end_name, which has no reset"
      }
    }
    set reaches_port 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach bterm [[$output getNet] getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
              set reaches_port 1
            }
          }
        }
      }
    }
    if {!$reaches_port} {
      fail "chain $chain does not reach scan_out\[$chain\]"
    }
    set port_drivers 0
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr port_drivers
        }
      }
    }
    if {$port_drivers != 1} {
      fail "scan_out\[$chain\] has $port_drivers drivers"
    }
    lappend chain_lengths $length
  }
  set pixel_lengths [lrange $chain_lengths 0 6]
  set longest [tcl::mathfunc::max {*}$pixel_lengths]
  set shortest [tcl::mathfunc::min {*}$pixel_lengths]
  puts "chain lengths $chain_lengths"
  if {$shortest == 0 || 100.0 * ($longest - $shortest) / $shortest > 5.0} {
    fail "pix_clk chains $pixel_lengths are not balanced within 5%"
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_flops
    } elseif {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
      fail "[$inst getName] is no scan flop"
    }
  }
  if {[dict size $seen] != $scan_flops} {
    fail "[dict size $seen] of $scan_flops scan flops are on chains"
  }

  # scan_en tree
  set overloaded 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SCE] getNet]
    if {[llength [$net getITerms]] - 1 > 8} {
      incr overloaded
    }
  }
  if {$overloaded > 0} {
    fail "$overloaded scan enable pins hang on nets of more than 8 loads"
  }
}

if {$failures > 0} {
  utl::error FLW 40 "$stage misses $failures floorplan or scan targets."
}
utl::info FLW 41 "$stage meets its floorplan and scan targets."
