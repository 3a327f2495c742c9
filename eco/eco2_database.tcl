# ECO 2 step 3: release 1.6's final database with the edits and the changed nets' routed wiring
#
# The database is release 1.6's own rather than one read from the spliced DEF, because a database read from a
# DEF orders the supply pins differently, and the abstract written from it would then differ from release 1.6's.

read_db $::env(ECO_START_ODB)
source $::env(ECO_EDITS)

# Changed nets' wiring from the routing step
set tech [ord::get_db_tech]
set routed [open $::env(ECO_ROUTED_DEF)]
set def_text [read $routed]
close $routed
set nets_section [lindex [regexp -inline {\nNETS \d+ ;(.*)\nEND NETS} $def_text] 1]
set entries [dict create]
foreach entry [split $nets_section ";"] {
  if {[regexp {^\s*- (\S+)} $entry -> name]} {
    dict set entries $name $entry
  }
}

set encoder [odb::new_dbWireEncoder]
set shapes 0
foreach name $eco_nets {
  set net [eco_find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  if {![dict exists $entries $name]} {
    error "ECO: changed net $name is not in $::env(ECO_ROUTED_DEF)"
  }
  set entry [dict get $entries $name]
  if {![regexp {\+ ROUTED (.*)$} $entry -> routing]} {
    continue
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  # One DEF path a NEW: a layer, then points, vias and patches
  set flat [string trim [regsub -all {\s+} $routing " "]]
  foreach path [split [string map [list " NEW " "\x01"] $flat] "\x01"] {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL" || $layer eq ""} {
      error "ECO: unknown layer in the wiring of $name: $path"
    }
    $encoder newPath $layer ROUTED
    set x ""
    set y ""
    set rect 0
    foreach token [lrange $tokens 1 end] {
      if {$token eq "RECT"} {
        set rect 1
      } elseif {[string index $token 0] eq "("} {
        set values [string trim $token "() "]
        if {$rect} {
          $encoder addRect {*}$values
          set rect 0
        } elseif {[llength $values] == 2} {
          lassign $values new_x new_y
          if {$new_x ne "*"} { set x $new_x }
          if {$new_y ne "*"} { set y $new_y }
          $encoder addPoint $x $y
        } else {
          error "ECO: unparsed point in the wiring of $name: $token"
        }
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL" || $via eq ""} {
          error "ECO: unknown via $token in the wiring of $name"
        }
        $encoder addTechVia $via
      }
      incr shapes
    }
  }
  $encoder end
}
puts "ECO: wiring of [llength $eco_nets] changed nets laid from the routing step, $shapes points and shapes"
write_db $::env(ECO_ODB)
write_def $::env(ECO_OUT)/database.def
