rtl/cov_reset_sync.sv
rtl/cov_clock_gate.sv
rtl/cov_spare_group.sv
rtl/cov_sram_counter.sv
rtl/cov_sram_mask.sv
rtl/cov_ingress.sv
rtl/cov_walker.sv
rtl/cov_left_cover.sv
rtl/cov_rmw.sv
rtl/cov_lane.sv
rtl/cov_resolve.sv
rtl/cov_sequencer.sv
rtl/cov_egress.sv
rtl/cov_bist.sv
rtl/cov_raster.sv
