# The SRAM macros as cells without content, from the kit's Liberty
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  yosys read_liberty -lib $library/${macro}_slow_1p08V_125C.lib
}
