{
  "top": "thornback_dpd",
  "files": [
    "rtl/dpd_config_pkg.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/tap_delay_line.sv",
    "rtl/basis_generator.sv",
    "rtl/coefficient_store.sv",
    "rtl/tap_multiplier.sv",
    "rtl/tap_accumulator.sv",
    "rtl/dpd_band.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/magnitude_estimator.sv",
    "rtl/region_quantizer.sv",
    "rtl/coefficient_loader.sv",
    "rtl/register_port.sv",
    "rtl/thornback_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thornback_dpd_tb",
    "files": [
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
      "+test=scan_mode",
      "+test=offset_gaps",
      "+test=disarm_race",
      "+test=absent_index"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "dpd_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/thornback_dpd/setup.tcl",
    "sdc": [
      "constraints/thornback_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SCALE-X: A Systematic Complexity-Aware Low-Precision Approach for Digital Predistortion"
    ]
  }
}
