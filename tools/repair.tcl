# HOLD REPAIR
# The router's repair pads hold ends that already meet the margin, which after the tree
# added several hundred hold cells at global routing and in the ECO stage. Every repair of
# the flow keeps to the ends that miss the margin.
set ::hold_repair_options {-hold_missed_only}

proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose {*}$::hold_repair_options {*}$args
}
