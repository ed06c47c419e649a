set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::floor_notch notch_x notch_y die_width die_height

# NOTCH
# Rows stop at the notch edge, so that no tap, rail or cell lands in it.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  if {$row_y < $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($notch_left - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# On the rail layers the obstructions start half a row above the notch, to keep the top
# rails of the row below it.
set rail_clearance [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set bottom [expr {$layer_name in {M1 M2} ? $notch_bottom + $rail_clearance : $notch_bottom}]
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $notch_left $bottom \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACROS
# Bank b takes the b-th slot. The index is the first one in brackets of the instance path
# (g_bank[3].u_bank.u_ram.u_macro), or else the number after "bank".
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {\[([0-9]+)\]} $path -> bank] && ![regexp -nocase {bank_?([0-9]+)} $path -> bank]} {
    error "floorplan: no bank index in $path"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != [llength $::floor_slots]} {
  error "floorplan: [llength $banks] macros for [llength $::floor_slots] slots"
}
set expected 0
foreach entry $banks slot $::floor_slots {
  lassign $entry bank inst
  lassign $slot x y orientation
  if {$bank != $expected} {
    error "floorplan: bank indices are not 0 to [expr {[llength $banks] - 1}]"
  }
  incr expected
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at (%.3f, %.3f) %s" $bank [$inst getName] $x $y $orientation]
}

# PINS
# Vertical edges take their pins on M4, the bottom edge on M5.
proc pin_column {ports x y_start pitch args} {
  set y $y_start
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] {*}$args
    set y [expr {$y + $pitch}]
  }
}

proc pin_row {ports x_start pitch} {
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc ports_like {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set match_ports [ports_like match_*]
set record_ports [ports_like record_*]

# The match bus enters on the notch edge, just above the inner corner.
set pin_depth 0.2
pin_column $match_ports [expr {$notch_x - $pin_depth / 2}] [expr {$notch_y + 1.0}] 0.192

set record_span [expr {0.192 * ([llength $record_ports] - 1)}]
pin_column $record_ports 0 [expr {($notch_y - $record_span) / 2}] 0.192 -force_to_die_boundary

# Clocks sit below the centroid of the L, where the clock switch is placed; scan pins
# and the DMA clock and reset follow on either side.
set box_area [expr {$die_width * $die_height}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
set centroid_x [expr {($box_area * $die_width / 2 - $notch_area * ($die_width + $notch_x) / 2) \
  / ($box_area - $notch_area)}]
set bottom_ports [concat [ports_like scan_in*] scan_en scan_mode scan_clk \
  rst_core_n rate_select clk_hi clk_lo clk_dma rst_dma_n [ports_like scan_out*]]
set bottom_pitch 0.96
set bottom_start [expr {$centroid_x - $bottom_pitch * ([lsearch $bottom_ports clk_hi] + 0.5)}]
pin_row $bottom_ports $bottom_start $bottom_pitch

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no edge"
  }
  incr placed
}
puts "floorplan: $placed ports placed"

# CHECKS
source $::env(FLOW_DIR)/checks.tcl
check_constraint_names $::env(CHECKED_SDC)
check_macros
