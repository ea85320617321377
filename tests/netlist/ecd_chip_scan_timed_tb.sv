// Chip scan shift testbench with routed delays

`timescale 1ns / 1ps

module ecd_chip_scan_timed_tb;

  logic        core_clk = 1'b0;
  logic [7:0]  scan_in;
  wire  [7:0]  out_data;
  wire         out_clk;
  wire         spi_miso;
  logic [3:0][13:0] adc_data;
  bit          done;
  int          errors;
  string       chip_sdf;
  string       part_sdf;
  string       sdf_delays;

  // Shift clock of 25 MHz
  always #20 core_clk = ~core_clk;

  // Annotate the routed delays of one corner, the top's and each partition copy's
  initial begin
    if (!$value$plusargs("sdf=%s", chip_sdf) || !$value$plusargs("part_sdf=%s", part_sdf)
        || !$value$plusargs("delays=%s", sdf_delays)) begin
      $display("FAIL: chip timed scan shift needs +sdf=FILE, +part_sdf=FILE and +delays=MINIMUM|MAXIMUM");
      $error("missing plusargs");
      $finish;
    end
    $display("shift: annotating %s and %s in each partition, %s delays", chip_sdf, part_sdf, sdf_delays);
    $sdf_annotate(chip_sdf, dut, , , sdf_delays);
    $sdf_annotate(part_sdf, dut.\u_core.u_part0 , , , sdf_delays);
    $sdf_annotate(part_sdf, dut.\u_core.u_part1 , , , sdf_delays);
    $sdf_annotate(part_sdf, dut.\u_core.u_part2 , , , sdf_delays);
    $sdf_annotate(part_sdf, dut.\u_core.u_part3 , , , sdf_delays);
  end

  // Hold spi_cs_n low while shifting, because it resets the SPI shift register
  // directly, also in test mode, and that register lies on three chains.

  // Chain k enters on bit k%2 of ADC port k/2
  always_comb begin
    adc_data = '0;
    for (int chain = 0; chain < 8; chain++) begin
      adc_data[chain / 2][chain % 2] = scan_in[chain];
    end
  end

  ecd_chip dut (
    .core_clk   (core_clk),
    .rst_n      (1'b1),
    .adc0_clk   (1'b0),
    .adc0_data  (adc_data[0]),
    .adc0_frame (1'b0),
    .adc1_clk   (1'b0),
    .adc1_data  (adc_data[1]),
    .adc1_frame (1'b0),
    .adc2_clk   (1'b0),
    .adc2_data  (adc_data[2]),
    .adc2_frame (1'b0),
    .adc3_clk   (1'b0),
    .adc3_data  (adc_data[3]),
    .adc3_frame (1'b0),
    .pwm_sync   (1'b0),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b0),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .test_mode  (1'b1),
    .scan_en    (1'b1)
  );

  ecd_scan_shifter #(
    .CHAINS (8)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (out_data),
    .done     (done),
    .errors   (errors)
  );

  ecd_scan_delay_probe #(
    .CHAINS (8)
  ) u_delay_probe (
    .clk      (core_clk),
    .scan_out (out_data)
  );

  // Time each partition copy's outputs from its own clock pin, which shows
  // that the partition's SDF reached that copy
  ecd_scan_delay_probe #(
    .CHAINS (2)
  ) u_part0_probe (
    .clk      (dut.\u_core.u_part0 .core_clk),
    .scan_out (dut.\u_core.u_part0 .scan_out)
  );

  ecd_scan_delay_probe #(
    .CHAINS (2)
  ) u_part1_probe (
    .clk      (dut.\u_core.u_part1 .core_clk),
    .scan_out (dut.\u_core.u_part1 .scan_out)
  );

  ecd_scan_delay_probe #(
    .CHAINS (2)
  ) u_part2_probe (
    .clk      (dut.\u_core.u_part2 .core_clk),
    .scan_out (dut.\u_core.u_part2 .scan_out)
  );

  ecd_scan_delay_probe #(
    .CHAINS (2)
  ) u_part3_probe (
    .clk      (dut.\u_core.u_part3 .core_clk),
    .scan_out (dut.\u_core.u_part3 .scan_out)
  );

  // Report the outcome
  initial begin
    int faults;
    wait (done);
    faults = u_delay_probe.report("out_data", 20.0);
    faults += u_part0_probe.report("u_part0 scan_out", 20.0);
    faults += u_part1_probe.report("u_part1 scan_out", 20.0);
    faults += u_part2_probe.report("u_part2 scan_out", 20.0);
    faults += u_part3_probe.report("u_part3 scan_out", 20.0);
    if (errors == 0 && ecd_timing_pkg::violations == 0 && faults == 0) begin
      $display("PASS: chip scan shift with %s delays, %0d cycles, no timing check violated", sdf_delays, $time / 40);
    end else begin
      $display("FAIL: chip scan shift with %s delays, %0d mismatches, %0d timing check violations, %0d output faults",
               sdf_delays, errors, ecd_timing_pkg::violations, faults);
      $error("timed scan shift failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("FAIL: chip timed scan shift timed out");
    $error("timeout");
    $finish;
  end

endmodule
