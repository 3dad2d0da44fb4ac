foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
set name [file tail $::env(SDC_FILE)]
set failures {}

# every object that the constraints name must exist in the netlist, which the reader reports as a warning
sta::redirect_string_begin
set code [catch {read_sdc $::env(SDC_FILE)} message]
set log [sta::redirect_string_end]
if {$code} {
  lappend failures "read_sdc stopped: $message"
}
set unmatched [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
foreach line [lrange $unmatched 0 4] {
  lappend failures $line
}
if {[llength $unmatched] > 5} {
  lappend failures "and [expr {[llength $unmatched] - 5}] more warnings"
}

# the mode's clock and its test controls; the core period is the stepping's, as its constraints take it
set core_period 7.518
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
switch $::env(MODE) {
  func  { set expected [list clock core_clk period $core_period case 0] }
  shift { set expected {clock scan_clk period 40 case 1} }
  default { error "check_sdc: unknown mode '$::env(MODE)'" }
}
set clocks [get_clocks -quiet *]
if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [dict get $expected clock]} {
  lappend failures "clocks [lmap clock $clocks {get_name $clock}], expected [dict get $expected clock] alone"
} elseif {abs([get_property [lindex $clocks 0] period] - [dict get $expected period]) > 0.0005} {
  lappend failures "period [get_property [lindex $clocks 0] period] ns, expected [dict get $expected period] ns"
}
foreach port {scan_en scan_mode} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne [dict get $expected case]} {
    lappend failures "$port held at '$value', expected [dict get $expected case] by case analysis"
  }
}

foreach failure $failures {
  puts "FAIL sdc $name: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS sdc $name: read against the netlist with no unmatched object, [dict get $expected clock] at\
  [dict get $expected period] ns, scan_en and scan_mode held at [dict get $expected case]"
