include = ["signoff/flow_counter_1250.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_sources.toml"]
name = "flow_counter_1250_eco"
design = "build/grade_eco/design.json"

[vars]
constraints = "build/grade_eco/source/constraints"

# The patched copy of the grade's sources, its resynthesized netlist, and the layout that
# the metal-only change made from the routed database of release 1.2.1.
[files]
synth = "build/grade_eco/synth/flow_counter.v"
def = "build/grade/flow/results/asap7/flow_counter/eco13/6_final.def"
gds = "build/grade/flow/results/asap7/flow_counter/eco13/6_final.gds"

# FROZEN
# Every cell of release 1.2.1 keeps its master and place. The change routes on V1 to M4, and
# its rerouted nets lose their old wires, which on this layout reach up to M7 for two of
# them, so only the listed nets may differ on M1 and above M4.
[frozen]
start = "build/grade/flow/results/asap7/flow_counter/base/6_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "eco13_*", "spare_3_low", "spare_3_high", "spare_4_low", "spare_4_high",
  "_06330_", "_06331_", "_06332_", "_06333_", "_06334_", "_06335_", "_06344_", "_06345_",
  "_11343_", "_17584_", "_17586_", "_17633_", "_22191_", "_22194_",
]
reason = "the changed nets reach their pins through V1 vias, whose M1 enclosure lies on the cells' own M1 pins, so the merged M1 of the two GDS files is unchanged (make grade-eco-masks compares every layer)"

# ECO TARGETS
# From the plan of the change: no cell is added, removed, moved or resized, and 28 nets are
# rerouted, with half as many again allowed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42

# The host-clears drain of the patched bench, held to the bench's bound for the all-idle
# drain.
[[goal]]
figure = "bench_host_clears_drain_passes"
max = 16

# VIEWS
# make grade-eco-views writes the hand-off views of release 1.3, and the committed copies in
# views/release_1_3 must equal the last build.
[[rebuilt]]
committed = "views/release_1_3/flow_counter_*.lib"
built = "build/grade_eco/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/release_1_3/flow_counter_*.sdc"
built = "build/grade_eco/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/release_1_3/flow_counter_pins.csv"
built = "build/grade_eco/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/release_1_3/manifest.txt"
built = "build/grade_eco/views/manifest.txt"
