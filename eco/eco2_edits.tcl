# ECO 2 netlist edits on release 1.6's final database: clear-on-read pixel status, refused index write, revision
#
# Every gate is a spare of release 1.6. A spare input leaves its group's tie net and joins a design net, the
# spare output drives a new net, and a design pin that takes the new logic leaves its old net. Instances and nets
# are release 1.6's names, which the unchanged flow rebuilds.

set block [ord::get_db_block]
set eco_nets {}
set eco_log {}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no instance $name"
  }
  return $inst
}

# Moves one pin onto a net, made if new; the old net and the new one both count as changed
proc eco_pin {inst_name pin net_name} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: $inst_name has no pin $pin"
  }
  set net [eco_find_net $net_name]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set old_name "-"

  # Spares and their tie nets are held from the repairs; the hold is lifted for the move and put back
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL" && $old ne ""} {
    set old_name [$old getName]
    if {[$old getName] eq [$net getName]} {
      error "ECO: $inst_name/$pin is already on $net_name"
    }
    $iterm disconnect
    lappend ::eco_nets [$old getName]
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::eco_nets [$net getName]
  lappend ::eco_log [list $inst_name $pin $old_name [$net getName]]
}

# A spare gate: its inputs from design or new nets, its output onto a new net
proc eco_gate {inst_name inputs output pin_out} {
  foreach {pin net_name} $inputs {
    eco_pin $inst_name $pin $net_name
  }
  eco_pin $inst_name $pin_out $output
}

# Status item decodes
# Each compares an index with 0x66: bits 7, 4, 3 and 0 low, bits 6, 5, 2 and 1 high. The a21oi has both and-inputs
# on one net, which makes it a nor, and the mux with its A0 input left tied low is an and.
proc eco_status_decode {group index output} {
  eco_gate spare_${group}_nor0 [list A ${index}\[7\] B ${index}\[4\]] eco2_${group}_index_7_4_low Y
  eco_gate spare_${group}_nor1 [list A ${index}\[3\] B ${index}\[0\]] eco2_${group}_index_3_0_low Y
  eco_gate spare_${group}_nand0 [list A ${index}\[6\] B ${index}\[5\]] eco2_${group}_index_6_5_high_n Y
  eco_gate spare_${group}_nand1 [list A ${index}\[2\] B ${index}\[1\]] eco2_${group}_index_2_1_high_n Y
  eco_gate spare_${group}_aoi [list A1 eco2_${group}_index_6_5_high_n A2 eco2_${group}_index_6_5_high_n \
    B1 eco2_${group}_index_2_1_high_n] eco2_${group}_index_high Y
  eco_gate spare_${group}_mux [list A1 eco2_${group}_index_3_0_low S eco2_${group}_index_7_4_low] eco2_${group}_index_low X
  eco_gate spare_${group}_oai [list A1 eco2_${group}_index_low B1 eco2_${group}_index_high] $output Y
}

# The index in flight, group 49 between the ring slice and the responder, and the index of a waiting restart,
# group 52 above the ring slice
eco_status_decode 49 u_ring_slice.rb_index_held eco2_held_status_n
eco_status_decode 52 u_ring_slice.rb_index eco2_index_status_n

# Refused index write, group 48: the access error's read-back index term takes a busy status read-back beside
# the pixel reset
eco_gate spare_48_nand0 {A eco2_held_status_n B eco2_index_status_n} eco2_status_named Y
eco_gate spare_48_aoi {A1 u_ring_slice.rb_busy A2 eco2_status_named B1 _13855_} eco2_index_write_allowed Y
eco_gate spare_48_inv0 {A eco2_index_write_allowed} eco2_index_write_blocked Y
eco_pin _35500_ B eco2_index_write_blocked

# Revision 0x02: the identity term leaves read-back bit 0 and joins bit 1
# Bit 1 of every other register reads 0 at address 0, so the xor adds the term as an or would.
eco_pin _35520_ C1 spare_52_low1
eco_gate spare_52_xor {A _15727_ B _15689_} eco2_register_value_1 X
eco_pin _35534_ A1 eco2_register_value_1

# Status clear at the read-back capture, group 50 beside the responder
# _01655_ is low in the cycle in which the holding register takes an item.
eco_gate spare_50_nor0 {A eco2_held_status_n B _01655_} eco2_status_clear Y
eco_gate spare_50_inv0 {A eco2_status_clear} eco2_status_clear_n Y

# Status bits 0 to 4 and 6, group 41 beside the status register
# Each bit's own feedback pin takes the bit with the clear applied, so an event at the capture edge still sets it.
eco_gate spare_41_xnor {A eco2_status_clear_n} eco2_status_clear_local Y

eco_gate spare_41_nand0 {A u_pixel_front_end.status[0] B eco2_status_clear_n} eco2_status_kept_n_0 Y
eco_gate spare_41_inv0 {A eco2_status_kept_n_0} eco2_status_kept_0 Y
eco_pin _36901_ A_N eco2_status_kept_0

eco_gate spare_41_nand1 {A u_pixel_front_end.status[1] B eco2_status_clear_n} eco2_status_kept_n_1 Y
eco_gate spare_41_inv1 {A eco2_status_kept_n_1} eco2_status_kept_1 Y
eco_pin _36906_ B1 eco2_status_kept_1

# Bit 2 enters its o21ai inverted, so the a21oi feeds it directly and the old inverter's output is left open
eco_gate spare_41_aoi {A1 u_pixel_front_end.status[2] A2 eco2_status_clear_n} eco2_status_kept_n_2 Y
eco_pin _36922_ B1 eco2_status_kept_n_2

eco_gate spare_41_oai {A1 u_pixel_front_end.status[3] B1 eco2_status_clear_n} eco2_status_kept_n_3 Y
eco_gate spare_41_nor0 {A eco2_status_kept_n_3} eco2_status_kept_3 Y
eco_pin _36923_ B1 eco2_status_kept_3

eco_gate spare_41_xor {A u_pixel_front_end.status[4] B spare_41_high0} eco2_status_n_4 X
eco_gate spare_41_nor1 {A eco2_status_n_4 B eco2_status_clear_local} eco2_status_kept_4 Y
eco_pin _36924_ B1 eco2_status_kept_4

eco_gate spare_41_mux {A1 u_pixel_front_end.status[6] S eco2_status_clear_n} eco2_status_kept_6 X
eco_pin _36927_ A eco2_status_kept_6

# Status bit 5, group 36, about 300 um south; group 41's buffer repeats the clear
eco_gate spare_41_buf {A eco2_status_clear_n} eco2_status_clear_n_south X
eco_gate spare_36_nand0 {A u_pixel_front_end.status[5] B eco2_status_clear_n_south} eco2_status_kept_n_5 Y
eco_gate spare_36_inv0 {A eco2_status_kept_n_5} eco2_status_kept_5 Y
eco_pin _36925_ C1 eco2_status_kept_5

set eco_nets [lsort -unique $eco_nets]
