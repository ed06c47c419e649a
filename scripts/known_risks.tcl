# INPUTS
foreach name {RISKS_LAYOUT RISKS_SPEF RISKS_LIBS RISKS_SDC RISKS_MODE RISKS_CORNER RISKS_BANKS RISKS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "known_risks: $name is not set"
  }
}
set layout $::env(RISKS_LAYOUT)
set spef $::env(RISKS_SPEF)
set analysis_mode $::env(RISKS_MODE)
set corner $::env(RISKS_CORNER)
set banks $::env(RISKS_BANKS)
set core_clock [dict get {func_high clk_hi func_low clk_lo} $analysis_mode]
set dma_clock clk_dma

# LAYOUT AND LIBRARIES
# The layout goes first, because a DEF read after the Liberty files takes minutes.
if {![file exists $layout]} {
  error "known_risks: no layout $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  if {![info exists ::env(RISKS_LEFS)]} {
    error "known_risks: a DEF layout needs RISKS_LEFS"
  }
  foreach lef $::env(RISKS_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
foreach lib $::env(RISKS_LIBS) {
  if {![file exists $lib]} {
    error "known_risks: no Liberty file $lib"
  }
  read_liberty $lib
}

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# Every driver that has a load must be annotated. The unannotated ones of a matching
# extraction are the unused outputs and the unread match_data bits.
if {![file exists $spef]} {
  error "known_risks: no SPEF $spef"
}
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  } else {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr missing
  }
}
if {$missing > 0} {
  error "known_risks: $spef leaves $missing driven nets without parasitics"
}

# CONSTRAINTS
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $::env(RISKS_SDC)
set_propagated_clock [all_clocks]

# NOTCH
# The notch is the hard placement blockage in the die's upper right corner.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
  }
}
if {$notch eq ""} {
  error "known_risks: no placement blockage in the upper right corner of the die"
}
lassign $notch notch_x notch_y

proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  list [expr {$x / $::microns}] [expr {$y / $::microns}]
}

# Below the notch lies the foot, left of it the head, and the square where they meet is
# the elbow.
proc leg {x y} {
  if {$x >= $::notch_x} {
    return foot
  } elseif {$y >= $::notch_y} {
    return head
  }
  return elbow
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

# PATHS
set report [open $::env(RISKS_OUT).new w]
puts $report [join [list mode $analysis_mode $corner] \t]

proc worst_path {check from to} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $check -from $from -to $to -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc path_row {section bank check from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "known_risks: $section of bank $bank has no start or no end"
  }
  set path_end [worst_path $check $from $to]
  if {$path_end eq ""} {
    error "known_risks: no $check path for $section of bank $bank"
  }
  set pins [lmap point [get_property $path_end points] {get_property $point pin}]

  set wire 0.0
  set cells {}
  set buffers 0
  set legs {}
  set first [owner [lindex $pins 0]]
  set last [owner [lindex $pins end]]
  set previous {}
  foreach pin $pins {
    lassign [location $pin] x y
    set here [leg $x $y]
    if {[lindex $legs end] ne $here} {
      lappend legs $here
    }
    set name [owner $pin]
    if {$previous ne "" && [lindex $previous 0] ne $name} {
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    if {$name ni [list $first $last] && $name ni $cells} {
      lappend cells $name
      if {[string match {BUF*} [get_property [$pin instance] ref_name]]} {
        incr buffers
      }
    }
    set previous [list $name $x $y]
  }

  lassign [location [lindex $pins 0]] start_x start_y
  lassign [location [lindex $pins end]] end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set turns [expr {"foot" in $legs && "head" in $legs ? "yes" : "no"}]
  puts $::report [join [list path $section $bank $check \
    [format %.1f [get_property $path_end slack]] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] \
    [format %.2f $start_x] [format %.2f $start_y] [format %.2f $end_x] [format %.2f $end_y] \
    [format %.1f $wire] [format %.1f $span] [llength $cells] $buffers [join $legs ,] $turns] \t]
}

