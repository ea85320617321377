`timescale 1ns/1ps
// SPI master, mode 0

module ecd_spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real period_ns = 40.0;
  real min_deselect_ns = 80.0;
  real min_lead_ns = 80.0;

  // Time after the falling edge of spi_cs_n in which the response can still change, set from
  // the core period
  real response_settle_ns = 19.2;

  // Done deadline after the issue, set from the core period
  real done_deadline_ns = 2022.4;

  // Frame bookkeeping
  realtime deselect_time = 0.0;
  realtime select_time = 0.0;
  realtime rise_time = -1.0;
  realtime issue_time = -1.0;
  bit      issued_previous = 0;
  bit      check_enable = 0;
  int      frames = 0;
  int      errors = 0;
  int      not_done = 0;
  string   failure = "";

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  task automatic fail(input string reason);
    errors++;
    if (failure == "") begin
      failure = reason;
    end
    $display("[%0t] spi: %s", $time, reason);
    if (errors == 1) begin
      $display("BENCH FAIL spi: %s", reason);
    end
    if (!$test$plusargs("keep_going")) $error("spi: %s", reason);
  endtask

  // Check that MISO moves only on a rising sclk edge, or while the response settles after the
  // falling cs_n edge
  always @(spi_miso) begin
    if (check_enable && spi_cs_n === 1'b0) begin
      if ($realtime != rise_time && $realtime > select_time + response_settle_ns) begin
        fail($sformatf("spi_miso changed at %0.3f ns, away from a rising sclk edge", $realtime));
      end
    end
  end

  always @(negedge spi_cs_n) begin
    select_time = $realtime;
  end

  always @(posedge spi_sclk) begin
    rise_time = $realtime;
  end

  // Run one frame of the given number of edges
  task automatic frame(input logic [47:0] mosi, input int edges, input real lead_ns,
                       output logic [47:0] miso);
    realtime wait_ns;
    miso = '0;
    wait_ns = deselect_time + min_deselect_ns - $realtime;
    if (wait_ns > 0.0) begin
      #(wait_ns);
    end
    if (lead_ns < min_lead_ns) begin
      lead_ns = min_lead_ns;
    end
    spi_mosi = mosi[47];
    spi_cs_n = 1'b0;
    #(lead_ns - period_ns / 2.0);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      int bit_index;
      bit_index = 47 - edge_index;
      if (bit_index >= 0) begin
        spi_mosi = mosi[bit_index];
      end else begin
        spi_mosi = 1'b0;
      end
      #(period_ns / 2.0);
      if (bit_index >= 0) begin
        miso[bit_index] = spi_miso;
        if (check_enable && $isunknown(spi_miso)) begin
          fail($sformatf("spi_miso unknown at bit %0d", bit_index));
        end
      end
      spi_sclk = 1'b1;
      if (edge_index == 47) begin
        issue_time = $realtime;
      end
      #(period_ns / 2.0);
      spi_sclk = 1'b0;
    end
    #(period_ns / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $realtime;
    frames++;
  endtask

  // Full frame with its response checks
  task automatic transfer(input logic [47:0] mosi, input real lead_ns, output logic [47:0] miso);
    realtime issued_before;
    bit      was_issued;
    issued_before = issue_time;
    was_issued = issued_previous;
    frame(mosi, 48, lead_ns, miso);
    issued_previous = 1;
    if (check_enable && miso[45:32] != 14'd0) begin
      fail($sformatf("MISO bits 45:32 are 0x%04h", miso[45:32]));
    end
    if (was_issued && !miso[47]) begin
      not_done++;
      if (select_time - issued_before > done_deadline_ns) begin
        fail($sformatf("access issued at %0.1f ns not done at %0.1f ns", issued_before, select_time));
      end
    end
  endtask

  // Stay deselected for a while
  task automatic idle(input real ns);
    #(ns);
  endtask

  // Frame cut short, which must issue nothing
  task automatic abort(input logic [47:0] mosi, input int edges);
    logic [47:0] miso;
    frame(mosi, edges, min_lead_ns, miso);
    if (edges < 48) begin
      issued_previous = 0;
    end
  endtask

endmodule
