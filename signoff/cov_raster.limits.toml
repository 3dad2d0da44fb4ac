# Coverage rasterizer: the specification's limits for the block cov_raster.
# Clock and port names, modes and figures are those of the architecture plan.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the estimate of 31,000 cells after scan

[limits]
ir_drop_pct = 3.0                  # static drop on each supply rail

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# core clock, functional mode: 133 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

# scan clock, shift mode only: 25 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# west: edge stream from the binner, which abuts
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# east: coverage stream to the paint stage, across a channel
[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 25

# south: SRAM BIST access at the core clock, half the period each side
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.759]
output_ns = [0.0, 3.759]
driver = "sg13g2_buf_2"
load_ff = 10

# south: scan chains at the scan clock, 40% of its period each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# every other port in every mode: clock, reset, static test controls
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 10

# throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.95

[[goal]]
figure = "bench_resolve_cycles"
max = 256

[[goal]]
figure = "bench_close_latency_cycles"
max = 8

# outline fixed at the RTL freeze: die 2,012.16 x 1,266.30 um, about 1.6:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2548000
