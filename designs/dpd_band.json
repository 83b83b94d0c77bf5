{
  "top": "dpd_band",
  "files": [
    "rtl/dpd_config_pkg.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/tap_delay_line.sv",
    "rtl/basis_generator.sv",
    "rtl/coefficient_store.sv",
    "rtl/tap_multiplier.sv",
    "rtl/tap_accumulator.sv",
    "rtl/dpd_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "thornback_dpd_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/magnitude_estimator.sv",
      "rtl/region_quantizer.sv",
      "rtl/coefficient_loader.sv",
      "rtl/register_port.sv",
      "rtl/thornback_dpd.sv",
      "model/dpd_model_pkg.sv",
      "tb/thornback_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loading",
      "+test=swap",
      "+test=startup",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=armed_write",
      "+test=saturation",
      "+test=scan_mode"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_chain0_band0"
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dpd_band/setup.tcl",
    "sdc": [
      "constraints/dpd_band_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCALE-X: A Systematic Complexity-Aware Low-Precision Approach for Digital Predistortion"
    ]
  }
}
