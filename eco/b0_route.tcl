# B0 metal change on A0's routed database: spare cell inputs leave their tie nets and join the nets that
# eco/b0_connections.txt names, and only the nets that gained or lost a pin are routed again

read_db $::env(ODB_IN)
set block [ord::get_db_block]

# names as the connection table writes them, without the escapes of the database
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  global instances
  if {![dict exists $instances $name]} {
    error "b0_route: no instance $name"
  }
  return [dict get $instances $name]
}

proc pin {name terminal} {
  set iterm [[instance $name] findITerm $terminal]
  if {$iterm eq "NULL"} {
    error "b0_route: $name has no pin $terminal"
  }
  return $iterm
}

set touched [dict create]
set changes 0
set table [open $::env(CONNECTIONS)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line load load_pin driver driver_pin net_name
  if {$driver_pin eq "D@"} {
    set net [[pin $driver D] getNet]
  } else {
    set net [[pin $driver $driver_pin] getNet]
  }
  if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne $net_name} {
    error "b0_route: $driver/$driver_pin is not on net $net_name"
  }
  set iterm [pin $load $load_pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "b0_route: $load/$load_pin is on no net"
  }

  # a spare input leaves a tie net, and the one gate of the old logic leaves its own net
  set old_name [$old getName]
  if {![string match *spare*tie* $old_name] && ![string match u_egress* $load] && $load_pin ne "D"} {
    error "b0_route: $load/$load_pin is on $old_name, not on a tie net"
  }
  dict set touched $old_name $old
  dict set touched [$net getName] $net

  # spare cells and saturation nets are held against the flow's repairs; the hold is lifted for the move alone
  set cell [$iterm getInst]
  set holds [list [$cell isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $cell setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $cell setDoNotTouch [lindex $holds 0]
  $old setDoNotTouch [lindex $holds 1]
  $net setDoNotTouch [lindex $holds 2]
  incr changes
}
close $table
puts "b0_route: $changes pins moved, [dict size $touched] nets to route again"

# the wires of every touched net are routed again from scratch
source $::env(FLOW_DIR)/route_layers.tcl
source $::env(FLOW_DIR)/fastroute.tcl
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/b0_congestion.rpt

set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/b0_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/b0_antenna.rpt

write_db $::env(ODB_OUT)
