# ECO 1, step 4: the new flops stitched into the pix_clk chains where they pass nearest, then the chains
# evened out by moving flops across the joins between neighbouring chains, whose ends stay as they are

read_db $::env(ECO_OUT)/clock.odb
set block [ord::get_db_block]
set pixel_chains 7

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]
}

# Scan inputs and the scan output port reached from a net through buffers, inverters and delay cells
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Chains as traced from their scan inputs
set chains {}
set first_nets {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  lappend first_nets [[[lindex $loads 0 1] findITerm SCD] getNet]
  while {1} {
    if {[llength $loads] != 1} {
      utl::error FLW 340 "Chain $chain forks or breaks after [llength $flops] flops."
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      break
    }
    lappend flops $item
    set loads [scan_loads [[$item findITerm Q] getNet]]
  }
  lappend chains $flops
}
set lengths_before {}
foreach flops $chains {
  lappend lengths_before [llength $flops]
}
utl::info FLW 341 "Chain lengths before: $lengths_before."

set new_flops {}
set file [open $::env(ECO_OUT)/added.txt]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
close $file

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Each new flop goes between the two neighbours of a pix_clk chain where it adds the least wire, never after a
# chain's last flop
foreach flop $new_flops {
  set best ""
  for {set chain 0} {$chain < $pixel_chains} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [lindex $flops [expr {$index - 1}]]
      set after [lindex $flops $index]
      set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set place [list $chain $index]
      }
    }
  }
  lassign $place chain index
  lset chains $chain [linsert [lindex $chains $chain] $index $flop]
}

# Even lengths: chain k gives flops from just before its last flop to the head of chain k + 1, or takes them
# from there, in order from chain 0
set total 0
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  incr total [llength [lindex $chains $chain]]
}
for {set chain 0} {$chain < $pixel_chains - 1} {incr chain} {
  set target [expr {$total / $pixel_chains + ($chain < $total % $pixel_chains ? 1 : 0)}]
  set flops [lindex $chains $chain]
  set next [lindex $chains [expr {$chain + 1}]]
  set surplus [expr {[llength $flops] - $target}]
  if {$surplus > 0} {
    set tail [lrange $flops end-$surplus end-1]
    set flops [concat [lrange $flops 0 end-[expr {$surplus + 1}]] [lindex $flops end]]
    set next [concat $tail $next]
  } elseif {$surplus < 0} {
    set count [expr {-$surplus}]
    set head [lrange $next 0 [expr {$count - 1}]]
    set next [lrange $next $count end]
    set flops [concat [lrange $flops 0 end-1] $head [lindex $flops end]]
  }
  lset chains $chain $flops
  lset chains [expr {$chain + 1}] $next
}
set lengths_after {}
foreach flops $chains {
  lappend lengths_after [llength $flops]
}
utl::info FLW 342 "Chain lengths after: $lengths_after."

# Rewire the scan inputs whose source has changed; an unchanged link keeps its buffers
set touched {}
set relinked 0
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set flops [lindex $chains $chain]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {$index == 0} {
      set source [lindex $first_nets $chain]
    } else {
      set source [[[lindex $flops [expr {$index - 1}]] findITerm Q] getNet]
    }
    set scan_input [$flop findITerm SCD]
    set current [$scan_input getNet]
    if {$current eq $source} {
      continue
    }
    # Unchanged if the source reaches this input through repeaters alone
    set reached 0
    foreach load [scan_loads $source] {
      if {[lindex $load 0] eq "flop" && [lindex $load 1] eq $flop} {
        set reached 1
      }
    }
    if {$reached && [lsearch -exact $new_flops $flop] < 0} {
      continue
    }
    if {$current ne "NULL"} {
      dict set touched [$current getName] 1
      $scan_input disconnect
    }
    $scan_input connect $source
    dict set touched [$source getName] 1
    incr relinked
  }
}
utl::info FLW 343 "Relinked $relinked scan inputs."

# Links that no longer lead anywhere leave repeaters without loads; they are removed
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      lappend dead $inst
    }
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
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] 1
      }
    }
  }
}
utl::info FLW 344 "Removed [llength $removed] scan repeaters left without a load."

set out [open $::env(ECO_OUT)/removed_scan.txt w]
foreach item $removed {
  puts $out [join $item " "]
}
close $out
set out [open $::env(ECO_OUT)/touched_scan.txt w]
puts $out [join [dict keys $touched] \n]
close $out
set out [open $::env(ECO_OUT)/chains.txt w]
puts $out "before $lengths_before"
puts $out "after $lengths_after"
close $out
write_db $::env(ECO_OUT)/scan.odb
