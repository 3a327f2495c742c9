# Scan flops and SRAM ties after the floorplan

source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] scan_swap.tcl]
source [file join [file dirname $::env(POST_FLOORPLAN_TCL)] sram_ties.tcl]
