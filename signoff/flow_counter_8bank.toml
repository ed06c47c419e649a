include = ["signoff/flow_counter_8bank.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_8bank_sources.toml"]
name = "flow_counter_8bank"
design = "build/8bank/design.json"

[vars]
constraints = "build/8bank/source/constraints"

# The derivative's copy of the sources, its netlist and its layout, all built from RTL.
[files]
synth = "build/8bank/synth/flow_counter.v"
def = "build/8bank/flow/results/asap7/flow_counter/base/6_final.def"
gds = "build/8bank/flow/results/asap7/flow_counter/base/6_final.gds"

# TARGETS
# Die area and power of release 1.0.1 (15,559 um2 and 39.74 mW in func_high at the typical
# corner over the workload) less 11% and 14%, and the drain of a host that clears each flow
# on its timeout within the bench's 16 passes.
[[goal]]
figure = "die_area_um2"
max = 13800

[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "bench_host_clears_drain_passes"
max = 16

# VIEWS
# make derivative-views writes the hand-off views of release 1.4, and the committed copies
# in views/release_1_4 must equal the last build.
[[rebuilt]]
committed = "views/release_1_4/flow_counter_*.lib"
built = "build/8bank/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/release_1_4/flow_counter_*.sdc"
built = "build/8bank/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/release_1_4/flow_counter_pins.csv"
built = "build/8bank/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/release_1_4/manifest.txt"
built = "build/8bank/views/manifest.txt"
