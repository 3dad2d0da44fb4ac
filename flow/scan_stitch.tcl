source $::env(FLOORPLAN_DIR)/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pass_height [expr {20.0 * $dbu}]

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flops} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# the synchronizer's first stage is the flop whose output feeds the other stage
set first_stage ""
foreach entry $flops {
  set inst [lindex $entry 0]
  if {![regexp $reset_sync_pattern [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" && [regexp $reset_sync_pattern [$other getName]]} {
      set first_stage $inst
    }
  }
}
if {$first_stage eq ""} {
  error "no reset synchronizer first stage matches $reset_sync_pattern"
}

# chains are horizontal stripes of equal count, each walked in an even number of
# passes so that it starts and ends at the east edge, near the scan pins
set flops [lsort -real -index 2 $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set low [lindex $members 0 2]
  set high [lindex $members end 2]
  set passes [expr {max(2, 2 * round(($high - $low) / (2.0 * $pass_height)))}]
  set span [expr {max(1.0, double($high - $low))}]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set row {}
    foreach entry $members {
      set index [expr {min($passes - 1, int(($passes * ([lindex $entry 2] - $low)) / $span))}]
      if {$index == $pass} {
        lappend row $entry
      }
    }
    if {$pass % 2 == 0} {
      set row [lsort -real -decreasing -index 1 $row]
    } else {
      set row [lsort -real -increasing -index 1 $row]
    }
    lappend order {*}$row
  }

  if {[lindex $order end 0] eq $first_stage} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # scan_in, through every flop, to scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set previous [output_net $block $inst]
  }

  # the RTL ties scan_out low until the chain exists
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    set drivers [$tie_net getITerms]
    if {[llength [$tie_net getBTerms]] == 0 && [llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $bterm connect $previous

  puts $report "chain $chain: $length flops, first [[lindex $order 0 0] getName], last [[lindex $order end 0] getName]"
  foreach entry $order {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report
puts "scan: $count flops stitched into $scan_chains chains of $base to [expr {$base + ($extra > 0)}]"
