# ECO 1, step 1: new and changed registers' input logic from the patched netlist, then the dead gates removed

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc start_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 301 "The start layout has no net $name."
  }
  return $net
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 302 "No instance $name."
  }
  return $inst
}

proc new_cell {name master} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    utl::error FLW 303 "Could not create $name ($master)."
  }
  lappend ::eco_added $name
}

# New flops are scan flops, with the scan input on their own output until the chains are stitched
proc new_flop {name master} {
  set scan_master [dict get $::scan_twins $master]
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $scan_master] [db_name $name]]
  if {$flop eq "NULL"} {
    utl::error FLW 304 "Could not create $name ($scan_master)."
  }
  lappend ::eco_added [db_name $name]
  lappend ::eco_new_flops $flop
}

proc hook {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 305 "$name/$pin is already connected."
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc rehook {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  dict set ::eco_touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
  lappend ::eco_changed [db_name $name]
}

proc reset_group {members peers} {
  lappend ::eco_reset_groups [list $members $peers]
}

# Cells that drive nothing before the edit, which the sweep must leave alone
proc has_loads {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return [expr {$outputs == 0}]
}

set idle_before {}
foreach inst [$block getInsts] {
  if {![has_loads $inst]} {
    dict set idle_before [$inst getName] 1
  }
}

set eco_added {}
set eco_new_flops {}
set eco_changed {}
set eco_touched {}
set eco_reset_groups {}
source $::env(ECO_EDITS)

foreach flop $eco_new_flops {
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
}

# Nets on the way from a port register to its pin keep their loads: the new logic reads them through a buffer
# of its own, so that repair never has to rebuild the path to the pin, which only buffers may hold
set added_names {}
foreach name $eco_added {
  dict set added_names $name 1
}
proc reaches_port {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate\w*)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set port_taps 0
set port_paths {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![reaches_port $net]} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $added_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set name eco1_port_tap_$port_taps
  odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name
  set tap_net [odb::dbNet_create $block eco1_port_tap_net_$port_taps]
  [[$block findInst $name] findITerm A] connect $net
  [[$block findInst $name] findITerm X] connect $tap_net
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend eco_added $name
  lappend port_paths [$net getName]
  incr port_taps
}
utl::info FLW 310 "Edits: $eco_counts, port buffers $port_taps."

# Dead gates: combinational cells of the start layout left without a load, removed until none is left
set removed {}
set sequential {^sg13g2_(s?df|dl[hl]|s?lgcp|slgcp)}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp $sequential [$master getName]]} {
      continue
    }
    if {[dict exists $idle_before [$inst getName]] || [has_loads $inst]} {
      continue
    }
    lappend dead $inst
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset eco_touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set eco_touched [$net getName] 1
      }
    }
  }
}
utl::info FLW 311 "Removed [llength $removed] gates that no longer drive anything."

# Records for the later steps and the sign-off configuration
set out [open $::env(ECO_OUT)/added.txt w]
puts $out [join $eco_added \n]
close $out
set out [open $::env(ECO_OUT)/removed.txt w]
foreach item $removed {
  puts $out [join $item " "]
}
close $out
set out [open $::env(ECO_OUT)/touched_import.txt w]
puts $out [join [dict keys $eco_touched] \n]
close $out
set out [open $::env(ECO_OUT)/port_paths.txt w]
puts $out [join $port_paths \n]
close $out
set out [open $::env(ECO_OUT)/reset_groups.tcl w]
puts $out [list set eco_reset_groups $eco_reset_groups]
close $out

write_db $::env(ECO_OUT)/import.odb
