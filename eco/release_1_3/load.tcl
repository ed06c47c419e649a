# The spliced layout as the filled database of the ECO's flow variant, for the flow's final
# report and GDS steps.
foreach name {ECO13_DEF ECO13_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco13: $name is not set"
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(ECO13_DEF)
write_db $::env(ECO13_OUTPUT)
