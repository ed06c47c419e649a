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
source [file join [file dirname [info script]] port_drivers.tcl]
drive_ports $::env(SDF_NETLIST) $::env(SDF_SPEF)

# DELAYS
report_parasitic_annotation
write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_FILE)
