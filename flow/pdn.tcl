# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block is fed over its TopMetal1 straps, so the drop is set by the Metal1 rails between two straps of a net.
# A VDD rail (0.44 um, 0.135 ohm/sq, 0.31 ohm/um) serves 7.56 um of rows. At a generous 50 mW/mm2 that is
# 0.32 uA/um, and over the 50 um between Metal4 straps fed from both ends it drops
# 0.32 uA/um x 0.31 ohm/um x 50^2 / 8, about 0.03 mV. The pitches are therefore set by the SRAMs, each of which
# must see several straps of each net, and by the routing space the straps take (under 5% on each layer).
# The rails reach Metal5 through thin Metal4 straps, because the grid builder cannot join two horizontal layers
# and stops on unrepaired channels (PDN-0179) when Metal5 lies directly above the rails.
# The upright straps count from the core's west edge, which lies at the same place against the stacks on every
# outline. The Metal5 pairs count from the north edge instead, where lane 0's stack sits: the last pair ends
# flush with the core's top, which gave the 2.2:1 outline its offset of 2.68 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5_width 2.2
set metal5_spacing 1.58
set metal5_pitch [expr {round($::env(PDN_METAL5_PITCH) * $dbu)}]
set metal5_pair_top [expr {round((1.5 * $metal5_width + $metal5_spacing) * $dbu)}]
set metal5_room [expr {[[$block getCoreArea] dy] - $metal5_pair_top}]
set metal5_offset [expr {($metal5_room % $metal5_pitch) / double($dbu)}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.0 -spacing 1.0 \
  -pitch $::env(PDN_METAL4_PITCH) -offset $::env(PDN_METAL4_OFFSET)
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $::env(PDN_METAL5_PITCH) -offset [format %.3f $metal5_offset]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 \
  -pitch $::env(PDN_TOPMETAL1_PITCH) -offset $::env(PDN_TOPMETAL1_OFFSET)
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that hits the shorter
# VDD! and VDDARRAY! segments (47 um and 84 um) at least twice each.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
