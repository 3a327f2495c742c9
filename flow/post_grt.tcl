# Timing on the global routes

set ::timing_stage grt
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] timing_report.tcl]
