# Macro input slew after detailed routing. Repair before routing sees estimated wires only, and a hold
# buffer of drive 1 whose wire the router lengthened reached 0.89 ns at a counter macro's data pin, against
# the macro's limit of 0.595 ns. Each macro input over 0.50 ns on the extracted wires gets a driver of
# drive 4, and its nets are routed again. Sign-off's extraction, with coupling, reads about 8% higher.
# A driver without a stronger twin, such as a nand2 of drive 2, gets a buffer beside the macro pins instead.
set macro_slew_ns 0.50
set stronger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set resized {}
set buffered {}
set inserted {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= $macro_slew_ns} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![dict exists $stronger $master]} {
    puts [format "route_eco: %s %.3f ns from %s (%s), now buffered" [get_full_name $pin] $slew \
      [get_full_name $driver] $master]
    dict lappend buffered [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {[lsearch $resized $inst] < 0} {
    puts [format "route_eco: %s %.3f ns from %s (%s), now %s" [get_full_name $pin] $slew [get_full_name $driver] \
      $master [dict get $stronger $master]]
    lappend resized $inst
  }
}

if {[llength $resized] > 0 || [dict size $buffered] > 0} {
  global_route -start_incremental

  # one buffer per net, at the middle of its slow macro pins
  set microns [$block getDbUnitsPerMicron]
  dict for {name pins} $buffered {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$block findITerm $pin] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($microns) / [llength $pins]}]
      set y [expr {$y + $pin_y / double($microns) / [llength $pins]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name route_eco_buffer -net_name route_eco_net
    foreach iterm [[[$block findITerm [lindex $pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend inserted [$iterm getInst]
      }
    }
  }

  # only the resized and inserted cells may move while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch $resized $inst] < 0 && [lsearch $inserted $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $resized {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach inst [concat $resized $inserted] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  global all_args
  detailed_route {*}$all_args
}
puts "route_eco: [llength $resized] drivers of macro inputs resized, [llength $inserted] buffers inserted"
