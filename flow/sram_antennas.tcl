# Buffers and antenna diodes at the SRAM pins

# The SRAM abstracts carry no antenna values, so the router's own repair cannot see a long wire that ends on an
# SRAM input or starts at an SRAM output. Each driven SRAM input gets a buffer of its own just past the halo,
# which also keeps the pin under its 0.6 ns slew limit (a weak gate with a diode beside the pin went over it
# after routing), and the long wire then ends on a cell whose antenna values the router knows. Every gate that
# an SRAM output drives from more than 50 um away gets a diode beside it. A nearer gate, such as a read register
# at its pin, has at most about 100 um of wire, under half of the kit's cumulative area ratio of 200 for the
# smallest gate it drives, and a diode there only crowded the read registers' row: legalized 370 um away, one
# put 65 fF on its SRAM output (limit 64 fF). Tie cells stand beside their pins and need neither.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance 12.0
set diode_distance 50.0

# The hook is sourced inside a proc, so the count is kept in the global namespace.
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "sram_antenna_$::diode_count"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_count
}

set ::diode_count 0
set buffers 0
set near_gates 0
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
foreach sram $srams {
  set box [$sram getBBox]
  set buffered_pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
          set tied 1
        }
      }
      if {$tied || "[$sram getName]/[[$iterm getMTerm] getName]" in $buffered_pins} {
        continue
      }
      # Pins of one SRAM on one net, such as a test enable on both MEN and REN or one test address on both ports,
      # share a buffer, which stands at their middle.
      set pins {}
      set x 0.0
      foreach other [$sram getITerms] {
        if {[$other getNet] eq $net && [$other isInputSignal]} {
          lappend pins "[$sram getName]/[[$other getMTerm] getName]"
          set x [expr {$x + ([[$other getBBox] xMin] + [[$other getBBox] xMax]) / 2.0 / $dbu}]
        }
      }
      set x [expr {$x / [llength $pins]}]
      lappend buffered_pins {*}$pins
      # Bank 0 faces its pins down and bank 1 up, so the buffer goes just past the halo on the pin side.
      set pin [$iterm getBBox]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] / double($dbu) - $clearance}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + $clearance}]
      }
      insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_4 \
        -buffer_name sram_input_buffer -net_name sram_input_net -location [list $x $y]
      incr buffers
    } elseif {[$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          lassign [[$load getInst] getLocation] x y
          set distance [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu)}]
          if {$distance > $diode_distance} {
            add_diode $net $x $y
          } else {
            incr near_gates
          }
        }
      }
    }
  }
}
utl::info FLW 50 "Added $buffers buffers at SRAM inputs and $::diode_count antenna diodes at the gates that SRAMs drive;\
  $near_gates gates within $diode_distance um of their SRAM output need none."

# The read registers stand at their SRAM pins since placement. The buffers and diodes added here crowd those
# rows, and legalizing them once pushed two read registers 420 um away, which put 68 fF on an SRAM output (limit
# 64 fF). The registers are held where they are, and the new cells legalize around them.
set held 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        $cell setPlacementStatus FIRM
        incr held
      }
    }
  }
}
utl::info FLW 51 "Held $held read registers at their SRAM pins."

# The channel and band caps are soft blockages by now, and the detailed placer clears every cell out of them
# when it legalizes: on release 1.1 this moved 7,449 cells by more than 20 um and raised the placed wire length
# by 36%. They are taken away while the new cells legalize and put back for the stage checks.
set caps {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend caps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}

global_connect
detailed_placement

foreach cap $caps {
  [odb::dbBlockage_create $block {*}$cap] setSoft
}
