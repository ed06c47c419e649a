rtl/flow_counter_pkg.sv
rtl/accumulate_stage.sv
rtl/async_fifo.sv
rtl/bank_ram.sv
rtl/bank_slice.sv
rtl/clock_gate.sv
rtl/clock_merge.sv
rtl/clock_mux.sv
rtl/clock_reset.sv
rtl/clock_switch.sv
rtl/config_registers.sv
rtl/eviction_queue.sv
rtl/flow_counter.sv
rtl/input_stage.sv
rtl/issue_stage.sv
rtl/prefix_adder.sv
rtl/record_arbiter.sv
rtl/reset_sync.sv
rtl/return_stage.sv
rtl/secded_decode.sv
rtl/secded_encode.sv
rtl/secded_syndrome.sv
rtl/select_stage.sv
rtl/stream_output.sv
rtl/sweep_timer.sv
rtl/sweeper.sv
rtl/switch_gate.sv
rtl/sync_cell.sv
rtl/timeout_queue.sv
tb/models/kit_cells.sv
tb/models/fakeregfile_128x64.sv
tb/flow_counter_tb.sv
