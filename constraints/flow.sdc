set mode flow
set here [file dirname [file normalize [info script]]]
# The layout flow reads a copy of this file from its results folder.
if {![file exists $here/clocks.sdc]} {
  set here [file normalize $::env(DESIGN_DIR)/../constraints]
}
source $here/clocks.sdc
source $here/crossings.sdc
source $here/ports.sdc
