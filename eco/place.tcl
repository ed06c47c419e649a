set new_cells [dict create]
foreach name $added {
  dict set new_cells $name [find_inst $name]
}

# START POINTS
# An added register starts at the mean place of its own bus, or else of the registers of
# its stage (decide_counts beside decide_age and the rest). Each new gate then starts at
# the mean place of the cells that it connects to. Gates joined only to other new gates
# take the places of those, so the sweep is repeated until the places settle.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set buses [dict create]
set stages [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $new_cells [$inst getName]]} {
    continue
  }
  set plain [plain_name [$inst getName]]
  if {[regexp {^(.*)\[[0-9]+\](\$[A-Z_]+_)?$} $plain -> bus]} {
    dict lappend buses $bus $inst
  }
  if {[regexp {^(.*\.[a-z]+_)} $plain -> stage]} {
    dict lappend stages $stage $inst
  }
}

set known [dict create]
set anchored [dict create]
dict for {name inst} $new_cells {
  if {![is_register $inst]} {
    continue
  }
  set plain [plain_name $name]
  set siblings {}
  if {[regexp {^(.*)\[[0-9]+\](\$[A-Z_]+_)?$} $plain -> bus] && [dict exists $buses $bus]} {
    set siblings [dict get $buses $bus]
  } elseif {[regexp {^(.*\.[a-z]+_)} $plain -> stage] && [dict exists $stages $stage]} {
    set siblings [dict get $stages $stage]
  }
  if {[llength $siblings] == 0} {
    continue
  }
  set xs [lmap other $siblings {lindex [$other getLocation] 0}]
  set ys [lmap other $siblings {lindex [$other getLocation] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set known $name [list $x $y]
  dict set anchored $name [llength $siblings]
}
puts "eco: [dict size $anchored] added registers start beside their own registers"
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

for {set round 0} {$round < 20} {incr round} {
  set moved 0
  dict for {name inst} $new_cells {
    if {[dict exists $anchored $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[dict exists $new_cells $other_name] && ![dict exists $known $other_name]} {
        continue
      }
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {![dict exists $known $name] || [dict get $known $name] ne [list $x $y]} {
      incr moved
    }
    dict set known $name [list $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$moved == 0} {
    break
  }
}
set unplaced [lmap name [dict keys $new_cells] {expr {[dict exists $known $name] ? [continue] : $name}}]
if {[llength $unplaced] > 0} {
  error "eco: no place found for [llength $unplaced] cells, first [lindex $unplaced 0]"
}

# LEGALIZATION
# Only the new cells move, onto legal sites beside their start points.
legalize $new_cells

set total 0.0
set largest 0.0
dict for {name inst} $new_cells {
  lassign [dict get $known $name] x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "eco: legalization moved the new cells %.2f um on average, %.2f um at most" \
  [expr {$total / max(1, [dict size $new_cells])}] $largest]

# CLOCKS
# A new flop joins the leaf net of the tree below its clock source that is driven
# nearest to it. The tree is followed from the source through buffers only.
proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  return [expr {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[is_clock_sink $iterm]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco: clock net [$net getName] has no driver"
}

# The candidate nearest to a cell, from a list of {candidate x y}, with its distance.
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate item other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set clock_report {}
foreach register $eco_registers {
  lassign $register name cell kind clock_pin clock
  if {$kind ne "added"} {
    continue
  }
  set inst [find_inst $name]
  set source [[find_iterm [lindex $clock 1] [lindex $clock 2]] getNet]
  set leaves [lmap leaf [tree_leaves $source] {list $leaf {*}[driver_location $leaf]}]
  lassign [nearest $inst $leaves] best best_distance
  if {$best eq ""} {
    error "eco: no leaf of the tree below [lindex $clock 1] for $name"
  }
  [$inst findITerm $clock_pin] connect $best
  lappend touched [$best getName]
  lappend clock_report [format "%s %s %.2f" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# SCAN
# A new flop goes into the chain just ahead of the nearest scan flop of the core domain,
# and takes that flop's scan enable. The chain list follows.
set dma_flops [dict create]
foreach cell [all_registers -clock $::env(SCAN_DMA_CLOCK) -edge_triggered] {
  dict set dma_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set chains {}
foreach line [read_list $::env(ECO_CHAINS_INPUT)] {
  lassign $line chain position name
  lappend chains [list $chain $name]
}

set core_flops {}
foreach entry $chains {
  set other_name [lindex $entry 1]
  if {![dict exists $dma_flops $other_name]} {
    lappend core_flops [list $other_name {*}[[find_inst $other_name] getLocation]]
  }
}

set scan_report {}
foreach register $eco_registers {
  lassign $register name cell kind clock_pin clock
  if {$kind ne "added"} {
    continue
  }
  set inst [find_inst $name]
  set best [lindex [nearest $inst $core_flops] 0]
  set next [find_inst $best]
  set scan_input [[$next findITerm SI] getNet]
  set scan_enable [[$next findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "eco: $name drives nothing"
  }
  [$inst findITerm SI] connect $scan_input
  [$inst findITerm SE] connect $scan_enable
  [$next findITerm SI] connect $output
  lappend touched [$scan_input getName] [$output getName] [$scan_enable getName]
  set index [lsearch -exact -index 1 $chains $best]
  set chain [lindex $chains $index 0]
  set chains [linsert $chains $index [list $chain [$inst getName]]]
  lappend scan_report "[$inst getName] chain $chain ahead of $best"
}

set lines {}
set position 0
set previous ""
set lengths [dict create]
foreach entry $chains {
  lassign $entry chain name
  if {$chain ne $previous} {
    set position 0
    set previous $chain
  }
  lappend lines "$chain $position $name"
  dict incr lengths $chain
  incr position
}
write_list $::env(ECO_CHAINS_OUTPUT) $lines

foreach line $clock_report {
  puts "eco: clock $line"
}
foreach line $scan_report {
  puts "eco: scan $line"
}
dict for {chain length} $lengths {
  puts "eco: chain $chain has $length flops"
}
