include = "signoff/cov_raster.limits.toml"
name = "cov_raster-b0"
design = "eco/design_b0.json"
patience = 3

[files]
synth = "build/eco/synth/cov_raster.v"
def = "build/pnr/b0_final/cov_raster.def"
gds = "build/pnr/b0_final/cov_raster.gds"

[frozen]
start = "build/pnr/final/cov_raster.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "B0 is a metal-only change of A0's routed layout: spare cells are rewired on Metal1 to Metal5, and no cell is added or moved"

[[mode]]
name = "func"
sdc = ["constraints/cov_raster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cov_raster.sdc"]
vars = { MODE = "shift" }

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
registers = ["u_walker.*"]
reason = "synthesis restructures the walker's queue and row registers so that their next states match the RTL's only from reachable states; the equivalence run proves the placed and routed netlists equal to the RTL from reset"
