# LIBRARIES
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}

# NETLIST, CONSTRAINTS AND PARASITICS
read_verilog $::env(POWER_NETLIST)
link_design flow_counter
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
# The clocks are propagated, because ideal clocks give every clock pin a zero slew and so
# too little internal power in the flops and the tree.
set_propagated_clock [all_clocks]
report_parasitic_annotation

# ACTIVITY
if {![file exists $::env(POWER_VCD)]} {
  puts "POWER no activity file $::env(POWER_VCD)"
  exit 1
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "POWER annotation begin"
report_activity_annotation
puts "POWER annotation end"

# REGISTER FILE PINS
# Mean toggle rate and duty of each pin over the register files, which show whether they
# are clocked and how often they are read and written.
set macros [get_cells -filter "ref_name == fakeregfile_128x64"]
puts "POWER macros [llength $macros]"
foreach pin_name {rclk wclk ren_in wen_in} {
  set density 0.0
  set duty 0.0
  set count 0
  foreach pin [get_pins -of_objects $macros -filter "name == $pin_name"] {
    lassign [get_property $pin activity] pin_density pin_duty
    set density [expr {$density + $pin_density}]
    set duty [expr {$duty + $pin_duty}]
    incr count
  }
  if {$count > 0} {
    puts [format "POWER pin %s %d %.6e %.4f" $pin_name $count [expr {$density / $count}] [expr {$duty / $count}]]
  }
}

# POWER
puts "POWER report begin"
report_power -digits 6 -format json
puts "POWER report end"
