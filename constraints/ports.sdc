# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# MATCH BUS
set match_ports [get_ports {match_valid match_type* match_data*}]
if {$mode eq "scan_shift"} {
  set match_clock scan_clk
} else {
  set match_clock $core_clock
}
set budget [expr {0.4 * $period($match_clock)}]
set outside [at_mean_arrival $match_clock]
set_input_delay {*}$outside -max $budget $match_ports
set_input_delay {*}$outside -min 0 $match_ports

# RECORD STREAM
set stream_in [get_ports record_tready]
set stream_out [get_ports {record_tdata* record_tvalid}]
set outside [at_mean_arrival $dma_clock]
if {$mode eq "scan_shift"} {
  set in_budget [expr {0.4 * $period(scan_clk)}]
  set out_budget $in_budget
} else {
  set in_budget 1000
  set out_budget 1100
}
set_input_delay {*}$outside -max $in_budget $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max $out_budget $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# SCAN CHAINS
# The last chain holds the DMA domain. Outside shift each chain is timed against the clock
# that its flops run on in that mode, so the ports see no crossing.
set chains [llength [get_ports scan_in*]]
set dma_chain [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$mode in {scan_shift flow}} {
    set chain_clock scan_clk
  } elseif {$chain == $dma_chain} {
    set chain_clock $dma_clock
  } else {
    set chain_clock $core_clock
  }
  set budget [expr {0.4 * $period($chain_clock)}]
  set outside [at_mean_arrival $chain_clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The layout flow counts an endpoint as constrained only when a clocked arrival reaches it,
# so there the resets get a zero input delay on their own tree's clock. The bound that
# counts is still the set_max_delay on these ports.
if {$mode eq "flow"} {
  set_input_delay 0 -clock $core_clock [get_ports rst_core_n]
  set_input_delay 0 -clock $dma_clock [get_ports rst_dma_n]
}

# SHIFT ENABLE
# Only the flow times scan_en. The sign-off modes hold it by case analysis.
if {$mode eq "flow"} {
  set budget [expr {0.4 * $period(scan_clk)}]
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max $budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
