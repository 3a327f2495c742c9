# ECO 2 step 2: routes the changed nets alone, with every other net held as special wiring

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_OUT)/edits.def
set block [ord::get_db_block]

set names_file [open $::env(ECO_OUT)/nets.txt]
set eco_nets [split [string trim [read $names_file]] "\n"]
close $names_file
foreach name $eco_nets {
  set changed([$block findNet $name]) 1
}

# Held nets
# The router rips up and reroutes its neighbours to clear a violation, whatever their wire type. A special net
# is never routed, and its shapes are obstacles, so every net outside the ECO becomes one, shape for shape.
set held 0
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changed($net)]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "ECO: $held nets held with $shapes shapes, [llength $eco_nets] nets to route"

# Routing of the changed nets
set_thread_count $::env(ECO_THREADS)
source $::env(ECO_FASTROUTE_TCL)
global_route -verbose
detailed_route -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1

check_antennas -report_file $::env(ECO_OUT)/antennas.rpt

# Only the changed nets' wiring is taken from here, so the held nets go back to plain nets without shapes.
# Their patches can be odd-sized, which special wiring may not be.
foreach net [$block getNets] {
  if {[info exists changed($net)] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(ECO_OUT)/route.def
