{
  "top": "flow_counter",
  "files": [
    "rtl/flow_counter_pkg.sv",
    "rtl/accumulate_stage.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_ram.sv",
    "rtl/bank_slice.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_merge.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/clock_switch.sv",
    "rtl/config_registers.sv",
    "rtl/eviction_queue.sv",
    "rtl/flow_counter.sv",
    "rtl/input_stage.sv",
    "rtl/issue_stage.sv",
    "rtl/prefix_adder.sv",
    "rtl/record_arbiter.sv",
    "rtl/reset_sync.sv",
    "rtl/return_stage.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/select_stage.sv",
    "rtl/stream_output.sv",
    "rtl/sweep_timer.sv",
    "rtl/sweeper.sv",
    "rtl/switch_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/timeout_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_lo",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "clk_dma",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flow_counter_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/kit_cells.sv",
      "tb/flow_counter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sweep_bound",
      "+test=overflow",
      "+test=read_clear",
      "+test=cancel",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_dma",
      "+test=reset_overlap",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flow_counter_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
