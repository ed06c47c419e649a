read_db $::env(VIEWS_ODB)

# Only the pins of this abstract are kept. The obstructions are drawn again on the L.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
