set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# A routed picture shows the given layers, and on them only the nets of the given kinds
# (Clock, Power, Ground), so that the tree or the grid stands out over the cells.
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind $::env(PICTURE_NETS) {
    gui::set_display_controls "Nets/$kind" visible true
  }
}

# Cells named in a list, one a line, are highlighted, such as the cells that an ECO added.
if {[info exists ::env(PICTURE_MARK)]} {
  set file [open $::env(PICTURE_MARK)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach name $names {
    gui::highlight_inst $name 0
  }
}

# Nets named in a list are highlighted on their routing layers, such as the nets that a
# metal-only change rewired.
if {[info exists ::env(PICTURE_MARK_NETS)]} {
  set file [open $::env(PICTURE_MARK_NETS)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  foreach layer {M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible false
  foreach name $names {
    gui::highlight_net $name 1
  }
}

# IMAGE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set margin 2.0
set resolution [expr {($width + 2 * $margin) / $::env(PICTURE_WIDTH)}]
save_image -area [list -$margin -$margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -resolution $resolution $::env(PICTURE_PNG)
exit
