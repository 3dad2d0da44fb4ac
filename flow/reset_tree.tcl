# The synchronized reset reaches every flip-flop. Repair strings its distribution into a chain of buffers
# that moves from layout to layout, and at 6.25 ns its shift-mode recovery went from -0.33 to +0.31 ns
# between layouts of one netlist. The net is therefore built here, after detailed placement, as a tree
# from the reset bypass mux with at most eight pins a buffer, clustered by place, and kept from repair.
set fanout 8
set leaf_master sg13g2_buf_4
set trunk_master sg13g2_buf_8

set block [ord::get_db_block]
set bypass [$block findInst u_reset_sync.u_bypass]
if {$bypass eq "NULL"} {
  error "reset tree: no instance u_reset_sync.u_bypass"
}
set root [[$bypass findITerm X] getNet]

# every load behind the buffers that synthesis and repair put on the net
set buffers {}
set sinks {}
set frontier [list $root]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lappend buffers $inst
      lappend frontier [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] < 1000} {
  error "reset tree: only [llength $sinks] loads found behind [$root getName]"
}

foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# halves along the longer side until a group holds at most the fanout
proc clusters {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [clusters [lrange $sorted $half end] $fanout]]
}

# items are {x y pin}; each level puts a buffer at the centre of each cluster
set items [lmap iterm $sinks {concat [pin_place $iterm] [list $iterm]}]
set level 0
set added 0
set tree {}
while {[llength $items] > $fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
  set next {}
  set index 0
  foreach group [clusters $items $fanout] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]] / [llength $group])}]
    set name "reset_tree_${level}_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree $inst $net
    lappend next [list $x $y [$inst findITerm A]]
    incr index
    incr added
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 2] connect $root
}
foreach {inst net} $tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
$root setDoNotTouch 1
global_connect
detailed_placement
puts "reset tree: [llength $sinks] loads of [$root getName], [llength $buffers] buffers removed, $added added in $level levels"
