# with several corners loaded every timing view takes the slow corner's clock-to-output
if {$::env(VIEW) eq "timing" && [llength $::env(CORNERS)] != 1} {
  error "write_views: a timing view needs exactly one corner, not '$::env(CORNERS)'"
}

if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(ODB_FILE)

# each corner takes its own extraction
proc read_corner_parasitics {} {
  foreach corner $::env(CORNERS) {
    set spef $::env([string toupper $corner]_SPEF)
    if {[llength $::env(CORNERS)] == 1} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
  }

  netlist {
    # the same cells as the flow's final netlist, which leaves out fill, antenna and other physical-only masters
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
        if {[regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP|FEEDTHROUGH)|ENDCAP|COVER|RING|PAD_SPACER)} [$master getType]]
            || [llength $signals] == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT_FILE)
  }

  constraints {
    # the port budgets follow the mean register clock arrival, so the tree and its wires must be in place
    # before the constraints are read, and every corner is loaded so that one reference register suits all
    read_corner_parasitics
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $::env(OUT_FILE)
  }

  timing {
    read_sdc $::env(SDC_FILE)
    read_corner_parasitics
    write_timing_model -library_name $::env(LIBRARY_NAME) $::env(OUT_FILE)
  }

  default {
    error "write_views: unknown view '$::env(VIEW)'"
  }
}
