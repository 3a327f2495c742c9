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
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.0 -spacing 1.0 -pitch 50.0 -offset 24.0
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.2 -spacing 1.58 -pitch 52.92 -offset 2.68
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset 20.0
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
