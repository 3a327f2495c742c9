# Tie cells for the SRAMs' constant pins

# Synthesis shares one buffer among eight tied pins, so a constant mask, BIST or read-port write pin of one SRAM
# can hang on a net that also feeds other SRAMs across the die. Those nets ran through the channel mouths and
# filled them. Each SRAM's constant pins are tied anew, in groups of up to SRAM_TIE_FANOUT pins of one value that
# lie within SRAM_TIE_SPAN along the pin edge, and the buffers left without loads go. A tie cell for every pin
# cost 1,584 cells, which the 175 MHz grade's repair needs under the instance ceiling. The repair would give each
# SRAM pin its own tie cell back, so the new tie nets are kept as they are.
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Constant value of a net through buffers and inverters, or an empty string
proc constant_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      return [expr {$inverted ? 1 : 0}]
    }
    if {$master eq "sg13g2_tiehi"} {
      return [expr {$inverted ? 0 : 1}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set tie_masters [dict create 0 [$db findMaster sg13g2_tielo] 1 [$db findMaster sg13g2_tiehi]]
set tie_pins [dict create 0 L_LO 1 L_HI]
set fanout $::env(SRAM_TIE_FANOUT)
set span [expr {round($::env(SRAM_TIE_SPAN) * [$block getDbUnitsPerMicron])}]
set old_nets {}
set tied 0
set ties 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }

  # Constant pins of this SRAM by value, in order along its pin edge
  set pins [dict create 0 {} 1 {}]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set value [constant_of $net]
    if {$value eq ""} {
      continue
    }
    set box [[$iterm getMTerm] getBBox]
    dict lappend pins $value [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    lappend old_nets $net
  }

  # A group starts at its leftmost pin and takes the next pins of its value within the span
  dict for {value entries} $pins {
    set groups {}
    set start ""
    foreach entry [lsort -integer -index 0 $entries] {
      set x [lindex $entry 0]
      if {$start eq "" || $x - $start > $span || [llength [lindex $groups end]] >= $fanout} {
        lappend groups {}
        set start $x
      }
      lset groups end [concat [lindex $groups end] [list [lindex $entry 1]]]
    }
    foreach group $groups {
      set name "sram_tie_$ties"
      set tie [odb::dbInst_create $block [dict get $tie_masters $value] $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [dict get $tie_pins $value]] connect $tie_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
        incr tied
      }
      $tie_net setDoNotTouch 1
      incr ties
    }
  }
}

# Buffers and tie cells left without loads
set removed 0
while {[llength $old_nets] > 0} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend next [$input getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set old_nets $next
}
utl::info FLW 13 "Tied $tied SRAM pins to $ties tie cells, removed $removed cells left without loads."
