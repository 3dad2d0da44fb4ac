foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set name [file tail $::env(NETLIST_FILE)]
set failures {}

# the timer reads supply pins as unknown ports, which is expected of the power netlist alone
sta::redirect_string_begin
set code [catch {
  read_verilog $::env(NETLIST_FILE)
  link_design $::env(DESIGN)
} message]
set log [sta::redirect_string_end]
if {$code} {
  lappend failures "not linked: $message"
}
set supply_pins {VDD VSS VDD! VDDARRAY! VSS!}
set supply_warnings 0
set other {}
foreach line [split $log "\n"] {
  if {![regexp {^(Warning|Error)} $line]} {
    continue
  }
  if {$::env(POWER_PINS) && [regexp {port (\S+) not found\.$} $line -> pin] && $pin in $supply_pins} {
    incr supply_warnings
  } else {
    lappend other $line
  }
}
foreach line [lrange $other 0 4] {
  lappend failures $line
}
if {[llength $other] > 5} {
  lappend failures "and [expr {[llength $other] - 5}] more warnings"
}

if {!$code} {
  set channel [open $::env(NETLIST_REPORT)]
  set expected [dict create {*}[read $channel]]
  close $channel
  set cells [llength [get_cells *]]
  if {$cells != [dict get $expected instances]} {
    lappend failures "$cells instances linked, the parser read [dict get $expected instances]"
  }
  if {$::env(POWER_PINS) && $supply_warnings < 2 * $cells} {
    lappend failures "$supply_warnings supply pins among $cells instances"
  }
}

foreach failure $failures {
  puts "FAIL timer $name: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS timer $name: $cells instances linked[expr {$::env(POWER_PINS) ? ", $supply_warnings supply pins set aside" : ""}]"
