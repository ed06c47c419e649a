# CONSTRAINT NAMES
# The SDC is run again in a child interpreter. Queries go to the timer and every pattern
# that finds nothing is collected; commands that set constraints do nothing there, so the
# loaded constraints stay as they are.
proc check_constraint_names {sdc_file} {
  set ::constraint_misses {}
  set probe [interp create]
  $probe alias ::unknown ::constraint_probe
  if {[catch {$probe eval [list source $sdc_file]} message]} {
    interp delete $probe
    error "checks: $sdc_file does not run: $message"
  }
  interp delete $probe
  if {[llength $::constraint_misses] > 0} {
    foreach miss $::constraint_misses {
      puts "checks: matches nothing: $miss"
    }
    error "checks: [llength $::constraint_misses] constraint patterns in $sdc_file match nothing"
  }
  puts "checks: every pattern in $sdc_file matches"
}

proc constraint_probe {command args} {
  set name [namespace tail $command]
  if {[regexp {^(create_|set_|remove_|reset_|group_path$|read_sdc$|current_design$)} $name]} {
    return ""
  }
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list $command {*}$args]} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  set quiet [expr {[lsearch -exact $args -quiet] >= 0}]
  if {$name in {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} && !$quiet} {
    if {$result eq "" || [regexp {not found} $messages]} {
      lappend ::constraint_misses "$name $args"
    }
  }
  return $result
}

# UNCONSTRAINED ENDPOINTS
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set report [sta::redirect_string_end]
  if {[regexp {Warning} $report]} {
    puts $report
    error "checks: unconstrained endpoints or unclocked registers"
  }
  puts "checks: every endpoint is constrained and every register clocked"
}

# MACROS
# Every macro is fixed in R0 or MY on the site and row grid, inside the core, clear of the
# notch, and its halo overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set notch_blockages {}
  foreach blockage [$block getBlockages] {
    lappend notch_blockages [$blockage getBBox]
  }
  set halo_x [expr {round($::env(FLOOR_MACRO_HALO) * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach blockage $notch_blockages {
      if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] \
          && [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
        lappend faults "$name lies on a placement blockage"
      }
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMax] + $halo_x > $x0 && [$box xMin] - $halo_x < $x1 \
          && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend faults "$name overlaps $other_name or its halo"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "checks: $fault"
    }
    error "checks: [llength $faults] macro faults"
  }
  puts "checks: [llength $boxes] macros fixed and legal"
}

# SUPPLIES
# Before placement the grid is checked without the cells, which still stand anywhere.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "checks: $open supply pins unconnected"
  }
  foreach net_name {VDD VSS} {
    set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $net_name {*}$options} message]} {
      error "checks: $net_name grid is not connected: $message"
    }
  }
  puts "checks: every supply pin is connected and both grids are whole"
}
