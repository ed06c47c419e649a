set block [ord::get_db_block]
set db [ord::get_db]

# REGISTER TREE
# Walks the buffers below a clock net and returns the leaf buffers, those that drive
# register clock pins, as {instance x y}.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set drives_sink 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set drives_sink 1
      }
    }
    set driver [$current getFirstOutput]
    if {$drives_sink && $driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      set box [[$driver getInst] getBBox]
      lappend leaves [list [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $leaves
}

# MACRO CLOCK DRIVERS
# Each macro clock pin gets a buffer of its own in the channel beside it. The register
# file asks 50 ps of hold on every input, so its clock should reach it ahead of the write
# registers' clock, and the feed is chosen by timing once the constraints are read.
set macro_drivers {}
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry macro_name pin_name root_name
  set inst [$block findInst $macro_name]
  set leaves [tree_leaves [$block findNet $root_name]]
  if {[llength $leaves] == 0} {
    error "post_cts: no leaf buffer under $root_name"
  }

  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf_inst
      set best $distance
    }
  }

  set master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set driver [odb::dbInst_create $block $master "macro_clock_driver_$count"]
  set clock_net [odb::dbNet_create $block "macro_clock_$count"]
  $clock_net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $clock_net
  [$inst findITerm $pin_name] connect $clock_net
  lappend macro_drivers [list $driver $nearest "$macro_name/$pin_name" $pin_x $pin_y]

  # The pins lie on one vertical edge, and the driver stands in the channel beside it.
  set box [$inst getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set driver_x [expr {[$box xMin] - $step - [$master getWidth]}]
  } else {
    set driver_x [expr {[$box xMax] + $step}]
  }
  $driver setLocation $driver_x $pin_y
  $driver setPlacementStatus PLACED
  incr count
}

# SOURCE CLOCK NETS
# The tree builder gives each source clock net a root buffer of its own, sized and placed
# for the tree. Each is replaced by the port buffer that the switch's gate and merge are
# matched with, placed beside the gate.
foreach {side port} {hi clk_hi lo clk_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    puts "post_cts: [$buffer getName] taken off $port, [llength $loads] loads moved to the port"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }

  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set gate [$block findInst "u_clock_reset.u_clock_switch.u_gate_${side}.u_nand"]
  set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SWITCH_PORT_BUFFER)] clock_port_buffer_$side]
  set buffered_net [odb::dbNet_create $block ${port}_buffered]
  $buffered_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $buffered_net
  set gate_box [$gate getBBox]
  $port_buffer setOrient [$gate getOrient]
  $port_buffer setLocation [expr {[$gate_box xMin] - [[$port_buffer getMaster] getWidth]}] [$gate_box yMin]
  $port_buffer setPlacementStatus PLACED
  puts "post_cts: [$port_buffer getName] ($::env(SWITCH_PORT_BUFFER)) drives [llength $loads] loads of $port"
}

# SWITCH SYNCHRONIZERS AND LATCHES
foreach entry $::switch_clock_pins {
  lassign $entry name side
  regsub {u_(sync_cell|gate)_(hi|lo)\..*$} $name "u_gate_${side}.u_nand" gate
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "post_cts: no clock gate $gate"
  }
  set gate_clock [$gate_inst findITerm A]
  if {[$gate_clock getNet] eq "NULL"} {
    error "post_cts: no clock gate on the $side side of the switch"
  }
  [[$block findInst $name] findITerm CLK] connect [$gate_clock getNet]
  puts "post_cts: $name on [[$gate_clock getNet] getName]"
}

# The clock path from each source pin to the root driver must hold only the switch's cells.
foreach {side port} {hi clk_hi lo clk_lo} {
  set gate_net [[[$block findInst "u_clock_reset.u_clock_switch.u_gate_${side}.u_nand"] findITerm A] getNet]
  set driver [$gate_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "clock_port_buffer_$side"
      || [[[[$driver getInst] findITerm A] getNet] getName] ne $port} {
    error "post_cts: the $side gate is clocked from [$gate_net getName], not through its port buffer from $port"
  }
}
foreach entry $::switch_kept {
  lassign $entry name master
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    puts "post_cts: $name back from [[$inst getMaster] getName] to $master"
    $inst swapMaster [$db findMaster $master]
  }
  $inst setDoNotTouch 1
}

