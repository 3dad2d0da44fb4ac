# sram branch from the clock port, beside the register tree; the tree builder balances it on its own,
# which puts the macros about 0.8 ns ahead of the registers at the slow corner
set block [ord::get_db_block]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clk_root]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + 20 * $dbu}]
$root setPlacementStatus PLACED
[$root findITerm A] connect [$port getNet]
[$root findITerm X] connect [$block findNet sram_clk]
global_connect
clock_tree_synthesis -clk_nets sram_clk -sink_clustering_size 8

# port budgets follow the tree only once the constraints see it built, so they are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
