include = ["signoff/flow_counter_1250.limits.toml", "signoff/flow_counter_common.toml", "signoff/flow_counter_sources.toml"]
name = "flow_counter_1250"
design = "build/grade/design.json"

[vars]
constraints = "build/grade/source/constraints"

# The grade's copy of the sources, its netlist and its layout, all built from RTL.
[files]
synth = "build/grade/synth/flow_counter.v"
def = "build/grade/flow/results/asap7/flow_counter/base/6_final.def"
gds = "build/grade/flow/results/asap7/flow_counter/base/6_final.gds"

# SLOT
# The grade takes the slot of release 1.0.1 on the die: its outline with the notch, and
# its pin shapes, pin order and edges. Everything inside is laid out anew.
[frozen]
start = "build/flow/results/asap7/flow_counter/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade replaces release 1.0.1 in the same slot of the die, so the chip's top must see the same outline and pins"

# VIEWS
# make grade-views writes the hand-off views of the grade, and the committed copies in
# views/release_1_2_1 must equal the last build.
[[rebuilt]]
committed = "views/release_1_2_1/flow_counter_*.lib"
built = "build/grade/views/flow_counter_*.lib"

[[rebuilt]]
committed = "views/release_1_2_1/flow_counter_*.sdc"
built = "build/grade/views/flow_counter_*.sdc"

[[rebuilt]]
committed = "views/release_1_2_1/flow_counter_pins.csv"
built = "build/grade/views/flow_counter_pins.csv"

[[rebuilt]]
committed = "views/release_1_2_1/manifest.txt"
built = "build/grade/views/manifest.txt"
