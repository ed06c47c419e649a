set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# CHAINS AS STITCHED
set members_of [dict create]
set input [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_reorder: $name of chain $chain is not in the design"
  }
  dict lappend members_of $chain $inst
}
close $input

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: [$inst getName] has no clock"
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LEAF
# Each chain keeps its flops, and the flops of one leaf buffer are made neighbours, so
# that a scan link sees the skew of one leaf net only. Leaf groups follow in the order of
# their first flop on the chain as stitched, and inside a group each next flop is the
# nearest one left.
proc leaf_order {members} {
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [leaf_of $inst] $inst
  }
  set ordered {}
  set last ""
  dict for {leaf group} $groups {
    while {[llength $group] > 0} {
      set pick 0
      if {$last ne ""} {
        lassign [centre $last] last_x last_y
        set best ""
        for {set index 0} {$index < [llength $group]} {incr index} {
          lassign [centre [lindex $group $index]] x y
          set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set pick $index
          }
        }
      }
      set last [lindex $group $pick]
      lappend ordered $last
      set group [lreplace $group $pick $pick]
    }
  }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A net that lost its last load is removed, with a buffer that drove only it, back to
# the flop output that started it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [loads $net] == 0} {
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } else {
        $driver disconnect
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# STITCH AGAIN
set links 0
set same_leaf 0
set chain_list [open $chain_file w]
dict for {chain members} $members_of {
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set tail_net [output_net [lindex $members end]]
  set tail_loads {}
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal] && [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
      lappend tail_loads $iterm
    }
  }
  if {[llength $tail_loads] != 1} {
    error "scan_reorder: chain $chain does not end on its scan_out buffer"
  }

  set ordered [leaf_order $members]
  set old_nets {}
  set previous $head_net
  set previous_leaf ""
  set position 0
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      lappend old_nets [$old_net getName]
    }
    $si connect $previous
    set previous [output_net $inst]
    set leaf [leaf_of $inst]
    if {$position > 0} {
      incr links
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
    }
    set previous_leaf $leaf
    puts $chain_list "$chain $position [$inst getName]"
    incr position
  }
  [lindex $tail_loads 0] connect $previous
  # Nets are looked up by name, since removing one may already have removed another.
  foreach name [lsort -unique [concat $old_nets [list [$tail_net getName]]]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne $previous && $net ne $head_net} {
      remove_unloaded $net
    }
  }
}
close $chain_list
puts [format "scan_reorder: %d of %d scan links within one leaf net" $same_leaf $links]
