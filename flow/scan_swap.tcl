# Scan flops in place of plain flops

# odb refuses swapMaster between masters with different pins, so each flop is rebuilt under its own name.
# Until the chains are stitched, every scan input reads the flop's own output, which holds the flop in shift.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set port [$block findBTerm scan_en]
if {[$port getNet] eq "NULL"} {
  $port connect [odb::dbNet_create $block scan_en]
}
set scan_enable [$port getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
  incr swapped
}

if {[llength $left] > 0} {
  utl::error FLW 10 "Flops without a scan twin: [join $left {, }]"
}
utl::info FLW 11 "Swapped $swapped flops for scan flops."
