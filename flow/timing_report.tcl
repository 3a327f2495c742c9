# Slack summary and the worst setup paths of a stage: $::timing_stage names the report

set report_file $::env(REPORTS_DIR)/$::timing_stage\_timing.rpt
report_worst_slack -max -digits 3 > $report_file
report_tns -max -digits 2 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -min -digits 2 >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew} >> $report_file
if {[info exists ::env(PNR_PATHS_TCL)]} {
  source $::env(PNR_PATHS_TCL)
}
