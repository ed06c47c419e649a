set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign $::floor_notch notch_x notch_y die_width die_height

# NOTCH
# Rows stop at the notch edge, so that no tap, rail or cell lands in it. The row under the
# notch floor stops there too. Its top rail lies on the notch floor, where the M5 straps
# end, so in the foot that rail meets no strap and would feed its cells along the rail from
# the head, 40 um and more away.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  if {[$box yMax] < $notch_bottom || [$box xMax] <= $notch_left} {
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

# PIN TRACKS
# The router reaches the macro pins only along M4 tracks, so each macro moves to the
# nearest row that puts its pins on track, down where it fits and up otherwise.
# An M5 track through the pin column draws every pin's via onto that one track, so the
# macro also moves a few sites until its pins lie between two M5 tracks.
set macro_master [[lindex $banks 0 1] getMaster]
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_step
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
set first_row [lindex [$block getRows] 0]
set row_y [lindex [$first_row getOrigin] 1]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set core [$block getCoreArea]
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set halo [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]

proc on_m4_track {y} {
  upvar 1 pin_offset pin_offset m4_origin m4_origin m4_step m4_step
  return [expr {($y + $pin_offset - $m4_origin) % $m4_step == 0}]
}

proc clear_of_m5_tracks {x orientation} {
  upvar 1 pin_box pin_box macro_width macro_width m5_origin m5_origin m5_step m5_step
  if {$orientation eq "MY"} {
    set left [expr {$x + $macro_width - [$pin_box xMax]}]
  } else {
    set left [expr {$x + [$pin_box xMin]}]
  }
  set right [expr {$left + [$pin_box dx]}]
  set next_track [expr {$m5_origin + (($left - $m5_origin) / $m5_step) * $m5_step}]
  if {$next_track < $left} {
    incr next_track $m5_step
  }
  return [expr {$next_track > $right}]
}

proc clear_of {x y placed} {
  upvar 1 core core macro_width macro_width macro_height macro_height halo halo
  if {$x < [$core xMin] || $x + $macro_width > [$core xMax] \
      || $y < [$core yMin] || $y + $macro_height > [$core yMax]} {
    return 0
  }
  foreach box $placed {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 + $halo && $x + $macro_width + $halo > $x0 && $y < $y1 && $y + $macro_height > $y0} {
      return 0
    }
  }
  return 1
}

set placed {}
set expected 0
foreach entry $banks slot $::floor_slots {
  lassign $entry bank inst
  lassign $slot x y orientation
  if {$bank != $expected} {
    error "floorplan: bank indices are not 0 to [expr {[llength $banks] - 1}]"
  }
  incr expected
  set below [expr {$row_y + (round($y * $dbu) - $row_y) / $row_height * $row_height}]
  while {![on_m4_track $below]} {
    incr below -$row_height
  }
  set above [expr {$below + $row_height}]
  while {![on_m4_track $above] || $above < round($y * $dbu)} {
    incr above $row_height
  }
  set slot_x [expr {round($x * $dbu)}]
  set found 0
  foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
    set x_dbu [expr {$slot_x + $shift * $site_width}]
    if {![clear_of_m5_tracks $x_dbu $orientation]} {
      continue
    }
    foreach y_dbu [list $below $above] {
      if {[clear_of $x_dbu $y_dbu $placed]} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "floorplan: no place near ($x, $y) um puts bank $bank's pins on M4 tracks and clear of M5 tracks"
  }
  lappend placed [list $x_dbu $y_dbu [expr {$x_dbu + $macro_width}] [expr {$y_dbu + $macro_height}]]
  set x [expr {double($x_dbu) / $dbu}]
  set y [expr {double($y_dbu) / $dbu}]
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

# The match bus enters on the notch edge, just above the inner corner. The notch edge is
# no die edge, so the pins are not snapped there and are put on M4 tracks here. The notch
# obstruction counts as wide metal, which needs 72 nm to a pin, so each pin stops that far
# short of the edge.
set pin_length 0.084
set notch_clearance 0.072
set match_y [expr {round(($notch_y + 1.0) * $dbu)}]
set match_y [expr {$m4_origin + (($match_y - $m4_origin + $m4_step - 1) / $m4_step) * $m4_step}]
pin_column $match_ports [expr {$notch_x - $notch_clearance - $pin_length / 2}] \
  [expr {double($match_y) / $dbu}] 0.192 -pin_size [list $pin_length 0.024]

# The clocks, rate select, resets and scan take the long outer edge, where the chip's
# clock trunk runs, and the record stream takes the other whole edge, the far outer edge
# toward the DMA spine. The notch is at the upper right, so the two whole edges are the
# left and the bottom edge. Each group is centred on the centroid of the L along its edge,
# the clock group on clk_hi, so that the clock switch is placed near the middle.
set box_area [expr {$die_width * $die_height}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y)}]
set centroid(bottom) [expr {($box_area * $die_width / 2 - $notch_area * ($die_width + $notch_x) / 2) \
  / ($box_area - $notch_area)}]
