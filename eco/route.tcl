source $::env(ECO_DIR)/load.tcl

# ROUTING
# Only the nets that the ECO touched lose their wires, and the router joins them along
# the routes that the edit stage planned.
set touched [input_list nets]
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $touched] nets to route, $destroyed of them lost their wires"

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]]_drc.rpt \
  -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set routed [design_is_routed]
puts "eco: $violations violations, $antennas antenna violations, routed $routed"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

output_list cells [input_list cells]
output_list removed [input_list removed]
output_list nets $touched
write_db $::env(ECO_OUTPUT)
if {$violations > 0 || $antennas > 0 || !$routed} {
  error "eco: the router left $violations violations and $antennas antenna violations, routed $routed"
}
