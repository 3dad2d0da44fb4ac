read_liberty $::env(LIB_FILE)
set design $::env(DESIGN)
set cells [get_lib_cells */$design]
if {[llength $cells] != 1} {
  error "check_views: [llength $cells] cells named $design in $::env(LIB_FILE)"
}
set cell [lindex $cells 0]
set failures {}

# arcs of each port, by role
set arcs {}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  foreach port [list [$arc_set from] [$arc_set to]] {
    if {$port ne "NULL" && $port ne ""} {
      dict incr arcs [$port name]
    }
  }
  if {[$arc_set to] ne "NULL" && [$arc_set to] ne ""} {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
}

set ports {}
set groups {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set group {}
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend group [$members next]
    }
    $members finish
  } else {
    lappend group $port
  }
  lappend ports {*}$group
  lappend groups [$port name] $group
}
$iterator finish

foreach port $ports {
  if {![dict exists $arcs [$port name]]} {
    dict set arcs [$port name] 0
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report "view [file tail $::env(LIB_FILE)]"
set timed 0
foreach port $ports {
  set name [$port name]
  set direction [get_property $port direction]
  set count [dict get $arcs $name]
  set port_roles [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
  puts $report "port $name $direction $count"
  if {$count > 0} {
    incr timed
  }

  # every port with a functional budget must be timed against the clock
  if {![regexp {^(edge|cov|bist)_} $name]} {
    continue
  }
  if {$direction eq "input" && ("setup" ni $port_roles || "hold" ni $port_roles)} {
    lappend failures "$name has no setup and hold arcs"
  }
  if {$direction eq "output" && "Reg Clk to Q" ni $port_roles} {
    lappend failures "$name has no clock-to-output arc"
  }
}

# clock-to-output of a registered east output, with the east load
set wrapper [file rootname $::env(REPORT_FILE)]_top.v
set channel [open $wrapper w]
puts $channel "module handoff_top (input clk, output cov_tvalid);"
puts $channel "  $design u_block (.clk(clk), .cov_tvalid(cov_tvalid));"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_top
set_load 0.025 [get_ports cov_tvalid]
set delays {}
foreach edge [get_timing_edges -from u_block/clk -to u_block/cov_tvalid] {
  foreach arc [$edge timing_arcs] {
    lappend delays {*}[$edge arc_delay_strings $arc 0 4]
  }
}
if {[llength $delays] == 0} {
  error "check_views: no arc from clk to cov_tvalid"
}
set clock_to_output [tcl::mathfunc::max {*}$delays]
puts $report "clock_to_output cov_tvalid $clock_to_output"
close $report

# arcs a port, a bus on one line
puts "arcs in [file tail $::env(LIB_FILE)]"
foreach {name group} $groups {
  set counts [lsort -unique [lmap port $group {dict get $arcs [$port name]}]]
  set label $name
  if {[llength $group] > 1} {
    regexp {\[(\d+)\]$} [[lindex $group 0] name] -> first
    regexp {\[(\d+)\]$} [[lindex $group end] name] -> last
    set label "$name\[$first:$last\]"
  }
  puts [format "  %-18s %-7s %s" $label [get_property [lindex $group 0] direction] [join $counts ", "]]
}

# the same arcs as the slow view, and a faster clock-to-output
if {[info exists ::env(REFERENCE_REPORT)]} {
  set channel [open $::env(REFERENCE_REPORT)]
  set reference [read $channel]
  close $channel
  set channel [open $::env(REPORT_FILE)]
  set own [read $channel]
  close $channel
  set reference_ports [lsearch -all -inline [split $reference "\n"] "port *"]
  set own_ports [lsearch -all -inline [split $own "\n"] "port *"]
  if {$reference_ports ne $own_ports} {
    lappend failures "ports or arc counts differ from [file tail $::env(REFERENCE_REPORT)]"
  }
  if {![regexp -line {^clock_to_output cov_tvalid (\S+)$} $reference -> reference_delay]} {
    error "check_views: no clock-to-output in $::env(REFERENCE_REPORT)"
  }
  if {$clock_to_output >= $reference_delay} {
    lappend failures "clock-to-output of cov_tvalid $clock_to_output ns, not below the reference's $reference_delay ns"
  }
}

foreach failure $failures {
  puts "FAIL view [file tail $::env(LIB_FILE)]: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS view [file tail $::env(LIB_FILE)]: $timed of [llength $ports] ports with arcs, cov_tvalid clock-to-output $clock_to_output ns"
