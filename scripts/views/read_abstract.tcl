read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

# MACRO
set master NULL
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster flow_counter]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  error "read_abstract: no macro flow_counter in $::env(VIEWS_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "macro %s class %s size %.3f x %.3f um" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# PINS
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "supply [$mterm getName] [$mterm getSigType] [llength $layers] shapes on [lsort -unique $layers]"
  } else {
    incr signal_pins
  }
}
puts "pins $signal_pins signal, $supply_pins supply"

# OBSTRUCTIONS
set obstructed {}
foreach box [$master getObstructions] {
  dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructed] {
  set boxes [dict get $obstructed $layer]
  set area 0.0
  set x_max 0
  set y_max 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
  puts [format "obs %s %d shapes %.3f um2" $layer [llength $boxes] $area]
}

# EXPECTED
if {$signal_pins + $supply_pins != $::env(VIEWS_PINS)} {
  error "read_abstract: [expr {$signal_pins + $supply_pins}] pins read, $::env(VIEWS_PINS) expected"
}
foreach layer $::env(VIEWS_OBS_LAYERS) {
  if {![dict exists $obstructed $layer]} {
    error "read_abstract: no obstruction on $layer was read"
  }
}
