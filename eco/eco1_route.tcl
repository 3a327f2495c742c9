# ECO 1, step 6: detailed routing of the new and changed nets, antenna repair and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_repair.odb eco1.sdc
set block [ord::get_db_block]

# Supplies of the new cells
global_connect

# Sound wires of the start layout are kept; the router routes what has no wire or a broken one
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas of the new routes
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 360 "The ECO left unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
