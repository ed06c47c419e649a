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

set result [route_and_fill]
output_list cells [input_list cells]
output_list removed [input_list removed]
output_list nets $touched
write_db $::env(ECO_OUTPUT)
check_routing $result
