# Setup and hold of the paths through the release 1.3 change at one corner of a sign-off
# run's extraction, in func_high.
foreach name {PATHS_LAYOUT PATHS_LEFS PATHS_SPEF PATHS_LIBS PATHS_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco_paths: $name is not set"
  }
}

# LAYOUT AND LIBRARIES
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_LAYOUT)
foreach lib $::env(PATHS_LIBS) {
  if {![file exists $lib]} {
    error "eco_paths: no Liberty file $lib"
  }
  read_liberty $lib
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# PATHS
set nets [get_nets eco13_*]
if {[llength $nets] != 10} {
  error "eco_paths: [llength $nets] changed nets found, not 10"
}
set ends [get_pins {u_sweep_timer.pace_phase[*]$_DFFE_PP_/D u_sweep_timer.pace_row[*]$_DFFE_PP_/D}]
foreach delay {max min} {
  report_checks -path_delay $delay -through $nets -format end -group_path_count 20
  report_checks -path_delay $delay -through $nets -fields {capacitance slew} -digits 1
  report_checks -path_delay $delay -to $ends -format end -group_path_count 20
}
