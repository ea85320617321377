// Partition boundary registers after chip reset, in four states

`timescale 1ns / 1ps

module ecd_chip_reset_tb;

  localparam realtime RESET_TIME = 320.0;
  localparam int CHECK_CYCLES = 400;

  // Two probes on each partition, one on the top and one on each SRAM at least
  localparam int LEAST_PROBES = 4 * 2 + 1 + 13;

  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n;
  wire         spi_miso;
  wire         out_clk;
  wire  [7:0]  out_data;

  // Clocks
  always #3.2 core_clk = ~core_clk;
  always #5.0 adc_clk = ~adc_clk;

  // Every port disabled and SPI deselected, so no partition clock runs after reset
  ecd_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .adc0_clk   (adc_clk),
    .adc0_data  (14'd0),
    .adc0_frame (1'b0),
    .adc1_clk   (adc_clk),
    .adc1_data  (14'd0),
    .adc1_frame (1'b0),
    .adc2_clk   (adc_clk),
    .adc2_data  (14'd0),
    .adc2_frame (1'b0),
    .adc3_clk   (adc_clk),
    .adc3_data  (14'd0),
    .adc3_frame (1'b0),
    .pwm_sync   (1'b0),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  initial begin
    // Reset from time zero for the minimum length
    rst_n = 1'b0;
    #(RESET_TIME);
    rst_n = 1'b1;
    $display("reset: released at %0t after %0.0f ns", $time, RESET_TIME);

    // Sample every probe once a core cycle
    $display("reset: %0d probes on partition boundary registers, SRAM controls and clock gates",
             ecd_xcheck_pkg::probes);
    ecd_xcheck_pkg::armed = 1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      ecd_xcheck_pkg::samples++;
      -> ecd_xcheck_pkg::sample;
      if (ecd_xcheck_pkg::samples % 100 == 0) begin
        $display("reset: %0d cycles, %0d unknown samples", ecd_xcheck_pkg::samples, ecd_xcheck_pkg::faults);
      end
    end
    #1;
    if (ecd_xcheck_pkg::probes < LEAST_PROBES) begin
      $display("FAIL: %0d probes placed, expected at least %0d", ecd_xcheck_pkg::probes, LEAST_PROBES);
      $error("probes missing");
    end else if (ecd_xcheck_pkg::faults == 0) begin
      $display("PASS: every partition boundary register and SRAM control known for %0d cycles after reset",
               CHECK_CYCLES);
    end else begin
      $display("FAIL: %0d unknown samples after reset, first in cycle %0d", ecd_xcheck_pkg::faults,
               ecd_xcheck_pkg::first_cycle);
      $error("unknown values after reset");
    end
    $finish;
  end

endmodule

// Partition input registers, which a stopped partition clock never loads after reset
bind ecd_part ecd_xcheck_probe #(
  .WIDTH (82),
  .NAME  ("part_id_r,smp_valid_r,smp_channel_r,smp_data_r,smp_gap_r,pwm_phase_r,ref_valid_r,ref_zero_r,ref_last_r,ref_late_r,cfg_valid_r,cfg_write_r,cfg_addr_r,cfg_wdata_r,bist_start_r")
) u_reset_inputs (
  .value ({part_id_r, smp_valid_r, smp_channel_r, smp_data_r, smp_gap_r, pwm_phase_r, ref_valid_r, ref_zero_r,
           ref_last_r, ref_late_r, cfg_valid_r, cfg_write_r, cfg_addr_r, cfg_wdata_r, bist_start_r})
);

// Partition output registers and the top's registers on the other side of the ports
bind ecd_part ecd_xcheck_probe #(
  .WIDTH (73),
  .NAME  ("res_valid,res_channel,res_data,res_good,period_valid,period_zero,period_last,period_late,cfg_ready,cfg_rdata,cfg_error,bist_done,bist_fail")
) u_reset_outputs (
  .value ({res_valid, res_channel, res_data, res_good, period_valid, period_zero, period_last, period_late,
           cfg_ready, cfg_rdata, cfg_error, bist_done, bist_fail})
);

bind ecd_core ecd_xcheck_probe #(
  .WIDTH (72),
  .NAME  ("boundary_period_*,ref_*,part_pwm_phase")
) u_reset_boundary (
  .value ({boundary_period_valid, boundary_period_zero, boundary_period_last, boundary_period_late, ref_valid,
           ref_zero, ref_last, ref_late, part_pwm_phase})
);
