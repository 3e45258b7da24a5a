# Timing repair on the extracted routes

# Extract with the platform's rules, as the final report does, then let the
# router repair setup and hold on those parasitics, route the changed nets and
# extract again, keeping only the rounds that gain
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin 0 -hold_margin $::env(SFG_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
