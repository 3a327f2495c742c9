# Port budgets, clock nets and timing repair after the clock tree

# The flow has dropped SDC_FILE by now, so the constraints are read again under the name the settings give them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Tree cells held
# The global-route stage legalizes its SRAM input buffers while the channel and band caps still stand, and that
# clears cells out of the channels and the centre band, which the trunk to the west half runs through. On
# release 1.1 it moved 7,449 cells by more than 20 um, 360 tree cells among them by up to 445 um. The
# legalization below after the SRAM, tap and repair cells are added did the same on release 1.4's tree, and
# spread the registers' arrivals from 1.56-1.76 ns to 1.50-2.02 ns on the placement estimate. Every cell that
# drives a clock net is therefore held where the tree put it, before any cell is added and again at the end.
proc hold_tree_cells {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} {
        [$iterm getInst] setPlacementStatus FIRM
      }
    }
  }
}
hold_tree_cells

# Spare cells held
# The spares have no nets but their ties, so a later legalization moves them at no cost in wire. After the clock
# tree the detailed placer below took the logic of channel groups 180 to 345 um from their flops to make room for
# the SRAM clock cells. Each group stays where the placement stage legalized it, from here to the end.
proc hold_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}
hold_spare_cells

# Clock nets without a tree
# The tree builder can leave a small clock, or a gate with few registers, driving its sinks straight from the
# root. Each such net gets one buffer, so that every sink sits behind a tree cell.
set block [ord::get_db_block]
set mended 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set root ""
  if {[llength [$net getBTerms]] > 0} {
    set root port
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [$master getName]]} {
      set root gate
    }
    if {[$iterm isInputSignal] && ([string match sg13g2_sdf* [$master getName]] || [$master getType] eq "BLOCK")} {
      incr sinks
    }
  }
  if {$root ne "" && $sinks > 0} {
    set name [$net getName]
    utl::info FLW 60 "Clock net $name drives $sinks sinks from its $root without a tree cell, buffered."
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name clock_root_buffer -net_name clock_root_net
    incr mended
  }
}
if {$mended > 0} {
  estimate_parasitics -placement
}

# SRAM clocks
# The tree builder brings the SRAM clock pins in up to 0.8 ns after the registers. On port A that costs the read
# path from A_DOUT into rd_data_q, and on port B it makes hold repair pad the address, data and enable nets,
# which the fit engine's requests from the east half then also pass through. Each SRAM clock pin gets a cell of
# its own, whose input is moved up the tree to the net that puts the pin SRAM_CLOCK_ADVANCE ahead of the
# registers' mean latency.
proc clock_arrival {pin transition} {
  return [get_property [get_pins $pin] arrival_max_$transition]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [concat $loads [$net getBTerms]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inverting {inst} {
  return [string match sg13g2_inv* [[$inst getMaster] getName]]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return ""
}

# Nets up the tree with the leaf's polarity and room for one more load, up to the port or a clock gate
proc nets_up_the_tree {leaf_input} {
  set net [$leaf_input getNet]
  set candidates [list $net]
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match sg13g2_slgcp* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    incr inversions [inverting [$driver getInst]]
    set net [[signal_input [$driver getInst]] getNet]
    if {$inversions % 2 == 0 && [llength [loads_of $net]] < 8} {
      lappend candidates $net
    }
  }
  return $candidates
}

# Taps
# A leaf whose input is moved up the tree hangs its long wire on a trunk net, and every register below that net
# then comes later. On the release 1.1 netlist the SRAM and port moves spread the registers' late arrivals on
# the estimate from 0.06 ns after the tree to 0.66 ns, with the far west edge last at 2.59 ns. A moved leaf is
# therefore driven by a tap cell at the driver of its new net, and leaves moved to one net share its tap, so the
# trunk carries one short load more.
set ::taps [dict create]

proc connect_leaf {leaf_input net own_net} {
  $leaf_input disconnect
  if {$net eq $own_net} {
    $leaf_input connect $net
  } elseif {[dict exists $::taps [$net getName]] && [llength [loads_of [dict get $::taps [$net getName]]]] < 8} {
    $leaf_input connect [dict get $::taps [$net getName]]
  } else {
    $leaf_input connect $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      set box [[$driver getInst] getBBox]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
    }
    set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    insert_buffer -load_pins [get_pins [pin_name $leaf_input]] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}]] -buffer_name clock_tap \
      -net_name clock_tap_net
    dict set ::taps [$net getName] [$leaf_input getNet]
  }
}

