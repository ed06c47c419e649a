# LIBRARIES
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}

# NETLIST, CONSTRAINTS AND PARASITICS
read_verilog $::env(POWER_NETLIST)
link_design flow_counter
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# ACTIVITY
if {![file exists $::env(POWER_VCD)]} {
  puts "BREAKDOWN no activity file $::env(POWER_VCD)"
  exit 1
}
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

set out_dir $::env(POWER_BREAKDOWN_DIR)
set scene [sta::cmd_scene]
report_power -digits 6 -format json > $out_dir/design.json

# INSTANCES
# The class follows the grouping of report_power: a cell whose every output is on a clock
# network counts as clock tree, whatever else it is.
proc instance_class {instance} {
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return macro
  }
  set on_clock 1
  set register 0
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
      set on_clock 0
    }
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
  }
  if {$on_clock} {
    return clock
  }
  if {$register} {
    return sequential
  }
  return combinational
}

set instances [sta::network_leaf_instances]
set table [open $out_dir/instances.tsv w]
set connections [open $out_dir/pins.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w"
puts $connections "instance\tpin\tdirection\tnet"
set sequential {}
foreach instance $instances {
  if {[$instance liberty_cell] eq "NULL"} {
    puts "BREAKDOWN no Liberty cell for [get_full_name $instance]"
    exit 1
  }
  set name [string map {\\ {}} [get_full_name $instance]]
  set class [instance_class $instance]
  lassign [sta::instance_power $instance $scene] internal switching leakage
  puts $table [join [list $name [get_property $instance ref_name] $class $internal $switching $leakage] \t]
  if {$class eq "sequential"} {
    lappend sequential $instance
  }
  foreach pin [get_pins -of_objects $instance] {
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} {
      continue
    }
    puts $connections [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [string map {\\ {}} [get_full_name $net]]] \t]
  }
}
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ne ""} {
    puts $connections [join [list - [get_full_name $port] [get_property $port direction] \
      [string map {\\ {}} [get_full_name $net]]] \t]
  }
}
close $connections
close $table

# REGISTER CLOCK PINS
# Each register's clock pin takes its own internal power and a share of its clock net's
# switching power, in proportion to its capacitance. The activity of every pin except the
# clock pin is then set to zero, keeping its duty for the state-dependent power, so that the
# internal power left is what the clock alone costs.
set registers [open $out_dir/registers.tsv w]
puts $registers "instance\tclock_density\toutput_pin\toutput_density\toutput_duty\tpin_load_w"
foreach instance $sequential {
  set clock_density 0.0
  set output_pin -
  set output_density 0.0
  set output_duty 0.0
  set pin_load 0.0
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} {
      continue
    }
    lassign [get_property $pin activity] density duty
    if {[get_property $pin is_register_clock]} {
      set clock_density $density
      set net [$pin net]
      set net_cap [$net capacitance $scene max]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver ne "" && $net_cap > 0.0} {
        set driver_switching [lindex [sta::instance_power [$driver instance] $scene] 1]
        set pin_cap [[$pin liberty_port] capacitance $scene max]
        set pin_load [expr {$driver_switching * $pin_cap / $net_cap}]
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set output_pin [get_property $pin lib_pin_name]
      set output_density $density
      set output_duty $duty
    }
  }
  puts $registers [join [list [string map {\\ {}} [get_full_name $instance]] $clock_density $output_pin \
    $output_density $output_duty $pin_load] \t]
}
close $registers

# Every duty is read before the first activity is set, because a change of activity makes
# the next read propagate the activities of the whole design again.
set held {}
foreach instance $sequential {
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd] || [get_property $pin is_register_clock]} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_only [open $out_dir/clock_pins.tsv w]
puts $clock_only "instance\tclock_internal_w"
foreach instance $sequential {
  puts $clock_only [join [list [string map {\\ {}} [get_full_name $instance]] \
    [lindex [sta::instance_power $instance $scene] 0]] \t]
}
close $clock_only
puts "BREAKDOWN [llength $instances] instances, [llength $sequential] registers"
