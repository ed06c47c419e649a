# RELEASE 1.1 PORT BUDGETS
# The match bus is timed from the register whose clock arrives nearest the core tree's mean.
# Release 1.1's ECO adds 43 flops to that tree, and on its first routed pass over this layout
# the register chosen then arrived 30.5 ps earlier at FF than the one chosen here (114.5
# against 145.0 ps). The match inputs then missed hold at FF by 8.2 ps in the ECO's session,
# which may repair only the ECO's own cells and nets, and by 7.3 ps on match_type[1] in a
# separate timing session. This layout is therefore repaired with the match bus arriving
# 35 ps ahead of its reference.
set early_margin 35.0
set match_ports [get_ports {match_valid match_type* match_data*}]
set_input_delay {*}[at_mean_arrival clk_hi] -min [expr {-$early_margin}] $match_ports
puts "eco: [llength $match_ports] match ports timed for hold $early_margin ps ahead of the reference, for release 1.1"
