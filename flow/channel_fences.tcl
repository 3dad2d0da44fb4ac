source $::env(FLOORPLAN_DIR)/settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fanout_limit 16
set passes 4

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# registers and kit cells named after a unit seed its group
set unit_of [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed]} {
    continue
  }
  set name [plain_name $inst]
  set matched 0
  foreach unit $units {
    if {[regexp [lindex $unit 1] $name]} {
      dict set unit_of $inst [lindex $unit 0]
      set matched 1
      break
    }
  }
  if {!$matched && ![is_register $inst]} {
    lappend free $inst
  }
}
puts "channel fences: [dict size $unit_of] named cells seed [llength $units] units"

# logic cells join the unit that holds more than half of their neighbours; synthesis leaves them unnamed
for {set pass 1} {$pass <= $passes} {incr pass} {
  set joined {}
  set remaining {}
  foreach inst $free {
    set counts [dict create]
    set neighbours 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell isBlock]} {
          continue
        }
        incr neighbours
        if {[dict exists $unit_of $cell]} {
          dict incr counts [dict get $unit_of $cell]
        }
      }
    }
    set best ""
    set best_count 0
    dict for {unit count} $counts {
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    if {$best ne "" && 2 * $best_count > $neighbours} {
      lappend joined $inst $best
    } else {
      lappend remaining $inst
    }
  }
  foreach {inst unit} $joined {
    dict set unit_of $inst $unit
  }
  set free $remaining
  puts "channel fences: pass $pass adds [expr {[llength $joined] / 2}] logic cells"
}

# one fence per channel; the rows along its middle stay open for clock, repair and scan-enable buffers
foreach unit $units {
  lassign $unit name pattern boxes
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  dict for {inst owner} $unit_of {
    if {$owner eq $name} {
      $group addInst $inst
      incr members
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {$members == 0} {
    error "fence $name holds no cells"
  }
  puts [format "channel fences: %s holds %d cells, %.0f um2" $name $members $area]
}
