// BIST start proof

// Name the engines' busy flags together
module bist_busy_flags (
  input logic [2:0] busy
);

  (* keep *) logic any;

  assign any = |busy;

endmodule

bind ecd_part_bist bist_busy_flags u_busy_flags (.busy(busy));

// The mutant leaves bist_start_r out of bist_active, which then differs from
// the RTL's only in a cycle in which bist_start_r is high and no engine is busy
// yet. In such a cycle the register block must be idle, so that none of its
// readers of the flag sees the change, and the partition must hold no sample.
// In the next cycle every engine must be busy, so that the count's restart,
// which the mutant gives one cycle later, finds the same empty pipeline.
module bist_start_checks (
  input logic        core_clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        cfg_valid,
  input logic        cfg_write,
  input logic [11:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ready,
  input logic        bist_start,
  input logic        bist_start_r,
  input logic [2:0]  busy,
  input logic        cfg_idle,
  input logic        in_flight
);

  logic        started;
  logic [6:0]  quiet;
  logic        valid_before;
  logic        held;
  logic        finished;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        start_cycle;
  logic        after_start;

  assign start_cycle = bist_start_r && (busy == 3'b000);

  // Note the master's last request and the cycles without a sample
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    quiet <= smp_valid ? 7'd0 : (quiet == 7'd64) ? quiet : quiet + 7'd1;
    valid_before <= cfg_valid;
    held <= cfg_valid && !cfg_ready;
    finished <= cfg_valid && cfg_ready;
    held_write <= cfg_write;
    held_addr <= cfg_addr;
    held_wdata <= cfg_wdata;
  end

  // Note a start cycle; a reset after it resets both designs alike
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_start <= 1'b0;
    end else begin
      after_start <= start_cycle;
    end
  end

  always_comb begin
    // The partition starts in reset (specification, Resets)
    reset_at_start: assume (started || !rst_n);

    // The master holds a request until cfg_ready and drops it in the next
    // cycle (interface, Partition ports)
    if (rst_n && held) begin
      request_held: assume (cfg_valid && cfg_write == held_write && cfg_addr == held_addr && cfg_wdata == held_wdata);
    end
    if (rst_n && finished) begin
      request_dropped: assume (!cfg_valid);
    end

    // The top starts BIST from an SPI access of its own, which no partition
    // access overlaps, with every port disabled and 64 cycles after the last
    // sample (interface, Outcomes of colliding requests; specification, BIST)
    if (bist_start) begin
      start_alone: assume (!cfg_valid && !valid_before);
      start_quiet: assume (!smp_valid && quiet == 7'd64);
    end

    if (rst_n && start_cycle) begin
      block_idle: assert (cfg_idle);
      pipeline_empty: assert (!in_flight);
    end
    if (rst_n && after_start) begin
      engines_busy: assert (busy == 3'b111);
    end
  end

endmodule

bind ecd_part bist_start_checks u_checks (
  .core_clk     (core_clk),
  .rst_n        (rst_n),
  .smp_valid    (smp_valid),
  .cfg_valid    (cfg_valid),
  .cfg_write    (cfg_write),
  .cfg_addr     (cfg_addr),
  .cfg_wdata    (cfg_wdata),
  .cfg_ready    (cfg_ready),
  .bist_start   (bist_start),
  .bist_start_r (bist_start_r),
  .busy         (u_bist.busy),
  .cfg_idle     (u_cfg.state == 3'd0),
  .in_flight    (smp_valid_r || u_canceller.cancel_valid_s1 || u_canceller.cancel_valid_s2
                 || u_canceller.cancel_valid_s3 || u_canceller.cancel_valid_s4 || u_demodulator.demod_valid_s1
                 || u_demodulator.demod_valid_s2 || u_demodulator.demod_valid_s3 || u_demodulator.demod_valid_s4
                 || u_demodulator.mix_valid_s1 || u_demodulator.mix_valid_s2 || u_demodulator.integ_valid
                 || u_demodulator.dump_valid || (u_demodulator.align_delay != '0) || (u_linearizer.lin_valid != '0))
);
