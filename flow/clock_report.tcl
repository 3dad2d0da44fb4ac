# clock arrival at the registers and at the macros' clock pins, one corner a session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# before the tree every sink hangs on the port net, and its wire alone sets the arrivals
set port_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$port_loads > 8} {
  error "clock report: clk drives $port_loads pins, so the layout has no clock tree yet"
}

proc spread {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq ""} {
      error "no $property at [get_full_name $pin]"
    }
    lappend values $value
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# the bist clock pins have no check in the functional mode, so macro pins go by name
set registers {}
set macros {}
foreach pin [get_pins -hierarchical *] {
  if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
    if {[regexp {^[AB]_(BIST_)?CLK$} [get_property [get_property $pin liberty_port] name]]} {
      lappend macros $pin
    }
  } elseif {[get_property $pin is_register_clock]} {
    lappend registers $pin
  }
}
if {[llength $macros] != 36 || [llength $registers] == 0} {
  error "clock report: [llength $macros] macro clock pins and [llength $registers] register clock pins"
}

set report [open $::env(REPORT_FILE) w]
puts $report "corner $::env(CORNER)"
puts $report [format "%-10s %-6s %6s %8s %8s %8s" group edge pins min mean max]
foreach {group pins} [list registers $registers macros $macros] {
  foreach {edge property} {early arrival_min_rise late arrival_max_rise} {
    lassign [spread $pins $property] count low mean high
    puts $report [format "%-10s %-6s %6d %8.3f %8.3f %8.3f" $group $edge $count $low $mean $high]
    set figure($group,$edge) $mean
  }
}
set lead [expr {$figure(registers,late) - $figure(macros,late)}]
puts $report [format "macros ahead of the registers (late means) %.3f ns, at least %.3f ns wanted" $lead $::env(MIN_LEAD)]
# an upper bound, where a stepping gives one, keeps setup into the macro pins
set max_lead ""
if {[info exists ::env(MAX_LEAD)]} {
  set max_lead $::env(MAX_LEAD)
}
if {$max_lead ne ""} {
  puts $report [format "at most %.3f ns wanted" $max_lead]
}
close $report
if {$lead < $::env(MIN_LEAD)} {
  puts "FAIL macro lead [format %.3f $lead] ns at the $::env(CORNER) corner, under $::env(MIN_LEAD) ns"
  exit 1
}
if {$max_lead ne "" && $lead > $max_lead} {
  puts "FAIL macro lead [format %.3f $lead] ns at the $::env(CORNER) corner, over $max_lead ns"
  exit 1
}
