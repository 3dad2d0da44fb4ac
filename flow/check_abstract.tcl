read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "check_abstract: no macro $::env(DESIGN) in $::env(LEF_FILE)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

# size against the planned die
set floorplan [open $::env(FLOORPLAN_DIR)/floorplan.mk]
set settings [read $floorplan]
close $floorplan
if {![regexp -line {^export DIE_AREA = (\S+) (\S+) (\S+) (\S+)$} $settings -> x0 y0 x1 y1]} {
  error "check_abstract: no DIE_AREA in $::env(FLOORPLAN_DIR)/floorplan.mk"
}
set die_width [expr {round(($x1 - $x0) * $dbu)}]
set die_height [expr {round(($y1 - $y0) * $dbu)}]
if {$width != $die_width || $height != $die_height} {
  lappend failures "size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, die [expr {$die_width / double($dbu)}] x [expr {$die_height / double($dbu)}] um"
}

# planned pin edges and spans, as the floorplan gave them to the pin placer, which puts
# pins on Metal3 across vertical edges and on Metal2 across horizontal ones
set edge_layer {left Metal3 right Metal3 bottom Metal2 top Metal2}
set planned {}
set channel [open $::env(FLOORPLAN_DIR)/pins.tcl]
foreach line [split [read $channel] "\n"] {
  # a pin placed where an earlier stepping has it: its span is its centre, on the edge that it touches
  if {[lindex $line 0] eq "place_pin"} {
    set options [lrange $line 1 end]
    lassign [dict get $options -location] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {$x < $dbu} {
      set edge left
      set along $y
    } elseif {$x > $die_width - $dbu} {
      set edge right
      set along $y
    } elseif {$y < $dbu} {
      set edge bottom
      set along $x
    } elseif {$y > $die_height - $dbu} {
      set edge top
      set along $x
    } else {
      error "check_abstract: pin [dict get $options -pin_name] placed off every edge in pins.tcl"
    }
    dict set planned [lindex [dict get $options -pin_name] 0] [list $edge $along $along]
    continue
  }
  if {[lindex $line 0] ne "set_io_pin_constraint"} {
    continue
  }
  set options [lrange $line 1 end]
  if {![regexp {^(left|right|bottom|top):([\d.]+)-([\d.]+)$} [dict get $options -region] -> edge low high]} {
    error "check_abstract: unreadable region in pins.tcl: [dict get $options -region]"
  }
  foreach name [dict get $options -pin_names] {
    dict set planned [lindex $name 0] [list $edge [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
  }
}
if {[dict size $planned] == 0} {
  error "check_abstract: no pin constraints in $::env(FLOORPLAN_DIR)/pins.tcl"
}

set signal_pins 0
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] == 0} {
    lappend failures "pin $name has no shape"
    continue
  }

  # supply pins
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $shapes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend failures "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set supply_shapes $name [llength $shapes]
    continue
  }

  # signal pins
  incr signal_pins
  if {![dict exists $planned $name]} {
    lappend failures "pin $name is not in the pin plan"
    continue
  }
  lassign [dict get $planned $name] edge low high
  set layer [dict get $edge_layer $edge]
  foreach box $shapes {
    set shape_layer [[$box getTechLayer] getName]
    switch $edge {
      left   { set on_edge [expr {[$box xMin] == 0}]; set along [list [$box yMin] [$box yMax]] }
      right  { set on_edge [expr {[$box xMax] == $width}]; set along [list [$box yMin] [$box yMax]] }
      bottom { set on_edge [expr {[$box yMin] == 0}]; set along [list [$box xMin] [$box xMax]] }
      top    { set on_edge [expr {[$box yMax] == $height}]; set along [list [$box xMin] [$box xMax]] }
    }
    if {$shape_layer ne $layer} {
      lappend failures "pin $name on $shape_layer, planned on $layer"
    }
    if {!$on_edge} {
      lappend failures "pin $name off the $edge edge"
    }
    # the pin placer keeps pin centres inside the span, so a shape may reach a half width beyond it
    set centre [expr {([lindex $along 0] + [lindex $along 1]) / 2.0}]
    if {$centre < $low || $centre > $high} {
      lappend failures "pin $name outside its span on the $edge edge"
    }
  }
}
foreach name [dict keys $planned] {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend failures "planned pin $name is missing"
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_shapes $name]} {
    lappend failures "no supply pin $name"
  }
}

# obstructions on every layer of the block, none on TopMetal2
set closed {}
foreach box [$master getObstructions] {
  dict incr closed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $closed $layer]} {
    lappend failures "no obstruction on $layer"
  }
}
if {[dict exists $closed TopMetal2]} {
  lappend failures "obstruction on TopMetal2"
}

foreach failure $failures {
  puts "FAIL abstract: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts [format "PASS abstract: %.2f x %.2f um, %d signal pins on their planned edges and layers, supply pins %s on TopMetal1, obstructions on %s" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $signal_pins \
  [join [lmap {name count} $supply_shapes {string cat "$name ($count shapes)"}] " and "] [join [dict keys $closed] ", "]]
