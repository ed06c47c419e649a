read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CELL_LEF)
read_lef $::env(VIEWS_LEF)
read_def $::env(VIEWS_TOP_DEF)
source $::env(VIEWS_TRACKS)

set top [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set orientation $::env(VIEWS_ORIENTATION)
set halo [expr {round($::env(VIEWS_TOP_HALO) * $dbu)}]

# PLACEMENT
set block NULL
set others {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "flow_counter"} {
    set block $inst
  } else {
    lappend others $inst
  }
}
if {$block eq "NULL" || ![llength $others]} {
  error "top_route: $orientation needs the block and a cell in the notch in $::env(VIEWS_TOP_DEF)"
}
if {[$block getOrient] ne $orientation} {
  error "top_route: the block is placed [$block getOrient], not $orientation"
}

# The block's obstructions as placed, from the database's own offset and orientation.
set offset [[$block getTransform] getOffset]
lassign $offset offset_x offset_y
set sign_x [expr {$orientation in {MY R180} ? -1 : 1}]
set sign_y [expr {$orientation in {MX R180} ? -1 : 1}]
set obstructions {}
foreach box [[$block getMaster] getObstructions] {
  set x0 [expr {$offset_x + $sign_x * [$box xMin]}]
  set x1 [expr {$offset_x + $sign_x * [$box xMax]}]
  set y0 [expr {$offset_y + $sign_y * [$box yMin]}]
  set y1 [expr {$offset_y + $sign_y * [$box yMax]}]
  lappend obstructions [list [[$box getTechLayer] getName] \
    [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
if {![llength [lsearch -all -index 0 $obstructions OVERLAP]]} {
  error "top_route: the block has no OVERLAP shape; read a technology LEF that declares the layer"
}

proc overlap {a0 b0 a1 b1 c0 d0 c1 d1} {
  expr {min($a1, $c1) > max($a0, $c0) && min($b1, $d1) > max($b0, $d0)}
}

# NOTCH CELL
# A cell must lie in the block's box, clear of the L by the halo and clear of every obstruction.
set block_box [$block getBBox]
set ordered [concat [lsearch -all -inline -index 0 $obstructions OVERLAP] \
  [lsearch -all -inline -not -index 0 $obstructions OVERLAP]]
foreach inst $others {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set name "[$inst getName] ([[$inst getMaster] getName])"
  if {$x0 < [$block_box xMin] || $y0 < [$block_box yMin] || $x1 > [$block_box xMax] || $y1 > [$block_box yMax]} {
    error "top_route: $orientation $name is not in the notch of the block's box"
  }
  foreach shape $ordered {
    lassign $shape layer o0 p0 o1 p1
    if {[overlap $x0 $y0 $x1 $y1 $o0 $p0 $o1 $p1]} {
      error "top_route: $orientation $name overlaps the block's $layer shape $o0 $p0 $o1 $p1"
    }
    if {$layer eq "OVERLAP" && [overlap [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
                                  [expr {$x1 + $halo}] [expr {$y1 + $halo}] $o0 $p0 $o1 $p1]} {
      error "top_route: $orientation $name is within $::env(VIEWS_TOP_HALO) um of the L"
    }
  }
}

# ROUTING
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEWS_TOP_DRC)
write_def $::env(VIEWS_ROUTED_DEF)

# RESULT
set open {}
set length 0
foreach net [$top getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend open [$net getName]
  } else {
    incr length [$wire getLength]
  }
}
if {[llength $open]} {
  error "top_route: $orientation no wire on [join $open {, }]"
}
set report [open $::env(VIEWS_TOP_DRC)]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations} {
  error "top_route: $orientation $violations routing violations, see $::env(VIEWS_TOP_DRC)"
}
puts [format "top_route: %s %d nets routed, no violation, %.3f um of wire, %s clear of the L by %s um" \
  $orientation [llength [$top getNets]] [expr {double($length) / $dbu}] \
  [join [lmap inst $others {[$inst getMaster] getName}] ", "] $::env(VIEWS_TOP_HALO)]
