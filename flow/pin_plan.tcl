# Pin plan reader
# Returns a dict from port name to {order edge layer position}, position in um along the edge.
proc read_pin_plan {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set plan [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match order,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      error "pin plan line '$line' does not have five fields"
    }
    lassign $fields order port edge layer position
    if {[dict exists $plan $port]} {
      error "port $port appears twice in the pin plan"
    }
    if {$edge ni {west east north south}
        || ![string is integer -strict $order] || ![string is double -strict $position]} {
      error "pin plan line '$line' is not an order, port, edge, layer and position"
    }
    dict set plan $port [list $order $edge $layer $position]
  }
  return $plan
}

# Register behind a port
# Only buffers and hold delay cells may stand between a pixel or flag port and its register; antenna diodes on the
# net are passed over.
proc port_register {bterm} {
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  for {set depth 0} {$depth < 8} {incr depth} {
    set ends {}
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
        lappend ends $iterm
      }
    }
    if {[llength $ends] != 1} {
      utl::error FLW 90 "Port [$bterm getName] reaches [llength $ends] cells, not one register."
    }
    set iterm [lindex $ends 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrb* $master]} {
      if {$pin ne [expr {$direction eq "INPUT" ? "D" : "Q"}]} {
        utl::error FLW 91 "Port [$bterm getName] reaches [$inst getName] at pin $pin."
      }
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      utl::error FLW 92 "Port [$bterm getName] reaches [$inst getName] ($master), which is no register, buffer or\
        delay cell."
    }
    set through [expr {$direction eq "INPUT" ? "X" : "A"}]
    set net [[$inst findITerm $through] getNet]
  }
  utl::error FLW 93 "Port [$bterm getName] passes more than eight buffers and delay cells."
}
