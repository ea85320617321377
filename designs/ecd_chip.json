{
  "top": "ecd_chip",
  "files": [
    "rtl/common/ecd_pkg.sv",
    "rtl/common/ecd_bist_march.sv",
    "rtl/common/ecd_clock_gate.sv",
    "rtl/common/ecd_clock_mux.sv",
    "rtl/common/ecd_reset_sync.sv",
    "rtl/common/ecd_scan_gate.sv",
    "rtl/common/ecd_sram_256x32.sv",
    "rtl/common/ecd_sram_256x64.sv",
    "rtl/common/ecd_sram_64x64.sv",
    "rtl/common/ecd_sync2.sv",
    "rtl/part/ecd_canceller.sv",
    "rtl/part/ecd_demodulator.sv",
    "rtl/part/ecd_linearizer.sv",
    "rtl/part/ecd_mult_split.sv",
    "rtl/part/ecd_part.sv",
    "rtl/part/ecd_part_bist.sv",
    "rtl/part/ecd_part_cfg.sv",
    "rtl/chip/ecd_adc_port.sv",
    "rtl/chip/ecd_async_fifo.sv",
    "rtl/chip/ecd_bist_control.sv",
    "rtl/chip/ecd_chip.sv",
    "rtl/chip/ecd_core.sv",
    "rtl/chip/ecd_framer.sv",
    "rtl/chip/ecd_period_relation.sv",
    "rtl/chip/ecd_pwm_phase.sv",
    "rtl/chip/ecd_spi_access.sv",
    "rtl/chip/ecd_spi_slave.sv",
    "rtl/chip/ecd_top_regs.sv",
    "rtl/chip/ecd_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "adc0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ecd_chip_tb",
    "files": [
      "model/ecd_model_pkg.sv",
      "tb/chip/ecd_chip_tb_pkg.sv",
      "tb/chip/ecd_adc_source.sv",
      "tb/chip/ecd_out_receiver.sv",
      "tb/chip/ecd_pwm_source.sv",
      "tb/chip/ecd_spi_master.sv",
      "tb/chip/ecd_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=spi",
      "+test=resets",
      "+test=sweep",
      "+test=bist",
      "+test=frame",
      "+test=pwm",
      "+test=weights",
      "+test=period",
      "+test=reference",
      "+test=planes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ecd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ecd_part",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/chip.mk",
    "sdc": [
      "sdc/ecd_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_axis_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}