# RELEASE 1.3 TAPS
# Release 1.3 is a metal-only change on this layout. It wires the nets that its spare table
# reads (eco_sources) to spare clusters 3 and 4, up to 35 um from their drivers. On the first
# routed change over this layout that added 5.0 to 6.1 fF to each of the pass timer's nets,
# which took the timer's pace path 96 ps slower and 6.7 ps short of setup at SS. The ECO
# stage repairs this layout with 8 fF more on every net that the change reads.
set tap_load 8.0
source [file join [file dirname $::env(FLOW_PROJECT_TOOLS)] eco release_1_3 spares.tcl]
set tapped {}
foreach {net signal} $eco_sources {
  if {[get_nets -quiet $net] eq ""} {
    error "eco: release 1.3 reads $net ($signal), which this layout does not have"
  }
  set_load $tap_load [get_nets $net]
  lappend tapped $net
}
puts "eco: [llength $tapped] nets that release 1.3 reads timed with $tap_load fF more: $tapped"
