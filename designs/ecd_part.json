{
  "top": "ecd_part",
  "files": [
    "rtl/common/ecd_pkg.sv",
    "rtl/common/ecd_bist_march.sv",
    "rtl/common/ecd_clock_gate.sv",
    "rtl/common/ecd_sram_256x32.sv",
    "rtl/common/ecd_sram_256x64.sv",
    "rtl/part/ecd_canceller.sv",
    "rtl/part/ecd_demodulator.sv",
    "rtl/part/ecd_linearizer.sv",
    "rtl/part/ecd_mult_split.sv",
    "rtl/part/ecd_part.sv",
    "rtl/part/ecd_part_bist.sv",
    "rtl/part/ecd_part_cfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecd_part_tb",
    "files": [
      "model/ecd_model_pkg.sv",
      "tb/part/ecd_model_selftest.sv",
      "tb/part/ecd_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_rate",
      "+test=workload",
      "+test=canceller",
      "+test=periods",
      "+test=state_writes",
      "+test=tables",
      "+test=resets",
      "+test=bist",
      "+test=gaps_lock",
      "+test=registers",
      "+test=linearizer",
      "+test=period_ref"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ecd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/ecd_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}