// Temperature write timeout proof

// A posted temperature-table write waits at most eight cycles for a cycle
// without a pipeline read, so its 256-cycle timeout never runs out and the
// timer is read by nothing that changes an output
module temperature_checks (
  input logic       core_clk,
  input logic       rst_n,
  input logic       smp_valid,
  input logic [2:0] smp_channel,
  input logic       smp_gap,
  input logic       pending,
  input logic [7:0] timer
);

  logic       started;
  logic       sampled;
  logic [2:0] last_channel;

  // Note the first core clock edge and the channel of the last sample
  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    if (smp_valid) begin
      sampled <= 1'b1;
      last_channel <= smp_channel;
    end
  end

  always_comb begin
    // The partition starts in reset (specification, Resets)
    reset_at_start: assume (started || !rst_n);

    // Channels reach the partition in the order 0 to 7, and the port marks the
    // first sample after any drop with smp_gap (interface, ADC ports)
    if (smp_valid && !smp_gap && sampled) begin
      channel_order: assume (smp_channel == 3'd0 || smp_channel == last_channel + 3'd1);
    end

    write_waits_eight: assert (!pending || timer <= 8'd8);
  end

endmodule

bind ecd_part temperature_checks u_checks (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .smp_valid   (smp_valid),
  .smp_channel (smp_channel),
  .smp_gap     (smp_gap),
  .pending     (u_cfg.temperature_pending),
  .timer       (u_cfg.temperature_timer)
);