set centroid(left) [expr {($box_area * $die_height / 2 - $notch_area * ($die_height + $notch_y) / 2) \
  / ($box_area - $notch_area)}]
if {$die_height >= $die_width} {
  set long_edge left
  set far_edge bottom
} else {
  set long_edge bottom
  set far_edge left
}

# A group stays a halo short of the macros that stand on its edge, so that no pin wire
# has to pass a macro. It moves toward the corner of the two edges, away from them.
set core_box [$block getCoreArea]
proc macro_start {side} {
  upvar 1 block block core_box core_box halo halo
  set start ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$side eq "left"} {
      set gap [expr {[$box xMin] - [$core_box xMin]}]
      set along [$box yMin]
    } else {
      set gap [expr {[$box yMin] - [$core_box yMin]}]
      set along [$box xMin]
    }
    if {$gap <= $halo && ($start eq "" || $along < $start)} {
      set start $along
    }
  }
  return $start
}

proc edge_group {side ports start pitch} {
  upvar 1 block block core_box core_box halo halo dbu dbu
  set span [expr {$pitch * [llength $ports]}]
  set macro [macro_start $side]
  if {$macro ne ""} {
    set start [expr {min($start, double($macro - $halo) / $dbu - $span)}]
  }
  if {$start < 0} {
    error "floorplan: [llength $ports] pins do not fit on the $side edge short of its macros"
  }
  if {$side eq "left"} {
    pin_column $ports 0 $start $pitch -force_to_die_boundary
  } else {
    pin_row $ports $start $pitch
  }
  puts [format "floorplan: %d pins on the %s edge from %.3f to %.3f um" [llength $ports] $side $start \
    [expr {$start + $span}]]
}

set clock_ports [concat [ports_like scan_in*] scan_en scan_mode scan_clk \
  rst_core_n rate_select clk_hi clk_lo clk_dma rst_dma_n [ports_like scan_out*]]
set clock_pitch 0.96
edge_group $long_edge $clock_ports \
  [expr {$centroid($long_edge) - $clock_pitch * ([lsearch $clock_ports clk_hi] + 0.5)}] $clock_pitch
set record_pitch 0.192
edge_group $far_edge $record_ports \
  [expr {$centroid($far_edge) - $record_pitch * [llength $record_ports] / 2}] $record_pitch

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

# CLOCK SWITCH CELLS
# The gates and the merge are chosen in the RTL so that the rise and fall delays from the
# clk_hi pin to the merge output add up to the same time. Timing repair would resize them
# or swap their threshold voltage.
set switch_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_clock_switch\.(u_gate_(hi|lo)\.u_(latch|nand)|u_invert)$|u_core_mux\.u_(test_gate|cell)$} \
    [$inst getName]]} {
    lappend switch_cells [$inst getName]
  }
}
if {[llength $switch_cells] != 7} {
  error "floorplan: found [llength $switch_cells] of the clock switch's 7 fixed cells"
}
set_dont_touch [get_cells $switch_cells]
puts "floorplan: [llength $switch_cells] clock switch cells kept as written"

# CHECKS
source $::env(FLOW_DIR)/checks.tcl
check_constraint_names $::env(CHECKED_SDC)
check_macros
