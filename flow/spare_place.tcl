source $::env(FLOORPLAN_DIR)/spares.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the database keeps bus brackets in names escaped
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# each group on its grid point, fixed for the placer; its tie cells are new
set members [dict create]
set ties {}
set missing {}
foreach cell $spare_cells {
  lassign $cell group name master x y orient
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL" && [string match sg13g2_tie* $master]} {
    set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
    lappend ties $group $inst
  } elseif {$inst eq "NULL"} {
    lappend missing $name
    continue
  } else {
    dict lappend members $group $inst
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
if {[llength $missing] > 0} {
  error "[llength $missing] spare cells of the floorplan are not in the design, such as [lindex $missing 0]"
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# synthesis ties the inputs of all groups to a few shared cells, which would wire the whole block
# together, so each group's inputs move to its own tie cells, eight loads to a cell
set fanout_limit 8
set group_ties [dict create]
set loads [dict create]
foreach {group tie} $ties {
  dict lappend group_ties $group $tie
  dict set loads $tie 0
}
set moved 0
dict for {group group_tie_list} $group_ties {
  foreach inst [dict get $members $group] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set kind ""
      foreach source [$net getITerms] {
        set master [[[$source getInst] getMaster] getName]
        if {[$source isOutputSignal] && [string match sg13g2_tie* $master]} {
          set kind $master
        }
      }
      if {$kind eq ""} {
        continue
      }
      set target ""
      foreach tie $group_tie_list {
        if {[[$tie getMaster] getName] eq $kind && [dict get $loads $tie] < $fanout_limit} {
          set target $tie
          break
        }
      }
      if {$target eq ""} {
        error "spare group $group needs more $kind cells than the floorplan keeps room for"
      }
      set output [output_term $target]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$target getName]_net"]
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect [$output getNet]
      $inst setDoNotTouch $held
      dict incr loads $target
      incr moved
    }
  }
}
foreach {group tie} $ties {
  if {[dict get $loads $tie] > 0} {
    $tie setDoNotTouch 1
  } else {
    odb::dbInst_destroy $tie
  }
}

# shared tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
puts "spares: [dict size $members] groups placed, $moved inputs moved to their own ties"
