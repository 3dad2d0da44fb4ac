{
  "top": "cov_raster",
  "files": [
    "build/d0/src/rtl/cov_reset_sync.sv",
    "build/d0/src/rtl/cov_clock_gate.sv",
    "build/d0/src/rtl/cov_spare_group.sv",
    "build/d0/src/rtl/cov_sram_counter.sv",
    "build/d0/src/rtl/cov_sram_mask.sv",
    "build/d0/src/rtl/cov_ingress.sv",
    "build/d0/src/rtl/cov_walker.sv",
    "build/d0/src/rtl/cov_left_cover.sv",
    "build/d0/src/rtl/cov_rmw.sv",
    "build/d0/src/rtl/cov_lane.sv",
    "build/d0/src/rtl/cov_resolve.sv",
    "build/d0/src/rtl/cov_sequencer.sv",
    "build/d0/src/rtl/cov_egress.sv",
    "build/d0/src/rtl/cov_bist.sv",
    "build/d0/src/rtl/cov_raster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cov_raster_tb",
    "files": [
      "build/d0/src/tb/cov_raster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=fill_rules",
      "+test=left_cover",
      "+test=saturation",
      "+test=hazard",
      "+test=backpressure +seed=3",
      "+test=status_order",
      "+test=mask_writes",
      "+test=overflow",
      "+test=reset",
      "+test=bist",
      "+test=review"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cov_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cov_raster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Design of 2D Vector Graphics Rasterizer with a Modified Scan-line Edge flag Algorithms for Mobile Device",
      "Design of Open Vector Graphics Accelerator for Mobile Vector Graphics"
    ]
  }
}
