set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(SCAN_CHAIN_LIMIT)

# FLOPS BY DOMAIN
set dma_flops {}
foreach cell [all_registers -clock $::env(SCAN_DMA_CLOCK) -edge_triggered] {
  dict set dma_flops [sta::sta_to_db_inst $cell] 1
}
set core {}
set dma {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $dma_flops $inst]} {
    lappend dma $entry
  } else {
    lappend core $entry
  }
}

# CHAIN COUNTS
set chains [llength [get_ports scan_in*]]
set dma_chains [expr {([llength $dma] + $limit - 1) / $limit}]
set core_chains [expr {$chains - $dma_chains}]
if {$core_chains < 1 || [llength $core] > $core_chains * $limit} {
  error "scan_stitch: [llength $core] core and [llength $dma] DMA flops need more than $chains chains of $limit"
}
puts "scan_stitch: [llength $core] core flops on $core_chains chains,\
  [llength $dma] DMA flops on $dma_chains"

# ORDER BY LOCATION
# A domain is cut into strips of equal count across the edge that holds the scan ports,
# one a chain, and each strip is walked in bands from that edge, alternating direction.
set die [$block getDieArea]
set scan_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set ::scan_from_left [expr {[$scan_box xMin] <= [$die xMin]}]
proc chain_order {flops count} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set across [expr {$::scan_from_left ? 2 : 1}]
  set flops [lsort -integer -index $across $flops]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  set ordered {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      if {$::scan_from_left} {
        lassign [list $y $x] x y
      }
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set members {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend members [lindex $entry 2]
    }
    lappend ordered $members
  }
  return $ordered
}

set ordered [concat [chain_order $core $core_chains] [chain_order $dma $dma_chains]]

# STITCH
# SDFH has only QN, so each stage inverts. The chain list records the length, and an odd
# length means scan_out carries the complement of what entered.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, through a buffer or straight from a tie cell. The tie and
# its buffer are taken off before the chain end is buffered onto the port.
proc free_output {block name} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_stitch: $name also feeds [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [[$input getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      $input disconnect
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
    odb::dbInst_destroy $driver
  }
  return $net
}

set buffer_master [$db findMaster $::env(HOLD_BUF_CELL)]
foreach mterm [$buffer_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT {set buffer_input [$mterm getName]}
    OUTPUT {set buffer_output [$mterm getName]}
  }
}
set chain_list [open $::env(RESULTS_DIR)/scan_chains_placed.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $ordered $chain]
  if {[llength $members] == 0} {
    error "scan_stitch: chain $chain has no flops"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $chain_list "$chain $position [$inst getName]"
    incr position
  }
  set port [free_output $block "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_input] connect $previous
  [$buffer findITerm $buffer_output] connect $port
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $members] flops"
}
close $chain_list
global_connect

source $::env(FLOW_DIR)/checks.tcl
check_constrained
