# First timing estimate of a netlist: a quick floorplan and global placement, wires estimated from the LEF
set netlist $::env(TIMING_NETLIST)
set sdc_file $::env(TIMING_SDC)
set out_dir $::env(TIMING_OUT)

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design kasungu_ate
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dlygate*}

# Outline from 53% utilization at 2.2:1
initialize_floorplan -utilization 53 -aspect_ratio [expr {1 / 2.2}] -core_space 20 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6
estimate_parasitics -placement

proc report_stage {name} {
    global out_dir
    report_worst_slack -max -digits 3 > $out_dir/$name.wns.rpt
    report_tns -digits 3 >> $out_dir/$name.wns.rpt
    report_checks -path_delay max -group_path_count 10 -format end > $out_dir/$name.ends.rpt
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $out_dir/$name.paths.rpt
}

# Before and after buffering the high-fanout nets, without timing repair
report_stage placed
repair_design
estimate_parasitics -placement
report_stage buffered
report_design_area > $out_dir/buffered.area.rpt
