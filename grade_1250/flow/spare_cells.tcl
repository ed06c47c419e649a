# SPARE MIX
# Mix cluster36 is created at every cluster point. The gates follow those of the release
# 1.1 ECO (inverters, AND and OR trees, AND-OR and OR-AND gates), with NAND, NOR, AOI and
# OAI gates for inverted logic and buffers for slew and hold. The flops are LVT, as are
# the design's own registers.
set mix_name cluster36
set mix {
  INVx1_ASAP7_75t_R    4
  INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    3
  BUFx4_ASAP7_75t_R    1
  NAND2x1_ASAP7_75t_R  3
  NAND3x1_ASAP7_75t_R  1
  NOR2x1_ASAP7_75t_R   3
  NOR3x1_ASAP7_75t_R   1
  AOI21x1_ASAP7_75t_R  2
  OAI21x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  AND2x2_ASAP7_75t_R   2
  AND4x1_ASAP7_75t_R   1
  OR2x2_ASAP7_75t_R    2
  AO21x1_ASAP7_75t_R   1
  OA21x2_ASAP7_75t_R   1
  SDFHx1_ASAP7_75t_L   5
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# MASTERS
# DONT_USE_CELLS bars every scan flop from the steps, but the spare flop is created here
# and must be the one scan flop of the library. Every spare gate must be free for the steps.
set masters {}
foreach {name count} $mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  if {[string match SDF* $name]} {
    if {![string match SDFHx1_* $name]} {
      error "spare_cells: $name is not an SDFHx1 flop"
    }
  } else {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        error "spare_cells: $name is barred by DONT_USE_CELLS ($pattern)"
      }
    }
  }
  lappend masters $master $count
}
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_R]
if {$tie_low_master eq "NULL" || $tie_high_master eq "NULL"} {
  error "spare_cells: no TIELOx1 or TIEHIx1 master"
}

# Cells go round the mix one of each at a time, so that every kind is spread over its
# cluster and the flops don't stand in one clump.
set order {}
set left $masters
while {[llength $left] > 0} {
  set next {}
  foreach {master count} $left {
    lappend order $master
    if {$count > 1} {
      lappend next $master [expr {$count - 1}]
    }
  }
  set left $next
}

# STITCHED CHAINS
# Spare flops must come after stitching, which takes in every SDF cell it finds.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "spare_cells: [$inst getName] has no scan input, so the chains are not stitched yet"
  }
}

# CORE CLOCK
# The core clock leaves the core mux, and the tree builder gives a leaf to every flop on it.
set clock_driver [$block findInst u_clock_reset.u_core_mux.u_cell]
if {$clock_driver eq "NULL"} {
  error "spare_cells: no core clock mux u_clock_reset.u_core_mux.u_cell"
}
set clock_net "NULL"
foreach iterm [$clock_driver getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_net [$iterm getNet]
  }
}
if {$clock_net eq "NULL"} {
  error "spare_cells: the core clock mux drives no net"
}
set clocked 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    incr clocked
  }
}
if {$clocked == 0} {
  error "spare_cells: [$clock_net getName] clocks no scan flop"
}
puts "spare_cells: core clock net [$clock_net getName] with $clocked scan flops"

# KEEP-OUT BOXES
# Macros count with their halo. Hard blockages hold the notch, and fixed cells are taps.
lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set macro_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set core [$block getCoreArea]

# CLUSTER POINTS
set points $::env(SPARE_CLUSTERS)
if {[llength $points] == 0 || [llength $points] % 2 != 0} {
  error "spare_cells: SPARE_CLUSTERS must hold x y pairs in microns, not '$points'"
}
set clusters {}
foreach {x y} $points {
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "spare_cells: cluster point '$x $y' is not a pair of numbers"
  }
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  if {$point_x < [$core xMin] || $point_x >= [$core xMax] || $point_y < [$core yMin] || $point_y >= [$core yMax]} {
    error "spare_cells: cluster point $x $y lies outside the core"
  }
  if {[spare_overlaps $point_x $point_y [expr {$point_x + 1}] [expr {$point_y + 1}] $blockage_boxes]} {
    error "spare_cells: cluster point $x $y lies in the notch"
  }
  if {[spare_overlaps $point_x $point_y [expr {$point_x + 1}] [expr {$point_y + 1}] $macro_boxes]} {
    error "spare_cells: cluster point $x $y lies in a macro or its halo"
  }
  set on_row 0
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$point_x >= $x0 && $point_x < $x1 && $point_y >= $y0 && $point_y < $y1} {
      set on_row 1
      break
    }
  }
  if {!$on_row} {
    error "spare_cells: cluster point $x $y lies on no row, as in the notch"
  }
  lappend clusters [list $point_x $point_y]
}

# SLOTS
# Slots lie on one lattice for all clusters, 2.16 um apart along every row and shifted by
# half of that on every other row. A cluster then adds about a fifth to the cell area
# around its point, and the legalizer moves its neighbours little.
set slot_width 0
foreach master [concat [dict keys $masters] [list $tie_low_master $tie_high_master]] {
  set slot_width [expr {max($slot_width, [$master getWidth])}]
}
set pitch [expr {round(2.16 * $dbu)}]
set reach [expr {round(12.0 * $dbu)}]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
set used [dict create]

