# Names as the database keeps them, with the brackets of bus bits escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# FILL
# Fill cells give way to the new cells and are placed again after routing.
remove_fillers

# CELLS
# Gates and nets of the cones are created under the ECO's prefix, since their synthesis
# names mean nothing in the database. Registers keep their names, and added ones become
# scan flops as in the floorplan stage.
set prefix eco11_
set added {}
foreach gate $eco_gates {
  lassign $gate name cell
  odb::dbInst_create $block [master $cell] $prefix[db_name $name]
  lappend added $prefix[db_name $name]
}

set old_inputs {}
foreach register $eco_registers {
  lassign $register name cell kind clock_pin clock
  if {$kind eq "added"} {
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $cell -> edge drive library]} {
      error "eco: no scan twin for $cell of $name"
    }
    set inst [odb::dbInst_create $block [master SDF${edge}${drive}_${library}] [db_name $name]]
    lappend added [db_name $name]
  } else {
    set inst [find_inst $name]
    set d [$inst findITerm D]
    lappend old_inputs [[$d getNet] getName]
    $d disconnect
  }
}

# CONNECTIONS
# A reference names a net of the cone, the net on a pin of an existing or added cell, a
# port's net or a constant.
proc pin_net {inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco11_[db_name $inst_name]_$pin"]
    $iterm connect $net
  }
  return $net
}

set ties 0
proc tie_net {value} {
  set block [ord::get_db_block]
  set master [master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
  set tie [odb::dbInst_create $block $master eco11_tie_$::ties]
  set net [odb::dbNet_create $block eco11_tie_${::ties}_net]
  [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::added [$tie getName]
  incr ::ties
  return $net
}

proc reference_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      set name eco11_[db_name [lindex $reference 1]]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst_name [lindex $reference 1]
      if {[$block findInst $inst_name] eq "NULL"} {
        set inst_name eco11_[db_name $inst_name]
      }
      return [pin_net $inst_name [lindex $reference 2]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port [lindex $reference 1]"
      }
      return [$bterm getNet]
    }
    tie {
      return [tie_net [lindex $reference 1]]
    }
  }
  error "eco: unknown reference $reference"
}

set touched {}
foreach connection $eco_connections {
  lassign $connection name pin reference
  set inst [$block findInst $prefix[db_name $name]]
  if {$inst eq "NULL"} {
    set inst [find_inst $name]
  }
  set net [reference_net $reference]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# DEAD LOGIC
# Gates whose outputs no longer reach a load are removed, from the old inputs of the
# changed registers back, until a gate still has a load. Registers, macros, clock cells
# and ports stay.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![is_register $inst] && ![$master isSequential]
    && ![string match ICG* [$master getName]] && ![$inst isDoNotTouch]}]
}

set removed {}
set pending $old_inputs
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![removable $driver]} {
      continue
    }
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {$input_net ne "NULL" && [$input isInputSignal] && ![$input_net isSpecial]} {
        lappend pending [$input_net getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend touched [$net getName]
  }
}

# SUPPLIES
global_connect

puts "eco: [llength $added] cells added, [llength $removed] removed, [llength [lsort -unique $touched]] nets touched"
write_db $::env(ECO_CELLS_OUTPUT)
