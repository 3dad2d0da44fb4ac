# before placement the cells' rails are not judged
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
foreach net {VDD VSS} {
  if {$unplaced > 0} {
    check_power_grid -net $net -floorplanning
  } else {
    check_power_grid -net $net
  }
}
