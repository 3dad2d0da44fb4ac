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

# the saturation nets drive nothing until the metal change that adds the status flag, so their drivers
# are held too, and the nets keep their names
set saturation 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match *sat_hit* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr saturation
    }
  }
  $net setDoNotTouch 1
}
if {$saturation != 64} {
  error "expected 64 saturation nets with a driver, found $saturation"
}
puts "saturation net drivers held: $saturation"
