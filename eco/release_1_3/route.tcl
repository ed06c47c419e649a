# Metal-only change of release 1.3 on the routed database of release 1.2.1. The session
# rewires the spare cells, writes the edited layout, and routes the changed nets alone
# while every other net is held as special wiring. splice.py then puts those routes into
# the edited layout.
foreach name {ECO13_INPUT ECO13_EDITED_DEF ECO13_ROUTED_DEF ECO13_NETS ECO13_THREADS ECO13_BOTTOM ECO13_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco13: $name is not set"
  }
}
source [file join [file dirname [info script]] spares.tcl]
set_thread_count $::env(ECO13_THREADS)
read_db $::env(ECO13_INPUT)
set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco13: no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco13: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# EDITS
# The spare gates and their tie nets were kept from repair, which also bars their edit.
set touched {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach {name master output inputs} $eco_gates {
  set inst [eco_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco13: $name is [[$inst getMaster] getName], not $master"
  }
  foreach {pin net_name} $inputs {
    set iterm [eco_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_*_low [$old getName]] && ![string match spare_*_high [$old getName]]} {
      error "eco13: $name/$pin is not on a tie net of its cluster"
    }
    lappend touched [$old getName] $net_name
    $iterm disconnect
    $iterm connect [eco_net $net_name]
  }
  set iterm [eco_iterm $inst Y]
  if {[$iterm getNet] ne "NULL"} {
    error "eco13: $name/Y already drives [[$iterm getNet] getName]"
  }
  $iterm connect [eco_net $output]
  lappend touched $output
}
foreach {name pin old_name new_name} $eco_moved {
  set iterm [eco_iterm [eco_inst $name] $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
    error "eco13: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [eco_net $new_name]
  lappend touched $old_name $new_name
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "eco13: touched net $name is special"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $::env(ECO13_NETS) w]
puts $handle [join $touched "\n"]
close $handle
write_def $::env(ECO13_EDITED_DEF)
puts "eco13: [llength $touched] nets changed"

# HELD WIRING
# Every other routed net becomes special wiring with the same shapes, which the router
# keeps as it is and routes around.
set held 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set box [odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE]
    } else {
      set box [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE]
    }
    if {$box eq "NULL"} {
      error "eco13: cannot hold a shape of [$net getName]"
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco13: $held nets held"

# ROUTING
set_routing_layers -signal $::env(ECO13_BOTTOM)-$::env(ECO13_TOP)
global_route -verbose
detailed_route -output_drc [file rootname $::env(ECO13_ROUTED_DEF)]_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_def $::env(ECO13_ROUTED_DEF)
puts "eco13: $violations routing violations"
if {$violations != 0} {
  error "eco13: the router left $violations violations"
}
