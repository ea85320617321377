// Partition scan shift testbench

`timescale 1ns / 1ps

module ecd_part_scan_tb;

  logic        core_clk = 1'b0;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        res_valid;
  logic [2:0]  res_channel;
  logic [23:0] res_data;
  logic        res_good;
  logic        bist_done;
  logic [2:0]  bist_fail;
  bit          done;
  int          errors;

  // Shift clock of 25 MHz
  always #20 core_clk = ~core_clk;

  ecd_part dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .part_id     (2'd0),
    .smp_valid   (1'b0),
    .smp_channel (3'd0),
    .smp_data    (14'd0),
    .smp_gap     (1'b0),
    .pwm_phase   (10'd0),
    .period_valid (),
    .period_zero (),
    .period_last (),
    .period_late (),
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
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ecd_scan_shifter #(
    .CHAINS (2)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // Report the outcome
  initial begin
    wait (done);
    if (errors == 0) begin
      $display("PASS: partition scan shift, %0d cycles", $time / 40);
    end else begin
      $display("FAIL: partition scan shift, %0d mismatches", errors);
      $error("scan shift mismatches");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL: partition scan shift timed out");
    $error("timeout");
    $finish;
  end

endmodule