# UPDATE PIPELINE AND BANKS
# Each bank is taken on its own, edge by edge from the input register to the macro write.
# Register ends are their D pins, so that the scan links stay out.
set input_registers [get_cells u_input.*]
set select_inputs [get_pins u_select.select_*/D]
set result_registers [get_cells u_accumulate.accum_*]
for {set bank 0} {$bank < $banks} {incr bank} {
  # A bracket in a name pattern is read differently by the timers, so ? stands for it.
  set slice "g_bank?$bank?.u_bank"
  set macro $slice.u_ram.u_macro
  if {[llength [get_cells $macro]] != 1} {
    error "known_risks: no macro for bank $bank"
  }
  set address_registers [get_cells $slice.read_*]
  set data_registers [get_cells $slice.data_*]
  set write_registers [get_cells $slice.write_*]
  set address_inputs [get_pins $slice.read_*/D]
  set data_inputs [get_pins $slice.data_*/D]
  set write_inputs [get_pins $slice.write_*/D]
  set address_pins [get_pins [list $macro/raddr_in* $macro/ren_in]]
  set write_pins [get_pins [list $macro/wdata_in* $macro/waddr_in* $macro/wen_in]]
  set box [[sta::sta_to_db_inst [get_cells $macro]] getBBox]
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set macro_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  puts $report [join [list bank $bank [format %.2f $macro_x] [format %.2f $macro_y] [leg $macro_x $macro_y]] \t]
  foreach check {max min} {
    path_row issue $bank $check $input_registers $address_inputs
    path_row address $bank $check $address_registers $address_pins
    path_row read $bank $check [get_cells $macro] $data_inputs
    path_row mux $bank $check $data_registers $select_inputs
    path_row fanout $bank $check $result_registers $write_inputs
    path_row write $bank $check $write_registers $write_pins
  }
}

# ACCUMULATE LOOP
set loop_registers [get_cells u_accumulate.*]
set entry_registers [get_cells u_accumulate.accum_entry*]
foreach check {max min} {
  path_row loop - $check $loop_registers [get_pins u_accumulate.*/D]
  path_row loop_entry - $check $entry_registers [get_pins u_accumulate.accum_entry*/D]
}

# CLOCK TREES
# Cut the switch's enable latches, whose output reaches the tree through each gate as data
# half a period after the clock and would set every sink's latest arrival. The path rows
# above are timed without the cut, as sign-off times them.
set latches [get_cells *u_clock_switch*u_gate_*u_latch]
if {[llength $latches] != 2} {
  error "known_risks: found [llength $latches] enable latches in the clock switch, not 2"
}
set_disable_timing $latches

# Arrivals count from the clock port. Skew is the spread of the late arrivals at the
# flops, as the clock check takes it, and insertion the latest arrival at any sink.
foreach {tree clock} [list clk_core $core_clock clk_dma_tree $dma_clock] {
  set flop_late {}
  set macro_late {}
  set early {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[string match *u_clock_switch* [get_full_name $inst]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      # The timer lists one clock pin of a macro, so both ports' pins are taken here.
      foreach macro_pin [get_pins -of_objects $inst] {
        if {[get_property $macro_pin is_clock]} {
          lappend macro_late [get_property $macro_pin arrival_max_rise]
          lappend early [get_property $macro_pin arrival_min_rise]
        }
      }
    } else {
      lappend flop_late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  if {[llength $flop_late] == 0} {
    error "known_risks: no flop is clocked by $clock"
  }
  set macro_range [list - -]
  if {[llength $macro_late] > 0} {
    set macro_range [list [format %.1f [tcl::mathfunc::min {*}$macro_late]] [format %.1f [tcl::mathfunc::max {*}$macro_late]]]
  }
  set flop_min [tcl::mathfunc::min {*}$flop_late]
  set flop_max [tcl::mathfunc::max {*}$flop_late]
  puts $report [join [list clock $tree $clock [llength $flop_late] [llength $macro_late] \
    [format %.1f $flop_min] [format %.1f $flop_max] [format %.1f [expr {$flop_max - $flop_min}]] \
    {*}$macro_range [format %.1f [tcl::mathfunc::max {*}$flop_late {*}$macro_late]] \
    [format %.1f [tcl::mathfunc::min {*}$early]]] \t]
}

# CLOCK ROOTS
# The core tree starts at the switch's NAND3 merge, which is also its test mux, with the
# gates, enable latches and synchronizers beside it.
foreach {tree clock mux_cell neighbours} [list \
    clk_core $core_clock u_clock_reset.u_core_mux.u_cell u_clock_reset.u_clock_switch.* \
    clk_dma_tree $dma_clock u_clock_reset.u_dma_mux.u_cell {}] {
  set mux [get_cells $mux_cell]
  if {[llength $mux] != 1} {
    error "known_risks: no clock mux $mux_cell"
  }
  set output [get_pins $mux_cell/Y]
  lassign [location $output] mux_x mux_y
  set farthest 0.0
  set count 0
  if {$neighbours ne ""} {
    foreach cell [get_cells $neighbours] {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
      set farthest [expr {max($farthest, abs($x - $mux_x) + abs($y - $mux_y))}]
      incr count
    }
    if {$count == 0} {
      error "known_risks: no clock switch cells beside $mux_cell"
    }
  }
  puts $report [join [list root $tree $clock $mux_cell [format %.2f $mux_x] [format %.2f $mux_y] \
    [leg $mux_x $mux_y] [format %.1f [get_property $output arrival_max_rise]] $count [format %.1f $farthest]] \t]
}

close $report
file rename -force $::env(RISKS_OUT).new $::env(RISKS_OUT)
