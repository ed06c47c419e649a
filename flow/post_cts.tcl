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
# Each macro gets a buffer of its own beside its clock pins, fed from the net one stage
# above the nearest leaf buffer, so that both pins see about the flops' arrival and no
# leaf carries the 50 fF of the pair.
set leaves_of [dict create]
set count 0
foreach macro_name [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $macro_name]
  set pins {}
  foreach entry $::macro_clock_pins {
    lassign $entry name pin_name net_name
    if {$name eq $macro_name} {
      lappend pins $pin_name
      set root_name $net_name
    }
  }
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves [$block findNet $root_name]]
  }
  set leaves [dict get $leaves_of $root_name]
  if {[llength $leaves] == 0} {
    error "post_cts: no leaf buffer under $root_name"
  }

  set pin_x 0
  set pin_y 0
  foreach pin_name $pins {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf_inst
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]

  set master [$db findMaster [regsub {_[A-Z]+$} [[$nearest getMaster] getName] _SL]]
  set driver [odb::dbInst_create $block $master "macro_clock_driver_$count"]
  set clock_net [odb::dbNet_create $block "macro_clock_$count"]
  $clock_net setSigType CLOCK
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $clock_net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $clock_net
  }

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
  puts [format "post_cts: %s %s on %s from %s, %.1f um away" $macro_name $pins \
    [$driver getName] [$feed getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr count
}
global_connect
detailed_placement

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

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
