# the flow's own repair after the tree is skipped, because port budgets follow the tree only once the SDC sees it built
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