proc remove_idle_taps {} {
  dict for {name tap_net} $::taps {
    if {[llength [loads_of $tap_net]] == 0} {
      odb::dbInst_destroy [[driver_of $tap_net] getInst]
      odb::dbNet_destroy $tap_net
      dict unset ::taps $name
    }
  }
}

set target [expr {[mean_clock_arrival pix_clk slow] - $::env(SRAM_CLOCK_ADVANCE)}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
# Test clock pins
# A_BIST_CLK and B_BIST_CLK carry the same clock as A_CLK and B_CLK, and the macro switches between them with its
# test select. Left on the net for the tree builder, they ended on register leaves, 0.56 to 0.79 ns after the
# functional pins that are moved up below, so they are taken off before the tree (clock_gates.tcl), and each
# joins its functional pin's net here and moves with it.
proc remove_idle_branch {net} {
  while {[llength [loads_of $net]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set next_net [[signal_input $cell] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next_net
  }
}

foreach sram $srams {
  foreach {clock_name test_name} {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
    set clock_net [[$sram findITerm $clock_name] getNet]
    set test_pin [$sram findITerm $test_name]
    set test_net [$test_pin getNet]
    if {$test_net eq "NULL"} {
      $test_pin connect $clock_net
    } elseif {$test_net ne $clock_net} {
      $test_pin disconnect
      $test_pin connect $clock_net
      remove_idle_branch $test_net
    }
  }
}
estimate_parasitics -placement

foreach clock_pin [concat {*}[lmap sram $srams {list [$sram findITerm A_CLK] [$sram findITerm B_CLK]}]] {
  set name [pin_name $clock_pin]
  set test_name "[[$clock_pin getInst] getName]/[string index [[$clock_pin getMTerm] getName] 0]_BIST_CLK"
  set before [clock_arrival $name rise]
  if {[llength [loads_of [$clock_pin getNet]]] > 2} {
    insert_buffer -load_pins [get_pins [list $name $test_name]] -buffer_cell sg13g2_buf_8 \
      -buffer_name sram_clock_buffer -net_name sram_clock_net
  }
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  set leaf_input [signal_input $leaf]
  set old_net [$leaf_input getNet]

  # Each candidate is tried, and the one nearest the target without passing it by more than 50 ps is kept.
  set best ""
  foreach net [nets_up_the_tree $leaf_input] {
    connect_leaf $leaf_input $net $old_net
    estimate_parasitics -placement
    set arrival [clock_arrival $name rise]
    set late [expr {$arrival > $target + 0.05}]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $late < $best_late || ($late == $best_late && $miss < $best_miss)} {
      lassign [list $net $late $miss $arrival] best best_late best_miss best_arrival
    }
  }
  connect_leaf $leaf_input $best $old_net
  remove_idle_taps

  # Cells left without loads on the old branch
  if {$old_net ne $best} {
    remove_idle_branch $old_net
  }
  estimate_parasitics -placement
  utl::info FLW 62 [format "%s moved from %.2f to %.2f ns, registers' mean %.2f ns." $name $before \
    [clock_arrival $name rise] [expr {$target + $::env(SRAM_CLOCK_ADVANCE)}]]
}

# SRAM clock drivers
# An SRAM clock pin loads its driver with about 0.1 pF, and the tree builder sized some of these cells for a
# register leaf: a buf_1 gave B_CLK a 0.73 ns edge against the SRAM's limit of 0.6 ns and a 1.4 ns hold time.
# A larger cell can overlap its neighbour, so it is released for the legalization below and held again after it
# (a buf_8 held in place overlapped the next leaf on the folded RTL's first layout, DPL-0005 at global route).
set strong [dict create buf [[ord::get_db] findMaster sg13g2_buf_8] inv [[ord::get_db] findMaster sg13g2_inv_8]]
foreach sram $srams {
  foreach pin_name {A_CLK B_CLK} {
    set driver [[driver_of [[$sram findITerm $pin_name] getNet]] getInst]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$driver getMaster] getName] -> kind size] && $size < 8} {
      $driver swapMaster [dict get $strong $kind]
      $driver setPlacementStatus PLACED
    }
  }
}
estimate_parasitics -placement

