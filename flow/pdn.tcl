# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# Each strap layer is shifted so that the notch edge falls midway between two straps,
# which keeps the grid and the M7 supply pins out of the notch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
set notch_x [expr {double([$notch xMin] - [$core xMin]) / $dbu}]
set notch_y [expr {double([$notch yMin] - [$core yMin]) / $dbu}]

proc strap_offset {edge pitch width spacing} {
  set gap_middle [expr {(2 * $width + $spacing + $pitch) / 2}]
  set offset [expr {fmod($edge - $gap_middle, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# CORE GRID
# M7 straps are the top straps and the supply pins, where the top's M8 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [strap_offset $notch_x 5.4 0.12 0.072]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [strap_offset $notch_y 5.4 0.288 0.096]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 \
  -offset [strap_offset $notch_x 10.8 0.544 0.64]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 break the cut spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# The macro supply pins run on M4 across the whole macro and meet the core M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}
