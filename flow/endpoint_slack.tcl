# worst setup endpoints of one mode at one corner, from a routed database and its SPEF; with C_SCALE the SPEF is
# read with its capacitance scaled, as the sign-off reads its slow corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(SPEF_FILE)
if {[info exists ::env(C_SCALE)] && $::env(C_SCALE) != 1} {
  set spef [file rootname $::env(REPORT_FILE)].spef
  set in [open $::env(SPEF_FILE)]
  set out [open $spef w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::env(C_SCALE)}] $unit"
    }
    puts $out $line
  }
  close $in
  close $out
}
read_spef $spef

set report [open $::env(REPORT_FILE) w]
puts $report "setup worst [format %.3f [worst_slack -max]]"
foreach path [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $report "endpoint [format %.4f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}
close $report
