# Scan flops go in before the outline is sized, so that their area counts.
source $::env(FLOW_DIR)/scan_swap.tcl

# AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set bank_count [llength $macros]
if {$bank_count == 0} {
  error "outline: the netlist has no macro"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# RULES
set target [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
lassign $::env(FLOOR_NOTCH) notch_width_share notch_height_share
set margin $::env(FLOOR_CORE_MARGIN)
lassign $::env(FLOOR_CHANNEL) channel_least channel_most
set halo $::env(FLOOR_MACRO_HALO)
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}
set pair_gap [expr {2 * $halo}]       ;# back to back, routing only
set notch_gap [expr {2 * $halo}]      ;# from the notch edge to the nearest macro
set foot_gap 3.24                     ;# between the upper foot macros and the notch
set head_room 12.0                    ;# logic rows below the head macros

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc l_core_area {width height notch_x notch_y margin} {
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  return [expr {$core - ($width - $margin - $notch_x) * ($height - $margin - $notch_y)}]
}

# Widest channel that the foot and the head leave, for a box of the given width. Each
# macro is given one site more, for snapping it to the grid.
proc channel_room {width head_pairs} {
  upvar 1 notch_width_share share margin margin notch_gap notch_gap pair_gap pair_gap \
    macro_width macro_width site_width site_width channel_most channel_most
  set macro_span [expr {2 * ($macro_width + $site_width)}]
  set room [expr {$share * $width - $margin - $notch_gap - $macro_span}]
  set head [expr {(1 - $share) * $width - $margin - $notch_gap - ($head_pairs - 1) * $pair_gap}]
  set room [expr {min($room, $head / $head_pairs - $macro_span)}]
  return [expr {min($room, $channel_most)}]
}

# OUTLINE
# Banks 0 to 3 stand in the foot as two facing pairs stacked against the right edge. Banks
# 4 and 5 stand on the top edge beside the notch, and banks 6 and 7 on the top edge further
# left. Banks 8 and 9 are stacked under 6 and 7 and share their channel. With an odd count
# the last slot stays empty. A pair on the bottom edge of the body would stand over the
# clock switch, or further left, farther from the inner corner than the stack.
if {$bank_count < 6 || $bank_count > 10} {
  error "outline: slots are laid out for 6 to 10 macros, not $bank_count"
}
set head_pairs [expr {min(2, ($bank_count - 3) / 2)}]
set stacked_pairs [expr {max(0, ($bank_count - 7) / 2)}]

# The height is set by the two stacked macros of the foot, the width by the utilization.
# Channels between facing macros take the width that is left, up to the widest. Below the
# narrowest the box grows instead, and the utilization falls short of the target.
set needed_area [expr {($cell_area + $macro_area) / $target}]
set height [expr {($margin + 2 * $macro_height + $foot_gap) / (1 - $notch_height_share)}]
set height [expr {max($height, ($margin + $macro_height + $head_room) / $notch_height_share)}]
set inner_height [expr {$height - 2 * $margin}]
set notch_depth [expr {$notch_height_share * $height - $margin}]
set width [expr {($needed_area + 2 * $margin * $inner_height - $margin * $notch_depth) \
  / ($inner_height - $notch_width_share * $notch_depth)}]
while {[channel_room $width $head_pairs] < $channel_least} {
  set width [expr {$width + $site_width}]
}

# A frozen outline overrides the derived one.
if {[env_var_exists_and_non_empty FLOOR_WIDTH]} {
  set width $::env(FLOOR_WIDTH)
  set height $::env(FLOOR_HEIGHT)
}

# GRID
set width [expr {2 * $margin + [snap_up [expr {$width - 2 * $margin}] $site_width]}]
set height [expr {2 * $margin + [snap_up [expr {$height - 2 * $margin}] $row_height]}]
set notch_x [expr {$margin + [snap_up [expr {$width * (1 - $notch_width_share) - $margin}] $site_width]}]
set notch_y [expr {$margin + [snap_up [expr {$height * (1 - $notch_height_share) - $margin}] $row_height]}]
set core_area [l_core_area $width $height $notch_x $notch_y $margin]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set ::floor_notch [list $notch_x $notch_y $width $height]

set channel [channel_room $width $head_pairs]
if {$channel < $channel_least - 1e-6} {
  error "outline: $width x $height um leaves a channel of $channel um"
}
set pair_width [expr {2 * $macro_width + $channel}]

# MACRO SLOTS
# A slot is {x y orientation} on the site and row grid. MY turns the pin edge to the right,
# R0 keeps it on the left.
proc grid_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc facing_pair {right_x y} {
  upvar 1 channel channel macro_width macro_width margin margin site_width site_width
  set right_x [grid_down $right_x $margin $site_width]
  set left_x [grid_down [expr {$right_x - $channel - $macro_width}] $margin $site_width]
  return [list [list $left_x $y MY] [list $right_x $y R0]]
}

set ::floor_slots {}
set stack_pitch [expr {ceil($macro_height / $row_height - 1e-6) * $row_height}]
set foot_right_x [expr {$width - $margin - $macro_width}]
foreach y [list $margin [expr {$margin + $stack_pitch}]] {
  lappend ::floor_slots {*}[facing_pair $foot_right_x $y]
}
set head_y [grid_down [expr {$height - $margin - $macro_height}] $margin $row_height]
for {set pair 0} {$pair < $head_pairs} {incr pair} {
  set right_x [expr {$notch_x - $notch_gap - $macro_width - $pair * ($pair_width + $pair_gap)}]
  lappend ::floor_slots {*}[facing_pair $right_x $head_y]
}

# The left edge below the stack is kept for the FIFO read side and the record pins.
set far_right_x [expr {$notch_x - $notch_gap - $macro_width \
  - ($head_pairs - 1) * ($pair_width + $pair_gap)}]
for {set pair 1} {$pair <= $stacked_pairs} {incr pair} {
  set y [expr {$head_y - $pair * $stack_pitch}]
  if {$y < $notch_y / 2} {
    error "outline: the stack under the head reaches down to $y um"
  }
  lappend ::floor_slots {*}[facing_pair $far_right_x $y]
}
set ::floor_slots [lrange $::floor_slots 0 [expr {$bank_count - 1}]]

# REACH
# Manhattan distance from the notch's inner corner to the middle of each pin edge.
set reach 0.0
foreach slot $::floor_slots {
  lassign $slot x y orientation
  set pin_x [expr {$orientation eq "MY" ? $x + $macro_width : $x}]
  set distance [expr {abs($pin_x - $notch_x) + abs($y + $macro_height / 2 - $notch_y)}]
  set reach [expr {max($reach, $distance)}]
}

# FIGURES
puts [format "outline: die %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]
puts [format "outline: foot %.1f x %.1f um, head %.1f x %.1f um" \
  [expr {$width - $notch_x}] $notch_y $notch_x [expr {$height - $notch_y}]]
puts [format "outline: cells %.1f um2, %d macros %.1f um2, L core %.1f um2, channels %.2f um" \
  $cell_area $bank_count $macro_area $core_area $channel]
puts [format "outline: starting utilization %.1f %% (target %s %%)" $utilization $::env(FLOOR_UTILIZATION)]
puts [format "outline: %d head pairs and %d stacked under them, the farthest pin edge %.1f um from the inner corner" \
  $head_pairs $stacked_pairs $reach]
if {$utilization < $::env(FLOOR_UTILIZATION) - 2} {
  puts "outline: the narrowest channel sets the box, so utilization stays below the target"
}
