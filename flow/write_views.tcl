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

switch $::env(VIEW) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_FILE)
  }

  constraints {
    # the port budgets follow the mean register clock arrival, so the tree and its wires must be in place
    # before the constraints are read, and every corner is loaded so that one reference register suits all
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $::env(OUT_FILE)
  }

  timing {
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)
    write_timing_model -library_name $::env(LIBRARY_NAME) $::env(OUT_FILE)
  }

  default {
    error "write_views: unknown view '$::env(VIEW)'"
  }
}
