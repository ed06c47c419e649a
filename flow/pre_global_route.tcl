# CLOCK LAYERS
# Clock nets keep to M5 and M6, the layers whose resistance the tree was built for.
set_routing_layers -clock M5-M6

# REPAIR AFTER GLOBAL ROUTING
# The stage's own repair call pads ends that already meet the hold margin, which after
# the tree's repair added several hundred hold cells to ends that met it. This call,
# which the stage makes after global routing, keeps to the ends that miss.
proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -hold_missed_only -verbose {*}$args
}
