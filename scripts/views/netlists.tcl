read_db $::env(VIEWS_ODB)

# PHYSICAL NETLIST
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)

# LOGICAL NETLIST
# Fill, tap and decap cells have supply pins only.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
if {![llength $physical_only]} {
  error "netlists: no master without signal pins, so fill, tap and decap cells were not found"
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