# ROOT DRIVER
# The merge drives one buffer beside it, and that buffer drives the tree's root buffer. The
# merge's load and slew are then those that its cells were chosen for, wherever the root
# buffer stands.
set merge [$block findInst u_clock_reset.u_core_mux.u_cell]
set merged_net [[$merge findITerm Y] getNet]
set tree_roots {}
foreach iterm [$merged_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots $iterm
  }
}
if {[llength $tree_roots] != 1 || ![regexp {^BUF} [[[[lindex $tree_roots 0] getInst] getMaster] getName]]} {
  error "post_cts: the merge drives [llength $tree_roots] loads, not the tree's root buffer alone"
}
set root_driver [odb::dbInst_create $block [$db findMaster $::env(SWITCH_ROOT_DRIVER)] clock_root_driver]
set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[lindex $tree_roots 0] disconnect
[lindex $tree_roots 0] connect $root_net
[$root_driver findITerm A] connect $merged_net
[$root_driver findITerm Y] connect $root_net
set merge_box [$merge getBBox]
$root_driver setOrient [$merge getOrient]
$root_driver setLocation [$merge_box xMax] [$merge_box yMin]
$root_driver setPlacementStatus PLACED

global_connect
detailed_placement

set driver_box [$root_driver getBBox]
set driver_gap [expr {max(abs([$driver_box xMin] - [$merge_box xMax]), abs([$driver_box yMin] - [$merge_box yMin])) \
  / double([$block getDbUnitsPerMicron])}]
if {$driver_gap > 1.0} {
  error "post_cts: the root driver stands $driver_gap um from the merge after legalization"
}
puts [format "post_cts: root driver %.3f um from the merge" $driver_gap]

# SCAN ORDER
source $::env(FLOW_DIR)/scan_reorder.tcl

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK FEEDS
# Each driver is tried on the input net of its nearest leaf and on those of the buffers
# above it that stand within MACRO_CLOCK_REACH of the macro pin, and keeps the feed whose
# arrival at the pin, at the fast corner, comes closest to MACRO_CLOCK_LEAD ahead of the
# leaf's flops. A feed from farther up the tree would hang a long wire on its trunk and
# slow every branch below. With the buffers above the leaves spread out as they are, the
# nearby feeds give a lead of a few ps at most, and the rest is left to hold repair.
proc feed_candidates {leaf pin_x pin_y} {
  set reach [expr {$::env(MACRO_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set net [[$leaf findITerm A] getNet]
  set nets [list $net]
  while {[llength $nets] < 4} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc leaf_arrival {leaf} {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
    }
  }
  error "post_cts: leaf [$leaf getName] drives nothing"
}

set lead $::env(MACRO_CLOCK_LEAD)
foreach entry $macro_drivers {
  lassign $entry driver leaf macro_pin pin_x pin_y
  set reference [leaf_arrival $leaf]
  set choice ""
  foreach net [feed_candidates $leaf $pin_x $pin_y] {
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $macro_pin] arrival_min_rise]
    set miss [expr {abs($reference - $arrival - $lead)}]
    if {$choice eq "" || $miss < $choice_miss} {
      set choice $net
      set choice_miss $miss
      set choice_lead [expr {$reference - $arrival}]
    }
  }
  [$driver findITerm A] connect $choice
  puts [format "post_cts: %s on %s from %s, %.1f ps ahead of its leaf's flops" $macro_pin \
    [$driver getName] [$choice getName] $choice_lead]
}
estimate_parasitics -placement

# TREE KEPT
# Timing repair may size the tree's buffers or swap them to other threshold voltages,
# which would take the tree off SLVT and change the skew that was just built.
set tree_cells {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
      && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    lappend tree_cells [[$driver getInst] getName]
  }
}
set_dont_touch [get_cells $tree_cells]
puts "post_cts: [llength $tree_cells] tree cells kept as built"

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
