source $::env(FLOW_PROJECT_TOOLS)/repair.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl

# CLOCK LEAVES
# The router's clock layer range binds only the nets that reach no register clock pin.
# Every other clock net is held to M5 and M6 by the router's own per-net setting.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend leaves [$net getName]
  }
}
set_net_routing -layers M5-M6 [get_nets $leaves]
puts "pre_global_route: [llength $leaves] clock nets held to M5 and M6"
