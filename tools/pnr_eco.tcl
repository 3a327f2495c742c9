# Repair rounds on the routed design, each extracted, routed again and kept only if it gains (repair_routed_timing)

repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_hold \
  -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)]
