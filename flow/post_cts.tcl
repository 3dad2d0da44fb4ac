# sram branch: exactly three buffers from the clock port to every macro clock pin, against seven to nine
# in the register tree, so that the macros lead the registers by the depth difference and not by what
# the tree builder happens to balance
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port [$block findBTerm clk]
set port_box [$port getBBox]

proc sram_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# pins by channel (the two counter macros across it) and the mask macros
set groups [dict create]
foreach iterm [[$block findNet sram_clk] getITerms] {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[regexp {g_buffer\[(\d)\]\.g_half\[(\d)\]} $name -> buffer half]} {
    dict lappend groups b${buffer}_h${half} $iterm
  } else {
    dict lappend groups mask $iterm
  }
}
if {[lsort [dict keys $groups]] ne {b0_h0 b0_h1 b1_h0 b1_h1 mask}} {
  error "sram branch: pin groups [dict keys $groups]"
}

# leaves at the centre of their pins, each on a net of its own
set leaves [dict create]
foreach key [dict keys $groups] {
  set points {}
  set net [odb::dbNet_create $block sram_clk_$key]
  foreach iterm [dict get $groups $key] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    $iterm disconnect
    $iterm connect $net
  }
  dict set leaves $key [centre $points]
}

# trunks between the leaves of each macro row, and one in the middle gap for the mask macros; the root
# drives all three
set root_x [expr {[$port_box xMin] / double($dbu)}]
set root_y [expr {[$port_box yMax] / double($dbu) + 20}]
set north [centre [list [dict get $leaves b0_h0] [dict get $leaves b0_h1]]]
set south [centre [list [dict get $leaves b1_h0] [dict get $leaves b1_h1]]]
set mask_trunk [list [lindex $south 0] [expr {($root_y + [lindex [dict get $leaves mask] 1]) / 2}]]

set north_net [odb::dbNet_create $block sram_clk_north]
set south_net [odb::dbNet_create $block sram_clk_south]
set mask_net [odb::dbNet_create $block sram_clk_mask_trunk]
# SRAM_BRANCH_DELAY buffers ahead of the root, for a register tree that arrives later than the three-buffer
# branch allows for, such as one with clock gates in its branches
set root_input [$port getNet]
if {[info exists ::env(SRAM_BRANCH_DELAY)]} {
  for {set index 0} {$index < $::env(SRAM_BRANCH_DELAY)} {incr index} {
    set net [odb::dbNet_create $block sram_clk_delay_$index]
    sram_buffer sram_clk_delay_buf_$index sg13g2_buf_8 $root_x [expr {$root_y + 10 * ($index + 1)}] $root_input $net
    set root_input $net
  }
}
sram_buffer sram_clk_root sg13g2_buf_16 $root_x $root_y $root_input [$block findNet sram_clk]
sram_buffer sram_clk_north_buf sg13g2_buf_16 {*}$north [$block findNet sram_clk] $north_net
sram_buffer sram_clk_south_buf sg13g2_buf_16 {*}$south [$block findNet sram_clk] $south_net
sram_buffer sram_clk_mask_trunk_buf sg13g2_buf_8 {*}$mask_trunk [$block findNet sram_clk] $mask_net
foreach {key driver} [list b0_h0 $north_net b0_h1 $north_net b1_h0 $south_net b1_h1 $south_net mask $mask_net] {
  sram_buffer sram_clk_leaf_$key sg13g2_buf_8 {*}[dict get $leaves $key] $driver [$block findNet sram_clk_$key]
}
foreach net [$block getNets] {
  if {[string match sram_clk* [$net getName]]} {
    $net setSigType CLOCK
  }
}
global_connect

# port budgets follow the tree only once the constraints see it built, so they are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
