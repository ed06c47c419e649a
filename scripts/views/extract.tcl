read_db $::env(VIEWS_ODB)

# ASAP7 has one set of extraction rules, so each corner takes its model 0.
define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
