// Partition BIST testbench for the final netlist

`timescale 1ns / 1ps

module ecd_part_bist_tb;

  localparam int DONE_LIMIT = 20000;
  localparam int CFG_LIMIT = 300;
  localparam logic [11:0] TABLE_WORDS[10] = '{12'h100, 12'h17f, 12'h1ff, 12'h200, 12'h201, 12'h2fe,
                                              12'h3ff, 12'h400, 12'h47f, 12'h4ff};

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        res_valid;
  logic [2:0]  res_channel;
  logic [23:0] res_data;
  logic        res_good;
  logic        bist_start;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [1:0]  scan_out;
  int          errors;
  int          fault;
  int          corrupt;

  // Core clock of 156.25 MHz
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
    .period_valid (),
    .period_zero (),
    .period_last (),
    .period_late (),
    .ref_valid   (1'b0),
    .ref_zero    (1'b0),
    .ref_last    (1'b0),
    .ref_late    (1'b0),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready),
    .cfg_rdata   (cfg_rdata),
    .cfg_error   (cfg_error),
    .res_valid   (res_valid),
    .res_channel (res_channel),
    .res_data    (res_data),
    .res_good    (res_good),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  function automatic void report(string text);
    errors++;
    $display("bist: %s", text);
  endfunction

  // Corrupt one word of one SRAM model
  // The force holds the word against every write of the run. A fault is
  // expected in bist_fail, a corruption is not, so the check must fail on it.
  task automatic inject(int table_index);
    case (table_index)
      0: force dut.\u_carrier_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[37] = 32'h0000_0400;
      1: force dut.\u_segment_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[37] = 64'h0000_0400_0000_0000;
      2: force dut.\u_temperature_table.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[37] = 32'h0000_0400;
      default: report($sformatf("no SRAM %0d", table_index));
    endcase
    $display("bist: word 37 of SRAM %0d forced at %0t", table_index, $time);
  endtask

  // Read one partition register
  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_ready !== 1'b1 && waited < CFG_LIMIT);
    data = cfg_rdata;
    error = cfg_error;
    if (cfg_ready !== 1'b1) begin
      report($sformatf("read of 0x%03h not done in %0d cycles", address, CFG_LIMIT));
      error = 1'b1;
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge core_clk);
  endtask

  initial begin
    int cycles;
    logic [2:0] expected;
    errors = 0;
    fault = -1;
    corrupt = -1;
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("corrupt=%d", corrupt));
    expected = fault < 0 ? 3'b000 : 3'(1 << fault);
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    bist_start = 1'b0;

    // Reset for 8 cycles
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    if (bist_done !== 1'b0 || bist_fail !== 3'b000) begin
      report($sformatf("after reset bist_done %b, bist_fail %b", bist_done, bist_fail));
    end

    // Pulse bist_start for one cycle
    $display("bist: start at %0t%s", $time, fault < 0 ? "" : $sformatf(", SRAM %0d faulty", fault));
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    cycles = 1;

    // Wait for bist_done, corrupting the chosen SRAM on the way
    while (bist_done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
      if (cycles == 100 && fault >= 0) inject(fault);
      if (cycles == 100 && corrupt >= 0) inject(corrupt);
      if ($isunknown(bist_done)) begin
        report($sformatf("bist_done unknown at cycle %0d", cycles));
        break;
      end
      if (cycles % 1000 == 0) $display("bist: %0d cycles, running", cycles);
    end
    if (bist_done !== 1'b1) begin
      report($sformatf("no bist_done in %0d cycles", cycles));
    end else begin
      $display("bist: done after %0d cycles, bist_fail %b, expected %b", cycles, bist_fail, expected);
      if (bist_fail !== expected) report($sformatf("bist_fail %b, expected %b", bist_fail, expected));
    end

    // Read back every table's first, middle and last words
    if (fault < 0) begin
      foreach (TABLE_WORDS[index]) begin
        logic [31:0] data;
        logic        error;
        logic [11:0] address;
        address = TABLE_WORDS[index];
        cfg_read(address, data, error);
        $display("bist: read 0x%03h gives 0x%08h, error %b", address, data, error);
        if (data !== 32'd0 || error !== 1'b0) report($sformatf("table word 0x%03h reads 0x%08h, error %b", address, data, error));
      end
    end

    if (errors == 0) begin
      $display("PASS: partition BIST%s", fault < 0 ? " on good SRAMs" : $sformatf(", SRAM %0d fault found", fault));
    end else begin
      $display("FAIL: partition BIST, %0d errors", errors);
      $error("BIST check failed");
    end
    $finish;
  end

endmodule
