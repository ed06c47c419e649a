# INPUTS
foreach name {DUTY_NETLIST DUTY_SPEF DUTY_LIBS DUTY_CORNER DUTY_DELAYS DUTY_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "switch_duty: $name is not set"
  }
}
set port_buffer clock_port_buffer_hi
set gate u_clock_reset.u_clock_switch.u_gate_hi.u_nand
set merge u_clock_reset.u_core_mux.u_cell
set root_driver clock_root_driver

# DESIGN
foreach library $::env(DUTY_LIBS) {
  read_liberty $library
}
read_verilog $::env(DUTY_NETLIST)
link_design flow_counter
read_spef $::env(DUTY_SPEF)

# PORTS AND MODE
# The ports see the drivers that the switchover runs' delays were written with, and the
# switch passes clk_hi as in func_high.
source [file join [file dirname [info script]] port_drivers.tcl]
drive_ports $::env(DUTY_NETLIST) $::env(DUTY_SPEF)
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports clk_lo]

# PATH FROM THE PIN
# Returns the arrival times, in ps, at the port and at each output of the path from an edge
# of clk_hi through the merge output.
proc path_times {edge} {
  global merge
  sta::redirect_string_begin
  report_checks -unconstrained -${edge}_from [get_ports clk_hi] -through [get_pins $merge/Y] \
    -path_delay $::env(DUTY_DELAYS) -digits 4 -format full -fields {slew}
  set text [sta::redirect_string_end]
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\^|v)\s+(\S+)} $line -> slew delay time direction name]} {
      dict set times $name [list $time $slew $direction]
    }
  }
  foreach name [list clk_hi $merge/Y] {
    if {![dict exists $times $name]} {
      error "switch_duty: no arrival at $name for a $edge edge of clk_hi"
    }
  }
  return $times
}

# The distortion is how much longer the high phase leaves the merge than it entered the pin.
proc distortion {} {
  global merge
  set rise [path_times rise]
  set fall [path_times fall]
  set rise_delay [expr {[lindex [dict get $rise $merge/Y] 0] - [lindex [dict get $rise clk_hi] 0]}]
  set fall_delay [expr {[lindex [dict get $fall $merge/Y] 0] - [lindex [dict get $fall clk_hi] 0]}]
  return [list [expr {$fall_delay - $rise_delay}] $rise_delay $fall_delay $rise $fall]
}

set out [open $::env(DUTY_OUT) w]
lassign [distortion] shift rise_delay fall_delay rise fall
puts $out "corner $::env(DUTY_CORNER)"
puts $out [format "%-48s %10s %10s %10s %10s" point "rise ps" "slew ps" "fall ps" "slew ps"]
dict for {name entry} $rise {
  if {![dict exists $fall $name]} {
    continue
  }
  lassign $entry rise_time rise_slew
  lassign [dict get $fall $name] fall_time fall_slew
  puts $out [format "%-48s %10.3f %10.3f %10.3f %10.3f" $name $rise_time $rise_slew $fall_time $fall_slew]
}
puts $out [format "delay from the pin: rising edge %.3f ps, falling edge %.3f ps" $rise_delay $fall_delay]
set buffer_cells [get_cells -quiet $port_buffer]
set buffer_name [expr {[llength $buffer_cells] ? [get_property $buffer_cells ref_name] : "none"}]
puts $out [format "DISTORTION %s %s %s %s %.3f" $::env(DUTY_CORNER) $buffer_name \
  [get_property [get_cells $gate] ref_name] [get_property [get_cells $merge] ref_name] $shift]

# CANDIDATES
# Each set of port buffer, gate and merge cells is timed in place, with the wires of the
# layout.
foreach name {DUTY_BUFFERS DUTY_GATES DUTY_MERGES DUTY_ROOTS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    close $out
    exit
  }
}
set written_buffer [get_property [get_cells $port_buffer] ref_name]
set written_gate [get_property [get_cells $gate] ref_name]
set written_merge [get_property [get_cells $merge] ref_name]
set written_root [get_property [get_cells $root_driver] ref_name]
foreach buffer_cell $::env(DUTY_BUFFERS) {
  replace_cell $port_buffer $buffer_cell
  foreach gate_cell $::env(DUTY_GATES) {
    replace_cell $gate $gate_cell
    foreach merge_cell $::env(DUTY_MERGES) {
      replace_cell $merge $merge_cell
      foreach root_cell $::env(DUTY_ROOTS) {
        replace_cell $root_driver $root_cell
        puts $out [format "CANDIDATE %s %s %s %s %s %.3f" $::env(DUTY_CORNER) $buffer_cell $gate_cell $merge_cell \
          $root_cell [lindex [distortion] 0]]
      }
    }
  }
}
replace_cell $port_buffer $written_buffer
replace_cell $gate $written_gate
replace_cell $merge $written_merge
replace_cell $root_driver $written_root
close $out
