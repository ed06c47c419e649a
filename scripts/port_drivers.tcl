# Sets the port drivers and loads that the constraints give, on the design already linked
# from netlist with parasitics from spef. The timers put a driving cell's own delay on the
# wires from its port, and that driver rises 1.5 ps later than it falls at SS. The clock
# ports therefore keep the driver's slews without its delay, so that clock edges stand at
# the pins and a phase or duty cycle measured in the block is the block's own. A driving
# cell can't be taken off a port, so the design is linked again once the slews are read.
proc drive_ports {netlist spef} {
  set clock_ports {clk_hi clk_lo clk_dma scan_clk}
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set clock_slews {}
  foreach port $clock_ports {
    foreach bound {min max} {
      foreach edge {rise fall} {
        lappend clock_slews $port $bound $edge [get_property [get_ports $port] slew_${bound}_$edge]
      }
    }
  }

  read_verilog $netlist
  link_design flow_counter
  read_spef $spef
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_name $port] ni $clock_ports} {
      set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $port
    }
  }
  foreach {port bound edge slew} $clock_slews {
    set_input_transition -$bound -$edge $slew [get_ports $port]
  }
  set_load 5 [all_outputs]
  puts "drive_ports: clock ports driven by their slews alone: $clock_slews"
}
