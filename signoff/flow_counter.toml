include = ["signoff/flow_counter.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_sources.toml"]
design = "design.json"

[vars]
constraints = "constraints"

[files]
synth = "build/synth/flow_counter.v"
def = "build/flow/results/asap7/flow_counter/base/6_final.def"
gds = "build/flow/results/asap7/flow_counter/base/6_final.gds"

# VIEWS
# make views writes the hand-off views, and the committed copies must equal the last build.
[[rebuilt]]
committed = "views/flow_counter_*.lib"
built = "build/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/flow_counter_*.sdc"
built = "build/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/flow_counter_pins.csv"
built = "build/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/manifest.txt"
built = "build/views/manifest.txt"
