source $::env(FLOORPLAN_DIR)/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# the twin has two more pins, which odb's swapMaster refuses, so the flop is built anew under its own name
proc swap_to_scan {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# every flop becomes its scan twin, with the shift enable on scan_en
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} {
    set inst [swap_to_scan $block $inst [$db findMaster [dict get $scan_twin $master]]]
    incr swapped
  } elseif {$master in $scan_flops} {
    # spare flops are edited by the stitching, which a held instance refuses
    $inst setDoNotTouch 0
    incr kept
  } elseif {[string match sg13g2_*df* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  } else {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}
puts "scan flops: $swapped swapped, $kept already scan flops"
