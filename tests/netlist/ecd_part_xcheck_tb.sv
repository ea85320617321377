// Partition reset check in four states

`timescale 1ns / 1ps

module ecd_part_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        period_valid;
  logic        period_zero;
  logic        period_last;
  logic        period_late;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        res_valid;
  logic [2:0]  res_channel;
  logic [23:0] res_data;
  logic        res_good;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [1:0]  scan_out;

  always #3.2 core_clk = ~core_clk;

  ecd_part dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .part_id     (2'd0),
    .smp_valid   (1'b0),
    .smp_channel (3'd0),
    .smp_data    (14'd0),
    .smp_gap     (1'b0),
    .pwm_phase   (10'd0),
    .period_valid (period_valid),
    .period_zero (period_zero),
    .period_last (period_last),
    .period_late (period_late),
    .ref_valid   (1'b0),
    .ref_zero    (1'b0),
    .ref_last    (1'b0),
    .ref_late    (1'b0),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ready   (cfg_ready),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error),
    .res_valid   (res_valid),
    .res_channel (res_channel),
    .res_data    (res_data),
    .res_good    (res_good),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // Probe every output
  ecd_xcheck_probe #(.WIDTH(1), .NAME("period_valid")) u_period_valid (.value(period_valid));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("period_zero")) u_period_zero (.value(period_zero));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("period_last")) u_period_last (.value(period_last));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("period_late")) u_period_late (.value(period_late));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("cfg_ready")) u_cfg_ready (.value(cfg_ready));
  ecd_xcheck_probe #(.WIDTH(32), .NAME("cfg_rdata")) u_cfg_rdata (.value(cfg_rdata));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("cfg_error")) u_cfg_error (.value(cfg_error));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("res_valid")) u_res_valid (.value(res_valid));
  ecd_xcheck_probe #(.WIDTH(3), .NAME("res_channel")) u_res_channel (.value(res_channel));
  ecd_xcheck_probe #(.WIDTH(24), .NAME("res_data")) u_res_data (.value(res_data));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("res_good")) u_res_good (.value(res_good));
  ecd_xcheck_probe #(.WIDTH(1), .NAME("bist_done")) u_bist_done (.value(bist_done));
  ecd_xcheck_probe #(.WIDTH(3), .NAME("bist_fail")) u_bist_fail (.value(bist_fail));
  ecd_xcheck_probe #(.WIDTH(2), .NAME("scan_out")) u_scan_out (.value(scan_out));

  initial begin
    // Hold reset for its minimum and release it just after a clock edge
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.5 rst_n = 1'b1;
    $display("xcheck: reset released at %0t after %0d cycles", $time, RESET_CYCLES);

    // Sample every output and control pin once a cycle
    $display("xcheck: %0d probes on outputs, SRAM controls and clock gates", ecd_xcheck_pkg::probes);
    ecd_xcheck_pkg::armed = 1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      ecd_xcheck_pkg::samples++;
      -> ecd_xcheck_pkg::sample;
      if (ecd_xcheck_pkg::samples % 100 == 0) begin
        $display("xcheck: %0d cycles, %0d unknown samples", ecd_xcheck_pkg::samples, ecd_xcheck_pkg::faults);
      end
    end
    #1;
    if (ecd_xcheck_pkg::faults == 0) begin
      $display("PASS: partition RTL, no X or Z on outputs or control pins for %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $display("FAIL: partition RTL, %0d unknown samples, first in cycle %0d", ecd_xcheck_pkg::faults,
               ecd_xcheck_pkg::first_cycle);
      $error("unknown values after reset");
    end
    $finish;
  end

endmodule
