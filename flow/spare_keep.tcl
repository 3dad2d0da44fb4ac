source $::env(FLOORPLAN_DIR)/settings.tcl

# spare cells drive nothing, so they are held against dead-logic removal and sizing
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $spare_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "no spare cells match $spare_pattern"
}
puts "spare cells held: $kept"
