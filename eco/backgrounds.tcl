# Self-test backgrounds taken at the capture, laid into release 1.9's routed database before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set max_loads 8

# Queries
proc inst_named {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells are named $prefix..."
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers that a net reaches through up to DEPTH cells of logic
proc registers_reached {net depth} {
  set reached {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth > 0} {
      lappend reached {*}[registers_reached [output_net $inst] [expr {$depth - 1}]]
    } else {
      lappend reached "[$inst getName] (deeper)"
    }
  }
  return [lsort -unique $reached]
}

# A net that carries a register's output with a load to spare: its own, or that of a buffer on it
proc net_with_room {register} {
  set net [output_net $register]
  if {[llength [input_loads $net]] < $::max_loads} {
    return $net
  }
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [llength [input_loads [output_net $inst]]] < $::max_loads} {
      return [output_net $inst]
    }
  }
  error "[$register getName] has no net with a load to spare"
}

# The nearest of NETS with a load to spare, measured from each net's driver
proc nearest_with_room {nets point} {
  set best ""
  foreach net $nets {
    if {[llength [input_loads $net]] >= $::max_loads} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set span [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $span < $best_span} {
          set best $net
          set best_span $span
        }
      }
    }
  }
  if {$best eq ""} {
    error "none of [llength $nets] nets has a load to spare"
  }
  return $best
}

# Nets touched by the change, whose wires are routed again
set touched {}
proc touch {net} {
  lappend ::touched $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set new_cells {}
proc new_cell {master_name name point} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# Source of a net through buffers and inverters: the driving cell or input port and the number of inversions
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "[$net getName] has no driver"
      }
      return [list "port [[lindex $ports 0] getName]" [expr {$inversions % 2}]]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } else {
      return [list [$driver getName] [expr {$inversions % 2}]]
    }
  }
}

# Reset and scan enable nets of the controller's registers
# Only nets that come from the state register's own reset, with its polarity, and from the scan_en port are taken:
# the controller's registers without a reset have their pins on buffered tie nets, which must never be picked.
set state_reset [source_of [[[inst_named {u_memory_test.state\[0\]}] findITerm RESET_B] getNet]]
set scan_enable_source [list "port scan_en" 0]
set controller_resets {}
set controller_scan_enables {}
foreach inst [$block getInsts] {
  if {![string match u_memory_test.* [$inst getName]] || ![is_register $inst]} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {[source_of $reset] eq $state_reset} {
    lappend controller_resets $reset
  }
  set scan_enable [$inst findITerm SCE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL" && [source_of [$scan_enable getNet]] eq $scan_enable_source} {
    lappend controller_scan_enables [$scan_enable getNet]
  }
}
set controller_resets [lsort -unique $controller_resets]
set controller_scan_enables [lsort -unique $controller_scan_enables]
puts "backgrounds ECO: the state register's reset comes from [lindex $state_reset 0]"

# Leaves of the controller's gated clock: up from the state register's clock pin to the gate, then down its tree
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
set gated_clock [[[inst_named {u_memory_test.state\[0\]}] findITerm CLK] getNet]
while {[is_buffer [driver_of $gated_clock]]} {
  set gated_clock [[[driver_of $gated_clock] findITerm A] getNet]
}
puts "backgrounds ECO: the state register's clock comes from [[driver_of $gated_clock] getName]"
set gated_leaves {}
set frontier [list $gated_clock]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend frontier [output_net $inst]
    } elseif {[is_register $inst]} {
      lappend gated_leaves $net
    }
  }
}
set gated_leaves [lsort -unique $gated_leaves]
puts "backgrounds ECO: [llength $gated_leaves] leaves of the controller's gated clock,\
  [llength $controller_resets] reset nets, [llength $controller_scan_enables] scan enable nets"

global_route -start_incremental

# Load enable: a capture while the controller is idle or done
set state_0 [inst_named {u_memory_test.state\[0\]}]
set state_1 [inst_named {u_memory_test.state\[1\]}]
set toggle_seen [inst_named u_memory_test.toggle_seen]
set toggle_synced [inst_named u_memory_test.u_toggle_sync.second_stage]
set ring_running [inst_named u_reset_control.u_ring_running_pix.second_stage]
set enable_point [centre $state_0]

set toggled [new_cell sg13g2_xor2_1 backgrounds_eco_toggled $enable_point]
connect $toggled A [net_with_room $toggle_seen]
connect $toggled B [net_with_room $toggle_synced]
set toggled_net [new_net backgrounds_eco_toggled_net]
connect $toggled X $toggled_net

set idle_or_done [new_cell sg13g2_xnor2_1 backgrounds_eco_idle_or_done $enable_point]
connect $idle_or_done A [net_with_room $state_0]
connect $idle_or_done B [net_with_room $state_1]
set idle_or_done_net [new_net backgrounds_eco_idle_or_done_net]
connect $idle_or_done Y $idle_or_done_net

