source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set"
  }
}
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# LISTS
# The stages pass their lists on beside the database: the cells and nets that the ECO
# added or changed, and the scan chains.
proc read_list {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return [lmap line $lines {expr {[string trim $line] eq "" ? [continue] : $line}}]
}

proc write_list {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Lists of a stage's input and output database, by kind: cells, removed, nets.
proc input_list {kind} {
  set path [file rootname $::env(ECO_INPUT)].$kind
  return [expr {[file exists $path] ? [read_list $path] : {}}]
}

proc output_list {kind lines} {
  write_list [file rootname $::env(ECO_OUTPUT)].$kind [lsort -unique $lines]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_core_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE"}]
}

# LEGALIZATION
# Every other placed cell is locked, so only the named cells move onto legal sites.
proc legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# DETAILED ROUTING AND FILL
# Returns the router's violations and antenna violations, and whether every net is routed.
proc route_and_fill {} {
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]]_drc.rpt \
    -verbose 1 {*}$route_args
  set result [list [detailed_route_num_drvs] [check_antennas] [design_is_routed]]
  puts "eco: [lindex $result 0] violations, [lindex $result 1] antenna violations, routed [lindex $result 2]"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return $result
}

proc check_routing {result} {
  lassign $result violations antennas routed
  if {$violations > 0 || $antennas > 0 || !$routed} {
    error "eco: the router left $violations violations and $antennas antenna violations, routed $routed"
  }
}

