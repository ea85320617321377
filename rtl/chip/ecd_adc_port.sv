// ADC port

module ecd_adc_port (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [13:0] adc_data,
  input  logic        adc_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        port_enable,
  input  logic        partition_in_reset,
  output logic        smp_valid,
  output logic [2:0]  smp_channel,
  output logic [13:0] smp_data,
  output logic        smp_gap,
  output logic        fifo_empty,
  output logic        frame_error_event,
  output logic        overflow_event
);

  localparam int WORD_BITS = 18;

  logic                 enable_synced;
  logic                 enable_delayed;
  logic                 capture_clk;
  logic [13:0]          capture_data;
  logic                 capture_frame;
  logic                 synced;
  logic [2:0]           expected_channel;
  logic                 gap_pending;
  logic                 frame_error_toggle;
  logic                 overflow_toggle;
  logic                 sample_take;
  logic                 frame_error;
  logic [2:0]           sample_channel;
  logic                 fifo_write;
  logic                 fifo_full;
  logic                 overflow;
  logic [WORD_BITS-1:0] fifo_write_word;
  logic [WORD_BITS-1:0] fifo_read_word;
  logic [1:0]           event_synced;
  logic [1:0]           event_seen;
  logic [1:0]           event_acked;
  logic                 reset_gap;
  logic [2:0]           start_wait;
  logic                 start_held;

  // Bring the port enable into the ADC domain on the ungated clock
  ecd_sync2 u_enable_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (port_enable),
    .sync_out (enable_synced)
  );

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable_synced;
    end
  end

  // Gate the ADC domain by the synchronized enable
  ecd_clock_gate u_gate (
    .clk         (adc_clk),
    .enable      (enable_synced),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // Capture at the pads
  always_ff @(posedge capture_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      capture_data <= '0;
      capture_frame <= 1'b0;
    end else begin
      capture_data <= adc_data;
      capture_frame <= adc_frame;
    end
  end

  // Number the channels from the frame marker. An early marker starts no
  // frame and is dropped like a missing one, because a frame started right
  // behind a partial one would have to be held back to keep each channel's
  // samples 8 cycles apart, and that hold could fill the FIFO.
  always_comb begin
    sample_take = 1'b0;
    frame_error = 1'b0;
    sample_channel = expected_channel;
    if (synced && (expected_channel != 3'd0)) begin
      sample_take = !capture_frame;
      frame_error = capture_frame;
    end else if (capture_frame) begin
      sample_take = 1'b1;
      sample_channel = 3'd0;
    end else if (synced) begin
      frame_error = 1'b1;
    end
  end

  // On the first gated edge after the enable rises, the capture register
  // still holds a sample of the previous run, so the numbering restarts
  // instead of taking it.
  assign fifo_write = enable_delayed && sample_take;
  assign overflow = fifo_write && fifo_full;
  assign fifo_write_word = {gap_pending, sample_channel, capture_data};

  always_ff @(posedge capture_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      synced <= 1'b0;
      expected_channel <= 3'd0;
      gap_pending <= 1'b1;
      frame_error_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (!enable_delayed) begin
      synced <= 1'b0;
      expected_channel <= 3'd0;
      gap_pending <= 1'b1;
    end else begin
      if (overflow) begin
        synced <= 1'b0;
        gap_pending <= 1'b1;
      end else if (fifo_write) begin
        synced <= 1'b1;
        expected_channel <= sample_channel + 3'd1;
        gap_pending <= 1'b0;
      end else if (frame_error) begin
        synced <= 1'b0;
        gap_pending <= 1'b1;
      end
      // Toggle only after the core side has taken the last event. While the
      // core clock is stopped, a second toggle would cancel the first, and a
      // later event sets the same sticky bit anyway.
      if (frame_error && frame_error_toggle == event_acked[0]) begin
        frame_error_toggle <= !frame_error_toggle;
      end
      if (overflow && overflow_toggle == event_acked[1]) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Sample FIFO
  ecd_async_fifo #(
    .WIDTH (WORD_BITS)
  ) u_fifo (
    .write_clk      (capture_clk),
    .write_sync_clk (adc_clk),
    .write_rst_n    (adc_rst_n),
    .write_enable   (fifo_write),
    .write_data     (fifo_write_word),
    .write_full     (fifo_full),
    .read_clk       (core_clk),
    .read_rst_n     (core_rst_n),
    .read_enable    (!start_held),
    .read_data      (fifo_read_word),
    .read_empty     (fifo_empty)
  );

  // Hold a sample of channel 0 in the FIFO until 8 - c cycles after the last
  // sample sent, of channel c. After a restart of the numbering behind a
  // backlog, this keeps every sample 8 cycles behind the previous one of its
  // channel, which the partition's read-modify-write of channel state needs.
  assign start_held = fifo_read_word[16:14] == 3'd0 && start_wait != 3'd0 && !partition_in_reset;

  // Send one sample per core cycle, dropping them while the partition is in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      smp_valid <= 1'b0;
      smp_channel <= 3'd0;
      smp_data <= '0;
      smp_gap <= 1'b0;
      reset_gap <= 1'b0;
      start_wait <= 3'd0;
    end else begin
      smp_valid <= !fifo_empty && !partition_in_reset && !start_held;
      if (!fifo_empty && !start_held) begin
        smp_gap <= fifo_read_word[17] || reset_gap;
        smp_channel <= fifo_read_word[16:14];
        smp_data <= fifo_read_word[13:0];
      end
      if (partition_in_reset) begin
        reset_gap <= 1'b1;
      end else if (!fifo_empty && !start_held) begin
        reset_gap <= 1'b0;
      end
      if (!fifo_empty && !partition_in_reset && !start_held) begin
        start_wait <= 3'd7 - fifo_read_word[16:14];
      end else if (start_wait != 3'd0) begin
        start_wait <= start_wait - 3'd1;
      end
    end
  end

  // Bring the sticky error events into the core domain
  ecd_sync2 #(
    .WIDTH (2)
  ) u_event_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in ({overflow_toggle, frame_error_toggle}),
    .sync_out (event_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_seen <= 2'b00;
    end else begin
      event_seen <= event_synced;
    end
  end

  assign frame_error_event = event_synced[0] ^ event_seen[0];
  assign overflow_event = event_synced[1] ^ event_seen[1];

  // Return the taken events to the ADC domain on the ungated clock
  ecd_sync2 #(
    .WIDTH (2)
  ) u_event_ack_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (event_seen),
    .sync_out (event_acked)
  );

endmodule
