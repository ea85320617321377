// Ripple canceller

module ecd_canceller #(
  parameter int TAPS = ecd_pkg::CANCEL_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Sample at the input register
  input  logic               in_valid,
  input  logic [2:0]         in_channel,
  input  logic signed [13:0] in_data,
  input  logic [9:0]         in_phase,

  // Settings
  input  logic               adapt,
  input  logic [3:0]         step_shift,

  // Coefficient access
  input  logic               coef_write,
  input  logic [2:0]         coef_channel,
  input  logic [3:0]         coef_tap,
  input  logic [15:0]        coef_wdata,
  output logic               coef_done,
  output logic [15:0]        coef_rdata,

  // Cancelled sample
  output logic signed [15:0] cancel_data_s4
);

  localparam int CHANNELS = ecd_pkg::CHANNELS;
  localparam int LOW_BITS = 5;
  localparam int SUM_BITS = 29;

  // Scale the step by g/16, g = round(32 / TAPS), so that one update moves the estimate by about
  // the same amount at every tap count. The power-of-two part of g comes off the shift, so two
  // taps keep a plain shift by mu.
  localparam int STEP_GAIN = (64 + TAPS) / (2 * TAPS);
  localparam int STEP_TRIM = (STEP_GAIN % 16 == 0) ? 4
                           : (STEP_GAIN % 8 == 0) ? 3
                           : (STEP_GAIN % 4 == 0) ? 2
                           : (STEP_GAIN % 2 == 0) ? 1 : 0;
  localparam int STEP_SCALE = STEP_GAIN >> STEP_TRIM;
  localparam int STEP_EXTRA = 4 - STEP_TRIM;
  localparam int ROUND_BITS = 16 + STEP_EXTRA;

  logic unit_clk;
  logic unit_enable;

  // Coefficient banks
  logic        [CHANNELS-1:0] bank_clk;
  logic        [CHANNELS-1:0] bank_enable;
  logic        [CHANNELS-1:0] bank_direct;
  logic signed [15:0]         bank [CHANNELS][TAPS];
  logic signed [15:0]         writeback [TAPS];

  // Pipeline
  logic               cancel_valid_s1;
  logic               cancel_valid_s4;
  logic [2:0]         cancel_channel_s4;
  logic               cancel_valid_s2;
  logic               cancel_valid_s3;
  logic [2:0]         cancel_channel_s1;
  logic [2:0]         cancel_channel_s2;
  logic [2:0]         cancel_channel_s3;
  logic signed [13:0] cancel_sample_s1;
  logic signed [13:0] cancel_sample_s2;
  logic signed [13:0] cancel_sample_s3;
  logic [9:0]         cancel_phase_s1;
  logic [9:0]         cancel_phase_s2;
  logic [9:0]         cancel_phase_s3;

  logic signed [9:0]  reference_s0 [TAPS];
  logic signed [9:0]  reference_s1 [TAPS];
  logic signed [9:0]  step_s3 [TAPS];
  logic signed [9:0]  step_s4 [TAPS];
  logic signed [15:0] coef_s1 [TAPS];
  logic signed [15:0] coef_s4 [TAPS];

  logic signed [16+LOW_BITS:0]     low_product_s2 [TAPS];
  logic signed [16+10-LOW_BITS:0]  high_product_s2 [TAPS];
  logic signed [SUM_BITS-1:0]      estimate_sum;
  logic signed [SUM_BITS-12:0]     estimate_s3;
  logic signed [SUM_BITS-11:0]     difference;
  logic signed [15:0]              cancelled;

  logic [4:0] step_total;

  logic error_positive;
  logic error_negative;

  // Coefficient write tracking
  logic [CHANNELS-1:0] in_flight;
  logic                override_pending;
  logic                override_hit;
  logic                direct_write;

  // Gate the unit while samples or an access are in it. The clock also runs in
  // reset, so that a simulation that starts in reset still applies it.
  assign unit_enable = in_valid | cancel_valid_s1 | cancel_valid_s2 | cancel_valid_s3 | cancel_valid_s4
                     | coef_write | !rst_n;

  ecd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // Build each tap's reference and pick the channel's coefficients
  for (genvar k = 0; k < TAPS; k++) begin : g_reference
    localparam logic [9:0] SHIFT = 10'((k * 512) / TAPS);
    logic [9:0] tap_phase;

    assign tap_phase = in_phase + SHIFT;

    // The triangle is odd at every phase, so its LSB is constant
    assign reference_s0[k] = $signed({~tap_phase[8] ^ tap_phase[9], tap_phase[7:0] ^ {8{tap_phase[9]}}, 1'b1});
  end

  // Stage 1: reference and coefficients
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid_s1 <= 1'b0;
      cancel_channel_s1 <= '0;
      cancel_sample_s1 <= '0;
      cancel_phase_s1 <= '0;
      for (int k = 0; k < TAPS; k++) begin
        reference_s1[k] <= '0;
        coef_s1[k] <= '0;
      end
    end else begin
      cancel_valid_s1 <= in_valid;
      cancel_channel_s1 <= in_channel;
      cancel_sample_s1 <= in_data;
      cancel_phase_s1 <= in_phase;
      for (int k = 0; k < TAPS; k++) begin
        reference_s1[k] <= reference_s0[k];
        coef_s1[k] <= bank[in_channel][k];
      end
    end
  end

  // Stage 2: partial products
  for (genvar k = 0; k < TAPS; k++) begin : g_product
    ecd_mult_split #(
      .A_BITS   (16),
      .B_BITS   (10),
      .LOW_BITS (LOW_BITS),
      .B_SIGNED (1'b1)
    ) u_product (
      .clk          (unit_clk),
      .rst_n        (rst_n),
      .a            (coef_s1[k]),
      .b            (reference_s1[k]),
      .low_product  (low_product_s2[k]),
      .high_product (high_product_s2[k])
    );
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid_s2 <= 1'b0;
      cancel_channel_s2 <= '0;
      cancel_sample_s2 <= '0;
      cancel_phase_s2 <= '0;
    end else begin
      cancel_valid_s2 <= cancel_valid_s1;
      cancel_channel_s2 <= cancel_channel_s1;
      cancel_sample_s2 <= cancel_sample_s1;
      cancel_phase_s2 <= cancel_phase_s1;
    end
  end

  // Stage 3: sum the products with the rounding bit of rnd(, 11)
  always_comb begin
    estimate_sum = SUM_BITS'(1024);
    for (int k = 0; k < TAPS; k++) begin
      estimate_sum = estimate_sum + (SUM_BITS'(high_product_s2[k]) <<< LOW_BITS) + SUM_BITS'(low_product_s2[k]);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid_s3 <= 1'b0;
      cancel_channel_s3 <= '0;
      cancel_sample_s3 <= '0;
      cancel_phase_s3 <= '0;
      estimate_s3 <= '0;
    end else begin
      cancel_valid_s3 <= cancel_valid_s2;
      cancel_channel_s3 <= cancel_channel_s2;
      cancel_sample_s3 <= cancel_sample_s2;
      cancel_phase_s3 <= cancel_phase_s2;
      estimate_s3 <= estimate_sum[SUM_BITS-1:11];
    end
  end

  // Stage 4: cancelled sample y = sat16(x - e)
  assign difference = (SUM_BITS-10)'(cancel_sample_s3) - (SUM_BITS-10)'(estimate_s3);

  always_comb begin
    if (difference > 32767) begin
      cancelled = 16'sh7fff;
    end else if (difference < -32768) begin
      cancelled = 16'sh8000;
    end else begin
      cancelled = difference[15:0];
    end
  end

  // Recompute the references for the update steps sym(g * r, mu + 4)
  assign step_total = 5'(step_shift) + 5'(STEP_EXTRA);

  for (genvar k = 0; k < TAPS; k++) begin : g_step
    localparam logic [9:0] SHIFT = 10'((k * 512) / TAPS);
    logic [9:0]                   tap_phase;
    logic signed [9:0]            tap_reference;
    logic signed [ROUND_BITS-1:0] scaled;
    logic signed [ROUND_BITS-1:0] rounded;
    logic signed [ROUND_BITS-1:0] half;

    assign tap_phase = cancel_phase_s3 + SHIFT;
    assign tap_reference = $signed({~tap_phase[8] ^ tap_phase[9], tap_phase[7:0] ^ {8{tap_phase[9]}}, 1'b1});
    assign scaled = ROUND_BITS'(tap_reference) * ROUND_BITS'(STEP_SCALE);

    // Round the magnitude: (v + 2^(s-1) - [v < 0]) >>> s for s > 0
    always_comb begin
      half = (step_total == 5'd0) ? '0 : $signed(ROUND_BITS'(1) << (step_total - 5'd1));
      rounded = scaled + half - ROUND_BITS'(tap_reference[9] && (step_total != 5'd0));
      step_s3[k] = 10'(rounded >>> step_total);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid_s4 <= 1'b0;
      cancel_channel_s4 <= '0;
      cancel_data_s4 <= '0;
      for (int k = 0; k < TAPS; k++) begin
        step_s4[k] <= '0;
      end
    end else begin
      cancel_valid_s4 <= cancel_valid_s3;
      cancel_channel_s4 <= cancel_channel_s3;
      cancel_data_s4 <= cancelled;
      for (int k = 0; k < TAPS; k++) begin
        step_s4[k] <= step_s3[k];
      end
    end
  end

  // Read the bank again for the update rather than carry the coefficients along. Nothing else
  // writes the channel while its update is in flight, so the word is the one read at stage 0.
  for (genvar k = 0; k < TAPS; k++) begin : g_reread
    assign coef_s4[k] = bank[cancel_channel_s4][k];
  end

  // Update w' = sat16s(w + sign(y) * sym(r, mu))
  assign error_positive = !cancel_data_s4[15] && (cancel_data_s4 != 16'sd0);
  assign error_negative = cancel_data_s4[15];

  // A write takes the place of its tap's computed value when its channel is at the write-back,
  // whether it has waited there or has just arrived
  assign override_hit = (override_pending || coef_write) && cancel_valid_s4 && (cancel_channel_s4 == coef_channel);

  for (genvar k = 0; k < TAPS; k++) begin : g_update
    logic signed [16:0] updated;

    always_comb begin
      if (adapt && error_positive) begin
        updated = 17'(coef_s4[k]) + 17'(step_s4[k]);
      end else if (adapt && error_negative) begin
        updated = 17'(coef_s4[k]) - 17'(step_s4[k]);
      end else begin
        updated = 17'(coef_s4[k]);
      end

      if (override_hit && (coef_tap == 4'(k))) begin
        writeback[k] = coef_wdata;
      end else if (updated > 17'sd32767) begin
        writeback[k] = 16'sh7fff;
      end else if (updated < -17'sd32767) begin
        writeback[k] = -16'sh7fff;
      end else begin
        writeback[k] = updated[15:0];
      end
    end
  end

  // Find the channels whose update is between read and write-back
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      in_flight[c] = (in_valid && (in_channel == 3'(c)))
                   || (cancel_valid_s1 && (cancel_channel_s1 == 3'(c)))
                   || (cancel_valid_s2 && (cancel_channel_s2 == 3'(c)))
                   || (cancel_valid_s3 && (cancel_channel_s3 == 3'(c)))
                   || (cancel_valid_s4 && (cancel_channel_s4 == 3'(c)));
    end
  end

  // Apply a write at once when its channel has no update in flight
  assign direct_write = coef_write && !override_pending && !in_flight[coef_channel];
  assign coef_done = direct_write || override_hit;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      override_pending <= 1'b0;
    end else if (override_hit) begin
      override_pending <= 1'b0;
    end else if (coef_write && in_flight[coef_channel]) begin
      override_pending <= 1'b1;
    end
  end

  // Clock each bank only in a cycle that writes it
  for (genvar c = 0; c < CHANNELS; c++) begin : g_bank
    assign bank_direct[c] = direct_write && (coef_channel == 3'(c));
    assign bank_enable[c] = bank_direct[c]
                          || (cancel_valid_s4 && (cancel_channel_s4 == 3'(c)) && (adapt || override_hit))
                          || !rst_n;

    ecd_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[c]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[c])
    );

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic signed [15:0] coef;

      always_ff @(posedge bank_clk[c] or negedge rst_n) begin
        if (!rst_n) begin
          coef <= '0;
        end else if (!bank_direct[c]) begin
          coef <= writeback[k];
        end else if (coef_tap == 4'(k)) begin
          coef <= coef_wdata;
        end
      end

      assign bank[c][k] = coef;
    end
  end

  // Read a coefficient for the configuration bus
  always_comb begin
    coef_rdata = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < TAPS; k++) begin
        if ((coef_channel == 3'(c)) && (coef_tap == 4'(k))) begin
          coef_rdata = bank[c][k];
        end
      end
    end
  end

endmodule
