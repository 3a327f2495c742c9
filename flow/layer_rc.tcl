# Wire values for estimates, at sign-off's slow reading

# Sign-off times the slow corner on wires extracted at maximum RC, about 11% over the nominal values that the
# platform gives for estimates, and read the long fit-engine requests into the west SRAMs up to 0.5 ns slower
# than the flow did. Estimates and repairs therefore take every signal and clock wire 12% heavier.
set scale 1.12
set values [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $values] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  } elseif {[regexp {^set_layer_rc } $line]} {
    eval $line
  }
}
close $values
