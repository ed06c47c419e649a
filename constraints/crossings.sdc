set crossing_bound 889

# ASYNCHRONOUS INPUTS
set async_inputs [get_ports {rate_select rst_core_n rst_dma_n}]
# rate_select and both resets feed synchronizers alone and have no clock outside. The bound
# keeps their wires within one fast cycle of the first stage.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
# With no clock outside there is no hold relation to check.
set_false_path -hold -from $async_inputs

# CLOCK SWITCH
set switch_stages [get_pins {*u_clock_switch*u_sync_cell*.stage[0]*/D}]
if {[llength $switch_stages] != 2} {
  error "found [llength $switch_stages] first stages in the clock switch, not 2"
}
# Each side's request reads the other side's enable, which runs on the other source clock.
# The bound keeps the pair's hand-over within one fast cycle in every mode.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_hi clk_lo}] -to $switch_stages
# The two sources are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks {clk_hi clk_lo}] -to $switch_stages

# CORE AND DMA
# In scan_shift both trees run on scan_clk, so these paths are ordinary shift-clock paths there.
if {$core_clock ne $dma_clock} {
  set domain_clocks [get_clocks [list $core_clock $dma_clock]]
  set domain_stages {}
  foreach pin [get_pins {*u_sync_cell*.stage[0]*/D}] {
    if {[string first u_clock_switch [get_full_name $pin]] < 0} {
      lappend domain_stages $pin
    }
  }
  # The Gray pointers and the clear handshake cross here. The bound of one fast cycle keeps
  # the bits of a pointer within one sample of each other.
  set_max_delay $crossing_bound -ignore_clock_latency -from $domain_clocks -to $domain_stages
  # The core and DMA clocks are asynchronous, so these paths have no hold relation.
  set_false_path -hold -from $domain_clocks -to $domain_stages

  set fifo_words [get_cells {*u_fifo*g_entry*.word*}]
  # A FIFO word is written on the core clock and read on the DMA clock only once the
  # synchronized write pointer shows it, at least two DMA cycles later. The bound keeps
  # the read mux within one fast cycle.
  set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks $dma_clock]
  # The read side never samples a word in the cycle that writes it.
  set_false_path -hold -from $fifo_words -to [get_clocks $dma_clock]
}
