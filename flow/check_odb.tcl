read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set channel [open $::env(NETLIST_REPORT)]
set expected [dict create {*}[read $channel]]
close $channel
foreach key {instances nets ports} {
  if {![dict exists $expected $key]} {
    error "check_odb: no $key in $::env(NETLIST_REPORT)"
  }
}

if {[$block getName] ne $::env(DESIGN)} {
  lappend failures "block [$block getName], not $::env(DESIGN)"
}

# cells, less those that the netlist leaves out
set cells 0
set physical 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
  if {[regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH)|ENDCAP|COVER|RING|PAD_SPACER)} [$master getType]]
      || [llength $signals] == 0} {
    incr physical
  } else {
    incr cells
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    incr unplaced
  }
}
if {$cells != [dict get $expected instances]} {
  lappend failures "$cells cells against [dict get $expected instances] in the netlist"
}
if {$unplaced > 0} {
  lappend failures "$unplaced cells not placed"
}

# signal nets and ports
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr nets
  }
}
if {$nets != [dict get $expected nets]} {
  lappend failures "$nets signal nets against [dict get $expected nets] in the netlist"
}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$ports != [dict get $expected ports]} {
  lappend failures "$ports signal ports against [dict get $expected ports] in the netlist"
}

# die against the floorplan
set floorplan [open $::env(FLOORPLAN_FILE)]
set settings [read $floorplan]
close $floorplan
if {![regexp -line {^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$} $settings -> x0 y0 x1 y1]} {
  error "check_odb: no DIE_AREA in $::env(FLOORPLAN_FILE)"
}
set die [$block getDieArea]
set planned [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
set actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$actual ne $planned} {
  lappend failures "die [lmap value $actual {expr {$value / double($dbu)}}] um, planned $x0 $y0 $x1 $y1 um"
}

foreach failure $failures {
  puts "FAIL odb: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "PASS odb: %d cells as in the netlist (and %d fill and antenna cells), %d nets, %d signal ports, die %.2f x %.2f um" \
  $cells $physical $nets $ports [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
  [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
