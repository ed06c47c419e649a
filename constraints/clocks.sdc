# PERIODS AND MARGINS
set period(clk_hi) 888.9
set period(clk_lo) 1333.0
set period(clk_dma) 2000.0
set period(scan_clk) 10000.0

set setup_uncertainty(clk_hi) 27
set setup_uncertainty(clk_lo) 40
set setup_uncertainty(clk_dma) 60
set setup_uncertainty(scan_clk) 300
set hold_uncertainty 8

# MODES
# The flow times func_high with the test controls free, so that shift paths are repaired too.
switch $mode {
  func_high {
    set core_clock clk_hi
    set dma_clock clk_dma
    set idle_side lo
  }
  func_low {
    set core_clock clk_lo
    set dma_clock clk_dma
    set idle_side hi
  }
  scan_shift {
    set core_clock scan_clk
    set dma_clock scan_clk
    set idle_side lo
  }
  flow {
    set core_clock clk_hi
    set dma_clock clk_dma
    set idle_side lo
  }
  default {
    error "unknown mode '$mode'"
  }
}

# SOURCE CLOCKS
foreach clock {clk_hi clk_lo clk_dma scan_clk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}

# CLOCK SWITCH
set idle_gate_enable [get_pins "*u_clock_switch*u_gate_${idle_side}*u_nand/B"]
if {[llength $idle_gate_enable] != 1} {
  error "found [llength $idle_gate_enable] enable pins for the $idle_side side of the clock switch"
}
# The idle side's gate is held shut at its held enable, so only the active source reaches
# clk_core.
set_case_analysis 0 $idle_gate_enable

# TEST CONTROLS
if {$mode eq "flow"} {
  # Both the functional and the scan clock pass the free test muxes, but only one of them
  # ever leaves a mux, so they never launch and capture together.
  set_clock_groups -logically_exclusive \
    -group [get_clocks {clk_hi clk_lo clk_dma}] \
    -group [get_clocks scan_clk]
} else {
  set test [expr {$mode eq "scan_shift" ? 1 : 0}]
  # scan_mode selects scan_clk at both test muxes in scan_shift and the functional clocks in
  # the other modes.
  set_case_analysis $test [get_ports scan_mode]
  # scan_en is high only while the chains shift.
  set_case_analysis $test [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so it gets 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
