# Port registers beside their pins
# Each pixel input register and flag output register is placed next to its pin and held there (FIRM), so that a
# port's budget covers only the short way between pin and flop, and each lane's logic starts and ends where the
# pin plan puts it.

source [file join [file dirname $::env(PIN_PLAN)] pin_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}

# Pixel inputs on the west edge, flags on the east edge
# Flops stand in slots of four sites' spacing along the pin's row, starting 20 sites in from the core edge so
# that the port buffer and antenna cell have room at the pin.
set plan [read_pin_plan $::env(PIN_PLAN)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inset [expr {20 * $site_width}]
set spacing [expr {4 * $site_width}]
set used [dict create]
set held 0
dict for {port entry} $plan {
  lassign $entry order edge layer position
  if {$edge ni {west east}} {
    continue
  }
  set register [port_register [$block findBTerm $port]]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]

  set row_y [expr {[$core yMin] + int((round($position * $dbu) - [$core yMin]) / $height) * $height}]
  if {![dict exists $rows $row_y]} {
    utl::error FLW 94 "No row starts at [expr {$row_y / double($dbu)}] um for the register of $port."
  }
  set slot [expr {[dict exists $used $edge,$row_y] ? [dict get $used $edge,$row_y] : 0}]
  dict set used $edge,$row_y [expr {$slot + 1}]
  if {$edge eq "west"} {
    set x [expr {[$core xMin] + $inset + $slot * ($width + $spacing)}]
  } else {
    set x [expr {[$core xMax] - $inset - $width - $slot * ($width + $spacing)}]
  }

  $register setOrient [[dict get $rows $row_y] getOrient]
  $register setLocation $x $row_y
  $register setPlacementStatus FIRM
  set box [$register getBBox]
  if {[$box xMin] != $x || [$box yMin] != $row_y} {
    utl::error FLW 95 "[$register getName] landed at ([$box xMin], [$box yMin]), not at ($x, $row_y)."
  }
  incr held
}
utl::info FLW 96 "Held $held port registers beside their pins."

source [file join [file dirname $::env(PRE_GLOBAL_PLACE_SKIP_IO_TCL)] unit_regions.tcl]
