include = ["signoff/flow_counter.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_sources.toml"]
name = "flow_counter_eco"
design = "build/eco/design.json"

[vars]
constraints = "constraints"

# The patched copy's sources, its resynthesized netlist, and the layout that the ECO made
# from the routed database of release 1.0.1.
[files]
synth = "build/eco/synth/flow_counter.v"
def = "build/flow/results/asap7/flow_counter/eco/6_final.def"
gds = "build/flow/results/asap7/flow_counter/eco/6_final.gds"

# FROZEN
[frozen]
start = "build/flow/results/asap7/flow_counter/base/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# The 16 removed gates drove only the old input of the FIFO's payload bit 3, whose cone
# the ECO replaced. The 43 added flops join the clock tree: the counts-left register of each
# sweeper, the timeout queue's granted copy of the bit and the bit in each of its entries.
except = [
  "_25840_", "_25841_", "_25842_", "_25843_", "_25844_", "_25845_", "_25846_", "_25847_", "_25848_", "_25849_", "_25850_", "_25851_", "_25852_", "_25853_", "_25854_", "_25855_",
  "g_bank[*].u_bank.u_sweeper.decide_counts$_DFF_P_",
  "u_timeout_queue.granted_record[14]$_DFFE_PP_",
  "u_timeout_queue.g_entry[*].word[14]$_DFF_P_",
]
reason = "release 1.1 is an ECO on the routed database of release 1.0.1: the removed gates are dead once the FIFO's payload bit 3 takes its new cone, and the added flops hold the counts-left bit"

# ECO TARGETS
# From the plan of the ECO: 510 cells added and 15 removed were estimated, and each
# target allows half as many again. No cell of the start may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 765

[[goal]]
figure = "cells_removed"
max = 22

# VIEWS
# make eco-views writes the hand-off views of release 1.1, and the committed copies in
# views/release_1_1 must equal the last build.
[[rebuilt]]
committed = "views/release_1_1/flow_counter_*.lib"
built = "build/eco/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/release_1_1/flow_counter_*.sdc"
built = "build/eco/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/release_1_1/flow_counter_pins.csv"
built = "build/eco/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/release_1_1/manifest.txt"
built = "build/eco/views/manifest.txt"
