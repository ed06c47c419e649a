read_db $::env(VIEWS_ODB)
set list [open $::env(VIEWS_LIBS_FILE)]
foreach library [read $list] {
  read_liberty $library
}
close $list
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name flow_counter $::env(VIEWS_LIBERTY)
