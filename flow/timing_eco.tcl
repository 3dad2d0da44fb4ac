# Setup and hold on the extracted wires of the routed layout. Repair before routing sees estimated wires, and
# where the router detours round a crowded channel mouth a path ends a little short. The repair runs on the
# extracted parasitics, then every net that it touched, or whose cells it resized or legalization moved, loses
# its wires and is routed again. The sign-off times the slow corner with the extraction rules' capacitance 12%
# above nominal. Where CORNER_C_SCALE is set, each corner reads the extraction scaled so, and the setup margin
# (TIMING_ECO_SETUP_MARGIN) covers only the rest; otherwise the nominal extraction stands for every corner, which
# on a slow edge through a long wire costs up to 0.3 ns more than it shows, so the margin is 0.4 ns.
set setup_margin 0.4
if {[info exists ::env(TIMING_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(TIMING_ECO_SETUP_MARGIN)
}
set hold_margin 0.05

proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  if {![info exists ::env(CORNER_C_SCALE)]} {
    return
  }
  set nominal $::env(RESULTS_DIR)/timing_eco_nominal.spef
  write_spef $nominal
  foreach {corner scale} $::env(CORNER_C_SCALE) {
    set scaled $::env(RESULTS_DIR)/timing_eco_$corner.spef
    set in [open $nominal]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
  }
}

set block [ord::get_db_block]

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extract_for_timing
puts "timing_eco: before, setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
set nets_before [net_state $block]
set cells_before [cell_state $block]

global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# nets whose pins, cells or cell places changed
set touched [dict create]
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name cell} [cell_state $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "timing_eco: [dict size $touched] nets routed again"

global_route -end_incremental
global all_args
detailed_route {*}$all_args

extract_for_timing
puts "timing_eco: after, setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]"
