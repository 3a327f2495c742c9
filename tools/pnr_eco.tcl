# Repair rounds on the routed design, each extracted, routed again and kept only if it gains (repair_routed_timing).
# A level with the hold round (HOLD_ROUND = 1) repairs hold there instead.

set hold_args {}
if {$::env(HOLD_ROUND)} {
  set hold_args -skip_hold
}
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$hold_args \
  -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)]
