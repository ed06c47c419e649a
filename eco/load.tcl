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
