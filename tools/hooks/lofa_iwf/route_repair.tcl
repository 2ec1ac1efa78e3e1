# repair on extracted wires
# laypnr's own rounds: timing and limits on extracted parasitics, then routing and extraction again, each round
# undone if it loses
proc repair_routed {} {
  repair_routed_timing -extract_args "-ext_model_file $::env(RCX_RULES)" \
    -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
