# Repair on the extracted routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(PNR_ECO_TCL)

# Checks ahead of fill
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "The repaired design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
