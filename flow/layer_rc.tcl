# the platform's wire resistance and capacitance, then each corner's capacitance scaled as the sign-off's
# extraction reads it (slow 1.12, fast 0.88 of nominal), so that placement, tree and route repair see the slow
# corner's wires and not the nominal ones
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach {corner scale} $::env(CORNER_C_SCALE) {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set capacitance [lsearch -exact $arguments -capacitance]
    if {$capacitance < 0} {
      continue
    }
    lset arguments [expr {$capacitance + 1}] [expr {[lindex $arguments [expr {$capacitance + 1}]] * $scale}]
    $command {*}$arguments -corner $corner
  }
}
