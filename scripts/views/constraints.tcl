read_db $::env(VIEWS_ODB)

# CORNERS
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set list [open [string map [list @CORNER@ $corner] $::env(VIEWS_LIBS_PATTERN)]]
  foreach library [read $list] {
    read_liberty -corner $corner $library
  }
  close $list
  read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(VIEWS_SPEF_PATTERN)]
}

# MODE
# The port budgets count from the mean register arrival of the built trees. With every
# corner loaded, each reference register is the one nearest the mean at all corners.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -digits 4 $::env(VIEWS_SDC)