set enable [new_cell sg13g2_and3_1 backgrounds_eco_enable $enable_point]
connect $enable A $toggled_net
connect $enable B $idle_or_done_net
connect $enable C [net_with_room $ring_running]
set enable_net [new_net backgrounds_eco_enable_net]
connect $enable X $enable_net

# Registers, one bit at a time
set requested {}
for {set bit 0} {$bit < 6} {incr bit} {
  set ring_register [inst_named [format {u_ring_slice.test_backgrounds\[%d\]} $bit]]

  # Pins of the commit's logic that the ring register reaches through buffers and inverters. In release 1.9's
  # netlist that logic hangs on a buffer chain of its own, so its pins move from the chain to the new register,
  # and the chain feeds the register's load multiplexer. Each load on the way leads to this bit's remaining and
  # backgrounds registers alone, or to neither.
  set allowed [list [format {u_memory_test.remaining\[%d\]$_DFFE_PP0P_/D} $bit] \
    [format {u_memory_test.backgrounds\[%d\]$_DFFE_PP0P_/D} $bit]]
  set commit_pins {}
  set commit_nets {}
  # The ring register resets to 1, which the kit's flops give only by holding the complement, so its output
  # carries the inverted bit (the cell's name ends in 1P for a reset value of 1)
  set frontier [list [list [output_net $ring_register] [regexp {_DFFE?_P[PN]1} [$ring_register getName]]]]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst]} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend frontier [list [output_net $inst] $inverted]
        continue
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend frontier [list [output_net $inst] [expr {!$inverted}]]
        continue
      }
      set reached [registers_reached [output_net $inst] 4]
      set commit_reached [lsearch -all -inline -regexp $reached {^u_memory_test\.(remaining|backgrounds)}]
      if {[llength $commit_reached] == 0} {
        continue
      }
      if {[llength $commit_reached] != [llength $reached] || [llength [lsearch -all -inline -not -exact \
          [lmap item $reached {expr {$item in $allowed}}] 1]] > 0} {
        error "test_backgrounds\[$bit\]: [$inst getName] reaches $reached, not only $allowed"
      }
      lappend commit_pins $iterm
      lappend commit_nets [list $net $inverted]
    }
  }
  set commit_nets [lsort -unique $commit_nets]
  if {[llength $commit_nets] != 1} {
    error "test_backgrounds\[$bit\]: the commit's logic hangs on [llength $commit_nets] nets, one expected"
  }
  lassign [lindex $commit_nets 0] chain_end inverted

  # New register and its load multiplexer beside the commit's logic. Where the commit's logic takes the bit
  # inverted, an inverter on either side keeps the new register's polarity, which is the RTL's.
  set point [centre [[lindex $commit_pins 0] getInst]]
  set register [new_cell sg13g2_sdfrbpq_1 [format {u_memory_test.requested_backgrounds\[%d\]$_DFFE_PP0P_} $bit] $point]
  set multiplexer [new_cell sg13g2_mux2_1 [format backgrounds_eco_load_%d $bit] $point]
  set held [new_net [format {u_memory_test.requested_backgrounds\[%d\]} $bit]]
  set loaded [new_net [format backgrounds_eco_load_net_%d $bit]]
  connect $register Q $held
  connect $register D $loaded
  connect $multiplexer X $loaded
  connect $multiplexer A0 $held
  connect $multiplexer S $enable_net
  if {$inverted} {
    set held_inverter [new_cell sg13g2_inv_1 [format backgrounds_eco_held_inverter_%d $bit] $point]
    set commit_net [new_net [format backgrounds_eco_held_net_%d $bit]]
    connect $held_inverter A $held
    connect $held_inverter Y $commit_net
    set ring_inverter [new_cell sg13g2_inv_1 [format backgrounds_eco_ring_inverter_%d $bit] $point]
    set ring_net [new_net [format backgrounds_eco_ring_net_%d $bit]]
    connect $ring_inverter A $chain_end
    connect $ring_inverter Y $ring_net
  } else {
    set commit_net $held
    set ring_net $chain_end
  }
  foreach iterm $commit_pins {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    puts "backgrounds ECO: [$inst getName]/$pin from [$chain_end getName] to [$commit_net getName]"
    connect $inst $pin $commit_net
  }
  connect $multiplexer A1 $ring_net

  connect $register CLK [nearest_with_room $gated_leaves $point]
  connect $register RESET_B [nearest_with_room $controller_resets $point]
  connect $register SCE [nearest_with_room $controller_scan_enables $point]
  lappend requested $register
}

# Scan chain: the new registers go in front of the controller's was_done register
set chain_next [inst_named u_memory_test.was_done]
set scan_from [[$chain_next findITerm SCD] getNet]
foreach register $requested {
  connect $register SCD $scan_from
  set scan_from [output_net $register]
}
connect $chain_next SCD $scan_from

global_connect

# Only the new cells move in the legalization
set held_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held_status $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held_status {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the touched nets are routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "backgrounds ECO: [llength $new_cells] cells added, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_backgrounds_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/backgrounds_antennas.log
if {![design_is_routed]} {
  error "The backgrounds ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
