# Layout flow constraints at the 140 MHz grade, for a level signed off at that grade alone
set sdc_mode flow
set pix_func_period 7.142

# The flow reads a copy of this file from its results folder, so the shared file is found beside the path that
# the flow settings name
if {[info exists ::env(FLOW_SDC_FILE)]} {
    set flow_constraints_dir [file dirname $::env(FLOW_SDC_FILE)]
} else {
    set flow_constraints_dir [file dirname [info script]]
}
source [file join $flow_constraints_dir kasungu_ate.sdc]
