include = "signoff/cov_raster_d0.limits.toml"
design = "d0/design.json"
patience = 3

[vars]
layout = "build/d0/pnr/final"

[files]
synth = "build/d0/synth/cov_raster.v"
def = "$layout/cov_raster.def"
gds = "$layout/cov_raster.gds"

[frozen]
start = "build/pnr/final/cov_raster.def"
keep = ["pins", "pin_order", "outline"]
reason = "D0 is a drop-in for A0: its die, core and pins (names, shapes, layers, edges and order) are those of A0's final layout, so that the chip's floorplan takes D0 in A0's place"

# D0 carries C0's counter step and walker, which the locked bench leaves partly unexercised: C0's extra bench
# runs on D0 too
[[extra_bench]]
top = "c0_bypass_tb"
files = ["tests/c0_bypass_tb.sv"]
plusargs = ["+seed=1", "+gaps +seed=2", "+gaps +seed=3", "+gaps +seed=7"]

[[mode]]
name = "func"
sdc = ["constraints/cov_raster.sdc"]
vars = { MODE = "func", CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/cov_raster.sdc"]
vars = { MODE = "shift", CORE_PERIOD = "6.25" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_q", "u_reset_sync.second_q"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer; the shift mode bypasses it with scan_mode"

[[retimed]]
registers = ["u_walker.q_flag"]
reason = "q_flag is a one-bit unpacked array of the edge queue. Synthesis names each flop after its entry, but the sign-off reads the array as one vector with entry 0 in its top bit, so q_flag[0] is entry 0 in the netlist and entry 7 in the RTL. Synthesis kept its 8 flops under their names and polarity and merged, inverted or removed none of them. The equivalence run, which does not pair registers by name, proves the netlists equal to the RTL"
