include = ["signoff/flow_counter_8bank.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_8bank_lp_sources.toml"]
name = "flow_counter_8bank_lp"
design = "build/8bank_lp/design.json"

[vars]
constraints = "build/8bank_lp/source/constraints"

# Release 1.5's copy of the sources, its netlist and its layout, all built from RTL.
[files]
synth = "build/8bank_lp/synth/flow_counter.v"
def = "build/8bank_lp/flow/results/asap7/flow_counter/base/6_final.def"
gds = "build/8bank_lp/flow/results/asap7/flow_counter/base/6_final.gds"

# SLOT
# The macros' places are held to release 1.4's by the project's floorplan check, since a
# placement item would compare every cell of a netlist synthesized anew.
[frozen]
start = "build/8bank/flow/results/asap7/flow_counter/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 in the same slot of the die, so the chip's top must see the same outline and pins"

# TARGETS
# Release 1.4's 32.45 mW in func_high at the typical corner over the workload less 1.45 mW
# of logic, and the drain of a host that clears each flow on its timeout within the
# bench's 16 passes.
[[goal]]
figure = "power_mw"
max = 31.0

[[goal]]
figure = "bench_host_clears_drain_passes"
max = 16

# VIEWS
# make lp-views writes the hand-off views of release 1.5, and the committed copies in
# views/release_1_5 must equal the last build.
[[rebuilt]]
committed = "views/release_1_5/flow_counter_*.lib"
built = "build/8bank_lp/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/release_1_5/flow_counter_*.sdc"
built = "build/8bank_lp/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/release_1_5/flow_counter_pins.csv"
built = "build/8bank_lp/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/release_1_5/manifest.txt"
built = "build/8bank_lp/views/manifest.txt"
