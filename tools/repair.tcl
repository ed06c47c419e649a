# HOLD REPAIR
# The router's repair pads hold ends that already meet the margin, which after the tree
# added several hundred hold cells at global routing and in the ECO stage. Every repair of
# the flow keeps to the ends that miss the margin.
set ::hold_repair_options {-hold_missed_only}

# LOGIC KEPT FOR A LATER ECO
# A layout that a later ECO edits keeps its synthesized logic through repair: no cone is
# rebuilt, no buffer taken out and no pin swapped, so that every cell, pin and net that the
# ECO names is there.
set ::keep_logic_options {}
if {[info exists ::env(FLOW_KEEP_LOGIC)] && $::env(FLOW_KEEP_LOGIC) eq "1"} {
  set ::keep_logic_options {-skip_remap -skip_buffer_removal -skip_pin_swap}
}

proc ::repair_timing_helper {args} {
  log_cmd repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose {*}$::hold_repair_options {*}$::keep_logic_options {*}$args
}