proc spare_slots {point_x point_y rows reach pitch slot_width core_x core_y row_height
                  macro_boxes blockage_boxes fixed_boxes used} {
  set near {}
  foreach box $fixed_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 >= $point_x - $reach - $slot_width && $x0 <= $point_x + $reach + $slot_width
        && $y1 >= $point_y - $reach - $row_height && $y0 <= $point_y + $reach + $row_height} {
      lappend near $box
    }
  }
  set slots {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient site
    if {abs($y0 + $row_height / 2 - $point_y) > $reach || $x1 < $point_x - $reach || $x0 > $point_x + $reach} {
      continue
    }
    set offset [expr {(($y0 - $core_y) / $row_height) % 2 ? $pitch / 2 : 0}]
    set first [expr {int(floor(double($point_x - $reach - $core_x - $offset) / $pitch))}]
    set last [expr {int(ceil(double($point_x + $reach - $core_x - $offset) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
      set lattice_x [expr {$core_x + $offset + $index * $pitch}]
      set x [expr {$x0 + (($lattice_x - $x0) / $site) * $site}]
      if {$x < $x0 || $x + $slot_width > $x1 || [dict exists $used "$y0 $index"]} {
        continue
      }
      if {[spare_overlaps $x $y0 [expr {$x + $slot_width}] $y1 $macro_boxes]
          || [spare_overlaps $x $y0 [expr {$x + $slot_width}] $y1 $blockage_boxes]
          || [spare_overlaps $x $y0 [expr {$x + $slot_width}] $y1 $near]} {
        continue
      }
      set distance [expr {hypot($x + $slot_width / 2 - $point_x, $y0 + $row_height / 2 - $point_y)}]
      if {$distance <= $reach} {
        lappend slots [list $distance $x $y0 $orient "$y0 $index"]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# SPARES
# Gates take the input value at which their series stack is off: low for inverters,
# buffers and the NAND and AND families, high for the NOR and OR families. Flops take low
# on D, SI and SE, and their clock pin joins the core clock before the tree is built.
set list_name $::env(SPARE_LIST)
file mkdir [file dirname $list_name]
set list_file [open $list_name w]
set flop_count 0
set gate_count 0
set cluster 0
foreach point $clusters {
  lassign $point point_x point_y
  set slots [spare_slots $point_x $point_y $rows $reach $pitch $slot_width [$core xMin] [$core yMin] \
    $row_height $macro_boxes $blockage_boxes $fixed_boxes $used]
  if {[llength $slots] < [llength $order] + 2} {
    error "spare_cells: cluster $cluster has [llength $slots] free slots within\
      [expr {$reach / $dbu}] um for [expr {[llength $order] + 2}] cells"
  }

  set tie_nets [dict create]
  foreach {level master} [list low $tie_low_master high $tie_high_master] {
    set net [odb::dbNet_create $block spare_${cluster}_$level]
    set tie [odb::dbInst_create $block $master spare_tie_${cluster}_$level]
    if {$net eq "NULL" || $tie eq "NULL"} {
      error "spare_cells: cannot create the $level tie of cluster $cluster"
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set slots [lassign $slots slot]
    lassign $slot distance x y orient key
    dict set used $key 1
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    dict set tie_nets $level $net
  }

  set number 0
  foreach master $order {
    set name spare_${cluster}_$number
    set master_name [$master getName]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "spare_cells: cannot create $name ($master_name)"
    }
    set is_flop [string match SDF* $master_name]
    set level [expr {!$is_flop && [regexp {^(NOR|OR|OAI|OA)[0-9]} $master_name] ? "high" : "low"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$is_flop && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [dict get $tie_nets $level]
      }
    }

    set slots [lassign $slots slot]
    lassign $slot distance x y orient key
    dict set used $key 1
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # A dont_touch flop stops the tree builder when it gives the flop its leaf (ODB-0370),
    # so only gates are kept from repair.
    if {$is_flop} {
      incr flop_count
    } else {
      $inst setDoNotTouch 1
      incr gate_count
    }
    puts $list_file [format "%s %s %d %.3f %.3f" $name $master_name $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr number
  }

  # Tie nets are kept too, so that repair neither buffers them nor splits their ties.
  dict for {level net} $tie_nets {
    $net setDoNotTouch 1
    [[$net getFirstOutput] getInst] setDoNotTouch 1
  }
  puts [format "spare_cells: cluster %d at %.2f %.2f, %d cells within %.2f um" $cluster \
    [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}] $number [expr {$distance / $dbu}]]
  incr cluster
}
close $list_file

# SUPPLIES
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
puts "spare_cells: mix $mix_name, $gate_count gates and $flop_count flops in $cluster clusters, listed in $list_name\
  as name, master, cluster and x y in um before legalization"
