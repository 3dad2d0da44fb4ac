# Coverage rasterizer, stepping D0: the specification's limits for the 160 MHz speed grade at reduced power.
# D0 carries C0's function, period and port budgets in A0's outline and pins, and draws no more power at the
# workload than A0 does at 133 MHz.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the estimate of 31,000 cells after scan

[limits]
ir_drop_pct = 3.0                  # static drop on each supply rail

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# core clock, functional mode: 160 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

# scan clock, shift mode only: 25 MHz
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# west: edge stream from the binner, which abuts; its output timing is unchanged at 160 MHz
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

# east: coverage stream to the paint stage, across a channel whose delay is unchanged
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
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]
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

# throughput and latency in cycles, from the testbench's workload run, as for A0
[[goal]]
figure = "bench_updates_per_cycle"
min = 1.95

[[goal]]
figure = "bench_resolve_cycles"
max = 256

[[goal]]
figure = "bench_close_latency_cycles"
max = 8

# A0's die, 2,012.16 x 1,266.30 um, within half a database unit, so that the chip's floorplan takes D0 in A0's
# place; the pins themselves are compared with A0's layout by D0's configuration
[[goal]]
figure = "die_width_um"
min = 2012.155
max = 2012.165

[[goal]]
figure = "die_height_um"
min = 1266.295
max = 1266.305

# power at the testbench's workload, 160 MHz, typical corner: at most A0's 80.8 mW at 133 MHz, so that D0 fits
# the supply, IR-drop and current budgets that the chip gives the block
[[goal]]
figure = "power_mw"
max = 80.8
