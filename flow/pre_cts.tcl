# CLOCK WIRES
# Clock nets are routed on M5 and M6 only, so the tree is built for their resistance and
# not for the platform's average of all layers.
set_wire_rc -clock -layer M5

# TREE CELLS
# Root, trunk and tree buffers are SLVT, because the port buffer, the switch and the test
# mux leave about 285 ps of the 380 ps insertion budget for the tree.
set_cts_config -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# MACRO CLOCK PINS
# The tree builder would put the register files on a tree of their own, clocked well
# before the flops. Their clock pins are taken off here and given drivers on the register
# tree once it stands.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin_name has no clock"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# SWITCH CELLS RELEASED
# The switch's gates and merge are kept from repair since the floorplan, which would also
# stop the tree builder where it reaches them. The tree builder sizes them by load, so
# they get their written cells back and are kept again once the tree stands.
set ::switch_kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^u_clock_reset\.u_(clock_switch|core_mux)\.} [$inst getName]]} {
    lappend ::switch_kept [list [$inst getName] [[$inst getMaster] getName]]
    $inst setDoNotTouch 0
  }
}
if {[llength $::switch_kept] != 7} {
  error "pre_cts: found [llength $::switch_kept] of the clock switch's 7 kept cells"
}

# SWITCH SYNCHRONIZERS AND LATCHES
# The clock switch's own synchronizers feed only each other and the switch's gates, which
# sit at the root. On the tree they were balanced against the core registers behind the
# switch, with ten buffers on the clk_lo side. They and the gates' enable latches are taken
# off here and put back on their gate's clock net once the tree stands, so that the tree
# builder finds no register on the source clock nets and leaves them unbuffered.
set ::switch_clock_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {u_clock_switch\.u_(?:sync_cell_(hi|lo)\.|gate_(hi|lo)\.u_latch$)} $name -> sync_side latch_side]} {
    continue
  }
  set side "$sync_side$latch_side"
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pre_cts: $name has no clock"
  }
  lappend ::switch_clock_pins [list $name $side]
  $iterm disconnect
}
if {[llength $::switch_clock_pins] != 6} {
  error "pre_cts: found [llength $::switch_clock_pins] of the clock switch's 4 synchronizers and 2 latches"
}
puts "pre_cts: [llength $::switch_clock_pins] switch synchronizers and latches taken off the tree"
