source $::env(ECO_DIR)/load.tcl

# MARGINS
# Setup is judged at the slow corner and hold at both. Hold keeps 5 ps in hand, because
# the extraction here reads hold better than sign-off's does. Every end below that margin
# is repaired, since only the ECO's own nets may change.
set setup_margin 0
set hold_margin 5
set spef $::env(OBJECTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]].spef
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells $::env(HOLD_BUF_CELL)]

set added [input_list cells]
set touched [input_list nets]

proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slacks {label} {
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      dict set worst $corner $side $slack
    }
    puts [format "eco: %-6s %-4s setup %8.2f  hold %8.2f" $label $corner \
      [dict get $worst $corner max] [dict get $worst $corner min]]
  }
  return $worst
}

proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

read_routed_parasitics $spef
set before [report_slacks before]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

# REPAIR
# Repair may work only on what the ECO added or touched. Every other net and cell is held
# with dont_touch for the length of the repair.
remove_fillers
set new_cells [dict create]
foreach name $added {
  dict set new_cells $name 1
}
set touched_nets [dict create]
foreach name $touched {
  dict set touched_nets $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pin_names $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# LEGALIZATION
# Cells of the start stay locked, so that only new and repair cells move.
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict exists $new_cells $name]} {
    dict set movable $name 1
  }
}
legalize $movable
global_connect
global_route -end_incremental

# ROUTING OF THE REPAIRED NETS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {![dict exists $new_cells $name] && [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "eco: repair changed $name of the start"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_names $net]} {
    if {![dict exists $touched_nets $name] && [dict exists $pins_before $name]} {
      error "eco: repair changed net $name, which the ECO did not touch"
    }
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: repair added [expr {[llength $added] - [llength [input_list cells]]}] cells, $rerouted nets to route"

set result [route_and_fill]
output_list cells $added
output_list removed [input_list removed]
output_list nets $touched
write_db $::env(ECO_OUTPUT)
check_routing $result

read_routed_parasitics $spef
set after [report_slacks after]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
if {[dict get $after slow max] < 0 || [dict get $after slow min] < 0 || [dict get $after fast min] < 0} {
  error "eco: slack is negative after repair"
}
