# Port budgets after the clock tree

# The flow has dropped SDC_FILE by now, so the constraints are read again under the name the settings give them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
