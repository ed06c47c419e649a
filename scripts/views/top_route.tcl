read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_def $::env(VIEWS_TOP_DEF)
source $::env(VIEWS_TRACKS)

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEWS_TOP_DRC)

# RESULT
# Every probed net must reach the block's pin without a violation.
set open {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "top_route: no wire on [join $open {, }]"
}
set report [open $::env(VIEWS_TOP_DRC)]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} {
  error "top_route: $violations routing violations, see $::env(VIEWS_TOP_DRC)"
}
puts "top_route: [llength [[ord::get_db_block] getNets]] nets routed to the block, no violation"
