set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN TWINS
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt. Synchronizers, reset
# synchronizers and the clock switch stay plain flops.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive library]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set keep 0
  foreach pattern $::env(SCAN_KEEP_PATTERNS) {
    if {[string match $pattern $plain_name]} {
      set keep 1
    }
  }
  if {$keep} {
    incr kept
    continue
  }
  set twin_master [$db findMaster SDF${edge}${drive}_${library}]
  if {$twin_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set twin [odb::dbInst_create $block $twin_master "${name}_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept plain"
