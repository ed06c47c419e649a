source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set"
  }
}

# MARGINS
# Setup is judged at the slow corner and hold at both. Hold keeps 5 ps in hand, because this
# session's extracted hold reads better than sign-off's (run record "Post-route ECO stage",
# section "Margins").
set setup_margin 0
set hold_margin 5
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set spef $::env(OBJECTS_DIR)/5_4_eco.spef

# Options of hold repair that the flow's tool set may add.
set hold_options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The platform's hold buffer stays free whatever the list bars, so that hold repair has it.
unset_dont_use [get_lib_cells $::env(HOLD_BUF_CELL)]

# PARASITICS AND SLACK
# Each corner reads the extraction by name, as sign-off times the corners apart.
proc read_routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slacks {} {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      dict set slacks $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    }
  }
  return $slacks
}

proc worst_hold {slacks} {
  return [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {dict get $slacks $corner min}]]
}

proc report_slacks {label slacks} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-6s %-4s setup %8.2f  hold %8.2f" $label $corner \
      [dict get $slacks $corner max] [dict get $slacks $corner min]]
  }
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_names {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

read_routed_parasitics $spef

# PLANNED CHANGE
# A layout that a later ECO changes, with repair limited to that ECO's own cells or wires, is
# repaired here for what the ECO will take: loads on the nets it taps, or port budgets that
# count from another register. The script sets constraints of this session only, which never
# reach the database.
if {[env_var_exists_and_non_empty ECO_PLANNED_CHANGE]} {
  source $::env(ECO_PLANNED_CHANGE)
}
set before [worst_slacks]
report_slacks before $before
set setup_short [expr {[dict get $before slow max] < $setup_margin}]
set hold_short [expr {[worst_hold $before] < $hold_margin}]

if {!$setup_short && !$hold_short} {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  puts "eco: setup meets $setup_margin and hold meets $hold_margin, the routed database is copied unchanged"
  exit
}

# STATE BEFORE REPAIR
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pin_names $net]
  }
}

# REPAIR
# Setup repair keeps the logic as it is, without pin swaps, clones, rebuilt cones or removed
# buffers, so that few nets need new wires and every cell that a later ECO names stays. The
# tree cells keep the dont_touch of the clock tree stage.
global_route -start_incremental
if {$setup_short} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_remap -skip_buffer_removal -skip_last_gasp -verbose
}
# Setup repair can take hold below its margin, so hold is judged again after it.
if {[worst_hold [worst_slacks]] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose {*}$hold_options
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New cells' supply pins must be on the rail nets before the router reads them.
global_connect
global_route -end_incremental

# TOUCHED NETS
set changed_cells [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    incr added
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [pin_names $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: [dict size $changed_cells] cells new or changed ($added new), $touched nets to route again"

# DETAILED ROUTE
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_start [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
set routing [expr {[design_is_routed] ? "every net routed" : "nets left open"}]
puts "eco: detailed route took [expr {[clock seconds] - $route_start}] s, $violations violations,\
  $antennas antenna violations, $routing"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_OUTPUT)

# A layout that the router left faulty is not extracted, because extraction refuses shorts.
if {$violations > 0 || $antennas > 0 || $routing ne "every net routed"} {
  error "eco: the router left $violations violations and $antennas antenna violations, $routing"
}

# SLACK AFTER REPAIR
read_routed_parasitics $spef
set after [worst_slacks]
report_slacks before $before
report_slacks after $after
if {[dict get $after slow max] < 0 || [worst_hold $after] < 0} {
  error "eco: slack is still negative"
}
if {[dict get $after slow max] < $setup_margin || [worst_hold $after] < $hold_margin} {
  puts "eco: slack is positive but short of the margins, $setup_margin for setup and $hold_margin for hold"
}