# Port registers
# The pixel and flag registers stand at the west and east edges, the sinks farthest from the tree's root, and
# the west ones came in up to 0.41 ns after the registers' mean, against the port skew limit of 0.5 ns. Each leaf
# cell that clocks a port register more than PORT_CLOCK_LATE after the mean has its input moved up the tree to
# the net that brings its latest port register nearest the mean.
# With the taps, no port register of the release 1.1 netlist comes in that late, and nothing is moved.
# The mean is taken over the same late arrivals that the port registers are judged by, because against the
# midway mean of the port budgets the 5% late derate alone puts a register 0.1 ns late.
source [file join [file dirname $::env(PIN_PLAN)] pin_plan.tcl]
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks pix_clk] -edge_triggered -clock_pins] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getType] ne "BLOCK"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set late_leaves [dict create]
dict for {port entry} [read_pin_plan $::env(PIN_PLAN)] {
  if {[lindex $entry 1] ni {west east}} {
    continue
  }
  set clock_pin [[port_register [$block findBTerm $port]] findITerm CLK]
  set arrival [clock_arrival [pin_name $clock_pin] rise]
  if {$arrival > $mean + $::env(PORT_CLOCK_LATE)} {
    set leaf [[driver_of [$clock_pin getNet]] getInst]
    if {![dict exists $late_leaves $leaf] || [lindex [dict get $late_leaves $leaf] 1] < $arrival} {
      dict set late_leaves $leaf [list [pin_name $clock_pin] $arrival]
    }
  }
}
dict for {leaf latest} $late_leaves {
  lassign $latest name before
  set leaf_input [signal_input $leaf]
  set own_net [$leaf_input getNet]
  set best ""
  foreach net [nets_up_the_tree $leaf_input] {
    connect_leaf $leaf_input $net $own_net
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival $name rise] - $mean)}]
    if {$best eq "" || $miss < $best_miss} {
      lassign [list $net $miss] best best_miss
    }
  }
  connect_leaf $leaf_input $best $own_net
  remove_idle_taps
  estimate_parasitics -placement
  utl::info FLW 63 [format "%s, latest port register %s, moved from %.2f to %.2f ns, registers' mean %.2f ns." \
    [$leaf getName] $name $before [clock_arrival $name rise] $mean]
}

# Output port nets
# At a 5.714 ns period the repair split the load of flag0_tlast's register (its pin buffer, the flag counter and a
# scan input) with a pair of inverters, which left an inverting cell between the port register and its pin. The
# nets from each lane's output registers to their pins are therefore kept as they are, and the repair may only
# size the cells on them.
dict for {port entry} [read_pin_plan $::env(PIN_PLAN)] {
  set bterm [$block findBTerm $port]
  if {[lindex $entry 1] ni {west east} || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    $net setDoNotTouch 1
    set driver [driver_of $net]
    if {$driver eq "" || [string match sg13g2_sdfrb* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[signal_input [$driver getInst]] getNet]
  }
}

# Leaf cells sized to their load
# A buf_4 leaf is sized for eight clock pins and their wire (flow/config.mk). The tree's clusters follow the gates
# and the placement, and about a third of the leaves clock four pins or fewer, where a buf_2 gives about the edge
# that a full buf_4 leaf gives, for less internal power on every clock edge. The outline description sets the
# largest such cluster (SMALL_LEAF_PINS, 0 for none).
if {$::env(SMALL_LEAF_PINS) > 0} {
  set small_leaf [[ord::get_db] findMaster sg13g2_buf_2]
  set small_leaves 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CTS_LEAF_BUF) || ![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set sinks [llength [loads_of [[$inst findITerm X] getNet]]]
    if {$sinks <= $::env(SMALL_LEAF_PINS)} {
      $inst swapMaster $small_leaf
      incr small_leaves
    }
  }
  utl::info FLW 64 "$small_leaves leaf cells of $::env(SMALL_LEAF_PINS) clock pins or fewer take sg13g2_buf_2."
  estimate_parasitics -placement
}

# Registers held through the repair
# At 5.714 ns the repair moved 838 registers by more than 100 um, away from the leaves that the tree had built
# for them, which stretched a tenth of the leaf nets past 400 um and took the tree's slew at a clock pin from 95
# to 198 ps. The registers stay where the tree found them until the legalization below is done.
set held_registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
}

repair_timing_helper

# The channel and band caps are soft blockages at this stage, and the detailed placer clears every cell out of
# them when it legalizes. After the cells above were added it moved 6,126 cells by more than 5 um, registers
# among them by up to 458 um, and spread the registers' arrivals from 1.64-1.81 ns to 1.67-2.00 ns on the
# placement estimate. The caps are taken away for this legalization and put back for the stage checks.
set caps {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend caps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}
foreach cap $caps {
  [odb::dbBlockage_create $block {*}$cap] setSoft
}

# Tree cells held again, with the SRAM, tap and repair cells added above
hold_tree_cells
hold_spare_cells

estimate_parasitics -placement
set ::timing_stage cts
source [file join [file dirname $::env(POST_CTS_TCL)] timing_report.tcl]
