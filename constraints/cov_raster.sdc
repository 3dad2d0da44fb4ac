# mode: func, shift, or flow, which is func with the test controls left free so that layout repair also sees the shift paths
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "cov_raster.sdc: unknown mode '$mode'"
}

# clock
# CORE_PERIOD is set by each stepping's configuration: 7.518 ns for A0 and B0, 6.25 ns for C0
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 7.518
}
if {$mode eq "shift"} {
    set clock scan_clk
    set period 40.0
} else {
    set clock core_clk
    set period $core_period
}
create_clock -name $clock -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock]
}

# test controls
if {$mode eq "func"} {
    # scan_en and scan_mode are tied low in functional operation, which cuts the scan muxes, the clock gates' test enables and the reset bypass
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # shift holds scan_en and scan_mode high, so the chains, the open clock gates and the reset bypass are live
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
} else {
    # scan_mode is static, so the flow holds it low and keeps the reset bypass out of the repaired paths
    set_case_analysis 0 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {edge_*}]
set_load 0.025 [get_ports {cov_*}]
set_load 0.010 [get_ports {bist_*}]
set_load 0.010 [get_ports {scan_in* scan_out*}]
set_load 0.010 [get_ports {clk rst_n scan_en scan_mode}]

# the kit's Liberty allows a fanout of 8, so synthesis and repair buffer to it
set_max_fanout 8 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

if {$mode ne "shift"} {
    # west, edge stream from the binner
    set west_in [get_ports {edge_tvalid edge_tdata*}]
    set_input_delay {*}$outside -max 3.0 $west_in
    set_input_delay {*}$outside -min 0.0 $west_in
    set_output_delay {*}$outside -max 3.0 [get_ports edge_tready]
    set_output_delay {*}$outside -min 0.0 [get_ports edge_tready]

    # east, coverage stream to the paint stage
    set east_out [get_ports {cov_tvalid cov_tdata* cov_tlast cov_tuser}]
    set_input_delay {*}$outside -max 3.8 [get_ports cov_tready]
    set_input_delay {*}$outside -min 0.0 [get_ports cov_tready]
    set_output_delay {*}$outside -max 3.8 $east_out
    set_output_delay {*}$outside -min 0.0 $east_out

    # south, sram bist access, half the core period each side
    set bist_budget [expr {$core_period / 2.0}]
    set bist_in [get_ports {bist_en bist_sel* bist_port bist_addr* bist_wdata* bist_wen bist_ren}]
    set_input_delay {*}$outside -max $bist_budget $bist_in
    set_input_delay {*}$outside -min 0.0 $bist_in
    set_output_delay {*}$outside -max $bist_budget [get_ports bist_rdata*]
    set_output_delay {*}$outside -min 0.0 [get_ports bist_rdata*]
    if {$mode eq "flow"} {
        # south, test controls, timed in the flow alone so that repair builds the scan enable tree
        set_input_delay {*}$outside -max 3.0 [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

        # south, scan inputs, for hold repair of the first cell of each chain; their setup stays bounded below
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    }
} else {
    # south, scan chains
    set_input_delay {*}$outside -max 16.0 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}

# ports that a mode gives no budget
# The tester drives and strobes the functional ports only in func, and the scan ports only in shift. In the other mode such a port
# is bounded by one core period, as an asynchronous one would be, and has no hold check.
if {$mode eq "shift"} {
    set idle_in [get_ports {edge_tvalid edge_tdata* cov_tready bist_en bist_sel* bist_port bist_addr* bist_wdata* bist_wen bist_ren}]
    set idle_out [get_ports {edge_tready cov_tvalid cov_tdata* cov_tlast cov_tuser bist_rdata*}]
} else {
    set idle_in [get_ports scan_in*]
    set idle_out [get_ports scan_out*]
}
set_max_delay -ignore_clock_latency -from $idle_in $core_period
set_max_delay -ignore_clock_latency -to $idle_out $core_period

# reset
# rst_n is asynchronous. It reaches the registers through the reset synchronizer, which resolves its release, or in shift through the
# bypass, while the tester holds it high. Its wire is bounded to one core period, and hold and removal from it are not timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
