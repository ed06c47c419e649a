source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_CHECK_ODB)
set spef [file rootname $::env(CLOCK_CHECK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  puts "clock_check: no $spef, wires are estimated"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set mode $::env(CLOCK_CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)
set_propagated_clock [all_clocks]

# The switch's enable latches open on the falling source edge, and their output reaches
# the tree through each gate's enable as data, half a period after the clock. Their arcs
# are cut here only, so that a register's latest arrival is its clock's.
set_disable_timing [get_cells *u_clock_switch*u_gate_*u_latch]

# TARGETS
# Skew and insertion of each tree at the slow corner, counted from the block's clock pin
# through the switch and the test mux.
set core_clock [dict get {func_high clk_hi func_low clk_lo} $mode]
set trees [list \
  clk_core $core_clock 80 380 \
  clk_dma clk_dma 80 350]

# TREE PRESENCE
set block [ord::get_db_block]
set tree_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    incr tree_buffers
  }
}

# ARRIVALS
# The switch's own synchronizers run on the source clocks ahead of the switch, so they
# belong to no tree. Macro clock pins count for insertion, flops for skew too.
set failures {}
if {$tree_buffers == 0} {
  lappend failures "no clock net is driven by a buffer, so no tree is built"
}
set report [open $::env(REPORTS_DIR)/clock_check_$mode.txt w]
puts $report [format "%-9s %-8s %6s %9s %9s %9s %9s" tree source flops "skew" "min" "max" "macros"]
foreach {tree clock skew_limit insertion_limit} $trees {
  set flop_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[string match *u_clock_switch* [get_full_name $inst]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macro_arrivals $arrival
    } else {
      lappend flop_arrivals $arrival
    }
  }
  if {[llength $flop_arrivals] == 0} {
    lappend failures "$tree: no flop is clocked by $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set latest [tcl::mathfunc::max {*}$flop_arrivals {*}$macro_arrivals]
  set skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $earliest}]
  set macro_text [expr {[llength $macro_arrivals] > 0 ? [format "%.1f-%.1f" \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]] : "none"}]
  puts $report [format "%-9s %-8s %6d %9.1f %9.1f %9.1f %9s" $tree $clock \
    [llength $flop_arrivals] $skew $earliest $latest $macro_text]
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %d ps" $tree $skew $skew_limit]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %d ps" $tree $latest $insertion_limit]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/clock_check_$mode.txt]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_check: $mode $failure"
  }
  error "clock_check: $mode fails [llength $failures] targets"
}
puts "clock_check: $mode meets every target"
