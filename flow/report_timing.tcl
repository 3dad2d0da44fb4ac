foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT_FILE) w]
puts $report "clocks propagated: [llength [get_clocks -filter is_propagated]] of [llength [all_clocks]]"
puts $report "setup worst [format %.3f [worst_slack -max]] total [format %.3f [total_negative_slack -max]]"
puts $report "hold worst [format %.3f [worst_slack -min]] total [format %.3f [total_negative_slack -min]]"

# worst endpoints, with where their ends lie
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set ends {}
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {[string first / $name] < 0} {
      set term [$block findBTerm $name]
      set box [$term getBBox]
    } elseif {$inst ne "NULL"} {
      set box [$inst getBBox]
    } else {
      error "no placed object for $name"
    }
    lappend ends $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  puts $report "path [format %.3f [get_property $path slack]] $ends"
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORT_FILE)
