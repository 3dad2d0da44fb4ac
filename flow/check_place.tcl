# placed layout against the rules that must hold before routing starts
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

set failures {}

# constraints: every object an SDC command names must exist
set ::env(MODE) $::env(CHECK_MODE)
tee -variable sdc_text [list read_sdc $::env(SDC_FILE)]
puts $sdc_text
set unmatched [regexp -all -line {^\[?(Warning|WARNING|Error|ERROR).*} $sdc_text]
if {$unmatched > 0} {
  lappend failures "constraints: $unmatched warnings while reading the SDC"
}

# endpoints without a check in this mode; scan data pins are timed only in shift and functional pins only in func,
# so the caller fails on an endpoint that neither mode times
tee -variable unconstrained_text {check_setup -verbose -unconstrained_endpoints}
set channel [open $::env(UNCONSTRAINED_FILE) w]
foreach line [split $unconstrained_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    puts $channel $pin
  }
}
close $channel
if {$::env(CHECK_MODE) ne "func"} {
  puts "PASS $::env(CHECK_MODE) endpoints listed"
  exit 0
}

# macros: placed, fixed, inside the core and apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName]: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName]: outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName]: orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName]: overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "macros: [llength $macros] found, 10 expected"
}

# standard cells legal
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# supplies: every power and ground pin on its net, and each net in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "supplies: $floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supplies: $net $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS placed layout: constraints, endpoints, macros, placement and supplies"
