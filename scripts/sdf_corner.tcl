# LIBRARIES
foreach library $::env(SDF_LIBERTY) {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(SDF_NETLIST)
link_design flow_counter
read_spef $::env(SDF_SPEF)

# PORTS
# The same drivers and loads as the constraints give the ports, so that the first stages see
# the slews that sign-off times them with.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DELAYS
report_parasitic_annotation
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_FILE)
