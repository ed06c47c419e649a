# Flow counter table, eight-bank derivative: the specification's limits for the flat block.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 with eight macros

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0   # both ports active every cycle at 1.125 GHz

[timing]
max_delay_ns = 0.889           # bound on a crossing or an asynchronous input

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func_high"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["func_low"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]
optional = true

[[timing.clock]]
name = "clk_hi"
modes = ["func_high", "func_low", "scan_shift"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_lo"
modes = ["func_high", "func_low", "scan_shift"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_dma"
modes = ["func_high", "func_low", "scan_shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "scan_clk"
modes = ["func_high", "func_low", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["match_*"]
modes = ["func_high", "func_low"]
input_pct = [0.0, 40.0]        # 355 ps high, 533 ps low

[[timing.port]]
name = ["record_tready"]
modes = ["func_high", "func_low"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["record_tdata*", "record_tvalid"]
modes = ["func_high", "func_low"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["match_*", "record_tready"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]        # functional ports while chains shift

[[timing.port]]
name = ["record_tdata*", "record_tvalid"]
modes = ["scan_shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func_high", "func_low", "scan_shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func_high", "func_low", "scan_shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_update_rate_pct"
min = 93.75                    # one update per core cycle with one free slot in 16

[[goal]]
figure = "bench_sweep_cycles"
max = 2200

# OUTLINE
# Fixed at RTL freeze: the L's bounding box of 105.192 x 130.140 um (13,689.69 um2) at
# 54% starting utilization, with the notch of fixed size. The figure counts the bounding
# box, notch included.
[[goal]]
figure = "die_area_um2"
max = 13690
