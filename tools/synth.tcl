# Synthesis of kasungu_ate: gatesyn tools/synth.tcl OUT_DIR SDC SEGMENTS THREADS RTL_FILES..
lassign $argv out_dir sdc_file segments threads
set rtl_files [lrange $argv 4 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells as the flow platform ships them, the views that the layout and sign-off read
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $kit/sg13g2_sram
set macros {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $threads

# Libraries: slow corner, macros last because the first file sets the units
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
set_dont_use -quiet {sg13g2_IOPad*}

# The RTL instantiates the kit's clock gate, which its library bars from free use
unset_dont_use sg13g2_slgcp_1

# Wires from the LEF, so no wire-load model is used
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}

# Registers pair by name and stored value with the RTL. Sign-off's RTL check can't follow registers that are
# dropped or joined for being constant, equal or complementary from reset, so we keep them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Tied pins share a buffer in groups of eight, since layout gives each load of a tie cell its own tie cell
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8
set_reset_inputs {pix_rst_n ring_rst_n}

read_rtl -top kasungu_ate -parameter SEGMENTS=$segments $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as written, also one that the tools find always open
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {[llength $master] && [get_name $master] eq "sg13g2_slgcp_1"} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

synthesize -stages $out_dir/stages

write_netlist $out_dir/kasungu_ate.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/checks.rpt
report_self_check > $out_dir/self_check.rpt
