# Where the time of the ten worst late paths goes, by register: logic, wire or skew (report_failing_paths)

report_failing_paths -format tsv -slack_max 1.0 -max_count 10 -file $::env(REPORTS_DIR)/$::timing_stage\_worst_paths.tsv
