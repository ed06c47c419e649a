# Sourced in a session with the design loaded. Counts the cells that hold repair added,
# by the kind of pin at the end of their chain.
set block [ord::get_db_block]
set counts [dict create scan_in 0 data 0 macro 0 port 0 other 0]
set masters [dict create]
set total 0
if {[info exists ::env(HOLD_CELLS_DUMP)]} {
  set dump [open $::env(HOLD_CELLS_DUMP) w]
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]

  # Follow the chain of hold cells forward to the pins it serves.
  set kind other
  set end ""
  set current $inst
  for {set step 0} {$step < 50} {incr step} {
    set output [$current getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        break
      }
      set pin [[$iterm getMTerm] getName]
      set end "[$load getName]/$pin"
      if {[[$load getMaster] isBlock]} {
        set kind macro
      } elseif {$pin eq "SI"} {
        set kind scan_in
      } elseif {$pin eq "D"} {
        set kind data
      }
    }
    if {$next eq ""} {
      if {$kind eq "other" && [llength [$net getBTerms]] > 0} {
        set kind port
      }
      break
    }
    set current $next
  }
  dict incr counts $kind
  if {[info exists dump]} {
    puts $dump "$kind [$inst getName] [[$inst getMaster] getName] $end"
  }
}
if {[info exists dump]} {
  close $dump
}
puts "hold cells: $total"
dict for {kind count} $counts {
  puts [format "  ending at %-8s %6d" $kind $count]
}
dict for {master count} $masters {
  puts [format "  %-24s %6d" $master $count]
}
