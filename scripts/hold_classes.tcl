# Sourced in a session with the design, both corners, constraints and parasitics loaded.
# HOLD_CLASS_MARGIN is in the library's time unit (ps).
set margin [expr {[info exists ::env(HOLD_CLASS_MARGIN)] ? $::env(HOLD_CLASS_MARGIN) : 20}]
set corner [expr {[info exists ::env(HOLD_CLASS_CORNER)] ? $::env(HOLD_CLASS_CORNER) : "fast"}]

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
    return $candidate
  }
  return ""
}

# PATH CLASSES
# One path an endpoint, every endpoint below the margin.
set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $margin]
set classes {scan_port scan_link functional macro output other}
foreach class $classes {
  dict set count $class 0
  dict set worst $class 1e9
  dict set sums $class {skew 0 hold 0 data 0 same_leaf 0 links 0}
  dict set bins $class {0 0 1 0 2 0 3 0}
}

# An endpoint is reached in the group of each clock that can clock it, and only its worst
# path is kept.
set worst_end [dict create]
foreach path_end $ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $worst_end $end_name]
      || [$path_end slack] < [[dict get $worst_end $end_name] slack]} {
    dict set worst_end $end_name $path_end
  }
}

set detail [open $::env(HOLD_CLASS_REPORT).paths w]
foreach path_end [dict values $worst_end] {
  set slack [expr {[$path_end slack] * 1e12}]
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  set end_is_port [expr {[get_ports -quiet $end_name] ne ""}]
  set start_is_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_cell [expr {$end_is_port ? "" : [get_cells -of_objects $end_pin]}]
  set end_pin_name [expr {$end_is_port ? "" : [get_property $end_pin lib_pin_name]}]

  if {$end_is_port} {
    set class output
  } elseif {[get_property [get_lib_cells -of_objects $end_cell] is_memory] == 1
            || [string match "*u_macro*" $end_name]} {
    set class macro
  } elseif {$end_pin_name eq "SI"} {
    set class [expr {$start_is_port ? "scan_port" : "scan_link"}]
  } elseif {$end_pin_name eq "D"} {
    set class functional
  } else {
    set class other
  }

  # The path-end methods give seconds.
  # Skew is launch minus capture arrival, so a negative skew eats hold slack. Data is the
  # delay after the startpoint, without the launch clock and the clock-to-output.
  set skew [expr {[$path_end clk_skew] * 1e12}]
  set hold [expr {[$path_end margin] * 1e12}]
  set first [lindex [get_property $path_end points] 0]
  set data [expr {[$path_end data_arrival_time] * 1e12 - [get_property $first arrival]}]
  set bin [expr {$slack < 0 ? 0 : ($slack < 5 ? 1 : ($slack < 10 ? 2 : 3))}]
  dict set bins $class $bin [expr {[dict get $bins $class $bin] + 1}]
  dict incr count $class
  if {$slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
  set sum [dict get $sums $class]
  dict set sum skew [expr {[dict get $sum skew] + $skew}]
  dict set sum hold [expr {[dict get $sum hold] + $hold}]
  dict set sum data [expr {[dict get $sum data] + $data}]

  set same ""
  if {$class eq "scan_link"} {
    set launch_leaf [clock_driver [clock_pin_of $start_pin]]
    set capture_leaf [clock_driver [clock_pin_of $end_pin]]
    set same [expr {$launch_leaf eq $capture_leaf}]
    dict set sum links [expr {[dict get $sum links] + 1}]
    dict set sum same_leaf [expr {[dict get $sum same_leaf] + $same}]
  }
  dict set sums $class $sum
  puts $detail [format "%-10s %8.2f skew %7.2f hold %6.2f data %7.2f same_leaf %1s %s -> %s" \
    $class $slack $skew $hold $data $same $start_name $end_name]
}
close $detail

# SUMMARY
set report [open $::env(HOLD_CLASS_REPORT) w]
puts $report [format "hold paths at the %s corner below %s ps, one an endpoint" $corner $margin]
puts $report [format "%-11s %9s %6s %6s %6s %6s %8s %9s %9s %9s %9s" class endpoints "<0" "0-5" "5-10" "10-$margin" worst \
  "mean skew" "mean hold" "mean data" "same leaf"]
foreach class $classes {
  set n [dict get $count $class]
  if {$n == 0} {
    puts $report [format "%-11s %9d" $class 0]
    continue
  }
  set sum [dict get $sums $class]
  set same_share [expr {[dict get $sum links] ? [format "%.0f%%" [expr {100.0 * [dict get $sum same_leaf] / [dict get $sum links]}]] : "-"}]
  set bin [dict get $bins $class]
  puts $report [format "%-11s %9d %6d %6d %6d %6d %8.1f %9.1f %9.1f %9.1f %9s" $class $n [dict get $bin 0] \
    [dict get $bin 1] [dict get $bin 2] [dict get $bin 3] [dict get $worst $class] [expr {[dict get $sum skew] / $n}] [expr {[dict get $sum hold] / $n}] \
    [expr {[dict get $sum data] / $n}] $same_share]
}
close $report
puts [exec cat $::env(HOLD_CLASS_REPORT)]
