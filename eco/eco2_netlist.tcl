# ECO 2 step 1: the netlist edits on release 1.6's final DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

source $::env(ECO_EDITS)

# Changed nets lose their wiring, which the routing step lays again
set loads_report [open $::env(ECO_OUT)/loads.rpt w]
puts $loads_report [format "%-48s %5s %5s  %s" net pins loads driver]
foreach name $eco_nets {
  set net [eco_find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  set driver "-"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
    } else {
      incr loads
    }
  }
  puts $loads_report [format "%-48s %5d %5d  %s" $name [llength [$net getITerms]] $loads $driver]
  # Beyond the kit's fanout limit of eight the net would need a spare buffer
  if {$loads > 8} {
    error "ECO: $name drives $loads pins, more than eight"
  }
}
close $loads_report

set edits_report [open $::env(ECO_OUT)/edits.rpt w]
puts $edits_report [format "%-22s %-4s %-40s %s" instance pin "old net" "new net"]
foreach edit $eco_log {
  lassign $edit inst pin old new
  puts $edits_report [format "%-22s %-4s %-40s %s" $inst $pin $old $new]
}
close $edits_report

# Spares in use, and design pins moved onto a spare tie, for the spare check
set used_file [open $::env(ECO_OUT)/used_spares.txt w]
set used {}
foreach edit $eco_log {
  lassign $edit inst pin old new
  if {[string match spare_* $inst]} {
    lappend used $inst
  } elseif {[regexp {^spare_[0-9][0-9]_(low|high)[0-9]+$} $new]} {
    lappend used "$inst $pin"
  }
}
puts $used_file [join [lsort -unique $used] "\n"]
close $used_file

set names_file [open $::env(ECO_OUT)/nets.txt w]
puts $names_file [join $eco_nets "\n"]
close $names_file

write_def $::env(ECO_OUT)/edits.def
write_verilog $::env(ECO_OUT)/edits.v
puts "ECO: [llength $eco_log] pin moves on [llength $eco_nets] nets"
