lassign $argv top out sdc rows
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count 4

# libraries, slow corner first for its units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# scan flops are swapped in after the floorplan, so synthesis maps to their plain twins
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use -quiet {sg13g2_IOPad*}

# registers pair by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# an empty TILE_ROWS keeps the RTL's default
if {$rows ne ""} {
    read_rtl -top $top -parameter TILE_ROWS=$rows {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# kit cells of the RTL (spares, clock gates, reserved status gate) and the nets that the saturation flag will tap
# an inferred register has no cell yet, and its name ends in a tag such as $_DFF_P_
set kept_cells {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$*} [get_name $cell]] && [string match sg13g2_* [get_property $cell ref_name]]} {
        lappend kept_cells $cell
    }
}
set_dont_touch $kept_cells
set kept_nets [get_nets -hierarchical *sat_hit*]
if {[llength $kept_nets] != 64} {
    error "expected one sat_hit net for each of the 64 counters, found [llength $kept_nets]"
}
set_dont_touch $kept_nets

synthesize -stages $out/stages
write_netlist $out/$top.v

# reports
report_results > $out/$top.results.rpt
report_cell_usage > $out/$top.cells.rpt
report_design_area >> $out/$top.cells.rpt
report_checks -path_count 20 -digits 3 > $out/$top.timing.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt

set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 area 0.0 macro_area 0.0]
set flop_kinds {}
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_*df* $kind]} {
        if {[string match sg13g2_sdf* $kind] && ![string match *u_spare* [get_name $cell]]} {
            error "scan flop [get_full_name $cell] in the netlist"
        }
        dict incr counts flops
        dict incr flop_kinds $kind
    } elseif {[string match sg13g2_*gcp* $kind]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_tie* $kind]} {
        dict incr counts ties
    }
}
set report [open $out/$top.counts.rpt w]
dict for {name value} $counts {
    puts $report [format "%-22s %s" $name $value]
}
set without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]
puts $report [format "%-22s %s" cells_without_buffers $without_buffers]
puts $report [format "%-22s %.1f" cell_area [expr {[dict get $counts area] - [dict get $counts macro_area]}]]
puts $report [format "%-22s %s" logic_cells [expr {$without_buffers - [dict get $counts ties]}]]
dict for {kind value} $flop_kinds {
    puts $report [format "%-22s %s" $kind $value]
}
puts $report [format "%-22s %s" kept_cells [llength $kept_cells]]
puts $report [format "%-22s %s" kept_nets [llength $kept_nets]]
close $report
