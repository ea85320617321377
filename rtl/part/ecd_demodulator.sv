// Carrier demodulator

module ecd_demodulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Sample at the input register
  input  logic               in_valid,
  input  logic [2:0]         in_channel,
  input  logic               in_gap,

  // Cancelled sample, four cycles later
  input  logic signed [15:0] cancel_data_s4,

  // Carrier table
  output logic               carrier_read,
  output logic [7:0]         carrier_addr,
  input  logic [31:0]        carrier_rdata,

  // Settings
  input  logic [10:0]        period,
  input  logic [9:0]         period_last,
  input  logic [12:0]        phase_step,
  input  logic [9:0]         remainder_step,
  input  logic [9:0]         window_end,
  input  logic [2:0]         scale_shift,
  input  logic [4:0]         loop_gain,
  input  logic               track,
  input  logic               restart,

  // Period reference
  input  logic               ref_valid,
  input  logic               ref_zero,
  input  logic               ref_last,
  input  logic               ref_late,
  output logic               count_valid,
  output logic               count_zero,
  output logic               count_last,
  output logic               count_late,

  // Phase and result access
  input  logic               phase_write,
  input  logic [2:0]         phase_channel,
  input  logic [15:0]        phase_wdata,
  output logic               phase_done,
  input  logic [2:0]         read_channel,
  output logic [15:0]        phase_rdata,
  output logic [26:0]        in_rdata,
  output logic [26:0]        qn_rdata,

  // Dump on its way to the dump register
  output logic               dump_next_valid,
  output logic [2:0]         dump_next_channel,
  output logic signed [26:0] dump_next_in,

  // Dump register
  output logic               dump_valid,
  output logic [2:0]         dump_channel,
  output logic signed [26:0] dump_in,
  output logic signed [26:0] dump_qn,
  output logic               dump_whole
);

  localparam int CHANNELS = ecd_pkg::CHANNELS;
  localparam int ALIGN_LAG = 5;
  localparam int BREAK_LAG = 7;

  logic unit_clk;
  logic unit_enable;

  // Frame count and carrier phase
  logic [9:0]  frame_count;
  logic [15:0] frame_phase;
  logic [9:0]  frame_remainder;
  logic        frame_waiting;
  logic        frame_late;
  logic [10:0] remainder_sum;
  logic        remainder_carry;
  logic        frame_start;
  logic        frame_break;
  logic        align_note;
  logic        align_decide;
  logic [ALIGN_LAG-1:0] align_delay;
  logic        align_zero;
  logic        align_one;

  // Per-channel state
  logic        [15:0] channel_phase [CHANNELS];
  logic signed [26:0] accum_i [CHANNELS];
  logic signed [26:0] accum_q [CHANNELS];
  logic signed [26:0] last_in [CHANNELS];
  logic signed [26:0] last_qn [CHANNELS];
  logic [CHANNELS-1:0] window_whole;
  logic [2:0]          break_delay;
  logic                window_break;

  // Side pipeline beside the canceller
  logic       demod_valid_s1;
  logic       demod_valid_s2;
  logic       demod_valid_s3;
  logic       demod_valid_s4;
  logic [2:0] demod_channel_s1;
  logic [2:0] demod_channel_s2;
  logic [2:0] demod_channel_s3;
  logic [2:0] demod_channel_s4;
  logic       demod_gap_s1;
  logic       demod_gap_s2;
  logic       demod_gap_s3;
  logic       demod_gap_s4;
  logic       demod_dump_s1;
  logic       demod_dump_s2;
  logic       demod_dump_s3;
  logic       demod_dump_s4;
  // Only the top byte addresses the table
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] carrier_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Mixing and integration
  logic               mix_valid_s1;
  logic               mix_valid_s2;
  logic [2:0]         mix_channel_s1;
  logic [2:0]         mix_channel_s2;
  logic               mix_gap_s1;
  logic               mix_gap_s2;
  logic               mix_dump_s1;
  logic               mix_dump_s2;
  logic signed [24:0] cos_low_s1;
  logic signed [24:0] cos_high_s1;
  logic signed [24:0] sin_low_s1;
  logic signed [24:0] sin_high_s1;
  // The bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] cos_product;
  logic signed [32:0] sin_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] mix_i_s2;
  logic signed [16:0] mix_q_s2;

  logic               integ_valid;
  logic [2:0]         integ_channel;
  logic               integ_gap;
  logic               integ_dump;
  logic signed [26:0] integ_i;
  logic signed [26:0] integ_q;
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;

  // Dump
  logic signed [32:0] shifted_i;
  logic signed [32:0] shifted_q;
  logic signed [26:0] scaled_i;
  logic signed [26:0] scaled_q;
  logic signed [31:0] loop_half;
  logic signed [31:0] loop_sum;
  logic signed [31:0] dump_loop_sum;
  logic        [4:0]  dump_loop_gain;
  logic               half_turn;
  logic               dump_half_turn;
  // The phase wraps at 16 bits, so the upper bits of the step drop out
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] loop_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [15:0] phase_next;

  // Phase write tracking
  logic [CHANNELS-1:0] phase_in_flight;
  logic                override_pending;
  logic                override_hit;
  logic                direct_write;

  // Gate the unit while samples or an access are in it. The clock also runs in
  // reset, so that a simulation that starts in reset still applies it.
  assign unit_enable = in_valid | demod_valid_s1 | demod_valid_s2 | demod_valid_s3 | demod_valid_s4
                     | mix_valid_s1 | mix_valid_s2 | integ_valid | dump_valid | phase_write | restart
                     | (|align_delay) | (|break_delay) | !rst_n;

  ecd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // Advance the carrier phase by q, and once more when the remainder reaches M
  assign remainder_sum = 11'(frame_remainder) + 11'(remainder_step);
  assign remainder_carry = (remainder_sum >= period);
  assign frame_start = in_valid && (in_channel == 3'd0);
  assign frame_break = in_valid && in_gap && (in_channel != 3'd0);

  // Note a channel-0 sample that finds the count waiting or carries a gap
  assign align_note = frame_start && (frame_waiting || in_gap);

  // Decide ALIGN_LAG cycles after the noted sample. The ref_* bits trail the
  // reference's samples at the ports by five registers (its input, count and
  // output registers, then the top's boundary and reference registers), so
  // both events are of the same age when they are compared.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_delay <= '0;
    end else if (restart || frame_break) begin
      align_delay <= '0;
    end else if (align_note) begin
      align_delay <= ALIGN_LAG'(1);
    end else begin
      align_delay <= align_delay << 1;
    end
  end

  assign align_decide = align_delay[ALIGN_LAG-1];

  // Take the reference's nearest frame start, or start at once without one
  assign align_zero = !ref_valid || (ref_zero && !ref_late) || (ref_last && ref_late);
  assign align_one = ref_zero && ref_late;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_phase <= '0;
      frame_remainder <= '0;
      frame_waiting <= 1'b1;
    end else if (restart || frame_break) begin
      frame_count <= '0;
      frame_phase <= '0;
      frame_remainder <= '0;
      frame_waiting <= 1'b1;
    end else if (align_note) begin
      frame_count <= '0;
      frame_phase <= '0;
      frame_remainder <= '0;
      frame_waiting <= 1'b1;
    end else if (align_decide) begin
      if (align_zero) begin
        frame_waiting <= 1'b0;
      end else if (align_one) begin
        frame_count <= 10'd1;
        frame_phase <= 16'(phase_step);
        frame_remainder <= remainder_step;
        frame_waiting <= 1'b0;
      end
    end else if (frame_start) begin
      if (frame_count == period_last) begin
        frame_count <= '0;
        frame_phase <= '0;
        frame_remainder <= '0;
      end else begin
        frame_count <= frame_count + 10'd1;
        frame_phase <= frame_phase + 16'(phase_step) + 16'(remainder_carry);
        frame_remainder <= remainder_carry ? 10'(remainder_sum - period) : remainder_sum[9:0];
      end
    end
  end

  // Note whether the last sample was in the second half of its frame
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_late <= 1'b0;
    end else if (in_valid) begin
      frame_late <= (in_channel >= 3'd4);
    end
  end

  // Show the frame of the last sample while the count runs
  assign count_valid = !frame_waiting;
  assign count_zero = !frame_waiting && (frame_count == 10'd0);
  assign count_last = !frame_waiting && (frame_count == period_last);
  assign count_late = !frame_waiting && frame_late;

  // Stage 1: carrier address from the frame and channel phases
  assign demod_dump_s1 = !frame_waiting && (frame_count == window_end);
  assign carrier_sum = frame_phase + channel_phase[demod_channel_s1];
  assign carrier_addr = carrier_sum[15:8];
  assign carrier_read = demod_valid_s1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_valid_s1 <= 1'b0;
      demod_valid_s2 <= 1'b0;
      demod_valid_s3 <= 1'b0;
      demod_valid_s4 <= 1'b0;
      demod_channel_s1 <= '0;
      demod_channel_s2 <= '0;
      demod_channel_s3 <= '0;
      demod_channel_s4 <= '0;
      demod_gap_s1 <= 1'b0;
      demod_gap_s2 <= 1'b0;
      demod_gap_s3 <= 1'b0;
      demod_gap_s4 <= 1'b0;
      demod_dump_s2 <= 1'b0;
      demod_dump_s3 <= 1'b0;
      demod_dump_s4 <= 1'b0;
    end else begin
      demod_valid_s1 <= in_valid;
      demod_valid_s2 <= demod_valid_s1;
      demod_valid_s3 <= demod_valid_s2;
      demod_valid_s4 <= demod_valid_s3;
      demod_channel_s1 <= in_channel;
      demod_channel_s2 <= demod_channel_s1;
      demod_channel_s3 <= demod_channel_s2;
      demod_channel_s4 <= demod_channel_s3;
      demod_gap_s1 <= in_gap;
      demod_gap_s2 <= demod_gap_s1;
      demod_gap_s3 <= demod_gap_s2;
      demod_gap_s4 <= demod_gap_s3;
      demod_dump_s2 <= demod_dump_s1;
      demod_dump_s3 <= demod_dump_s2;
      demod_dump_s4 <= demod_dump_s3;
    end
  end

  // Mix, first multiplier stage
  ecd_mult_split #(
    .A_BITS   (16),
    .B_BITS   (16),
    .LOW_BITS (8),
    .B_SIGNED (1'b1)
  ) u_mix_cos (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .a            (cancel_data_s4),
    .b            (carrier_rdata[31:16]),
    .low_product  (cos_low_s1),
    .high_product (cos_high_s1)
  );

  ecd_mult_split #(
    .A_BITS   (16),
    .B_BITS   (16),
    .LOW_BITS (8),
    .B_SIGNED (1'b1)
  ) u_mix_sin (
    .clk          (unit_clk),
    .rst_n        (rst_n),
    .a            (cancel_data_s4),
    .b            (carrier_rdata[15:0]),
    .low_product  (sin_low_s1),
    .high_product (sin_high_s1)
  );

  // Mix, second stage with rnd(, 15)
  assign cos_product = (33'(cos_high_s1) <<< 8) + 33'(cos_low_s1) + 33'sd16384;
  assign sin_product = (33'(sin_high_s1) <<< 8) + 33'(sin_low_s1) + 33'sd16384;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid_s1 <= 1'b0;
      mix_valid_s2 <= 1'b0;
      mix_channel_s1 <= '0;
      mix_channel_s2 <= '0;
      mix_gap_s1 <= 1'b0;
      mix_gap_s2 <= 1'b0;
      mix_dump_s1 <= 1'b0;
      mix_dump_s2 <= 1'b0;
      mix_i_s2 <= '0;
      mix_q_s2 <= '0;
    end else begin
      mix_valid_s1 <= demod_valid_s4;
      mix_valid_s2 <= mix_valid_s1;
      mix_channel_s1 <= demod_channel_s4;
      mix_channel_s2 <= mix_channel_s1;
      mix_gap_s1 <= demod_gap_s4;
      mix_gap_s2 <= mix_gap_s1;
      mix_dump_s1 <= demod_dump_s4;
      mix_dump_s2 <= mix_dump_s1;
      mix_i_s2 <= cos_product[31:15];
      mix_q_s2 <= sin_product[31:15];
    end
  end

  // Integrate, and clear the channel after its dump
  assign sum_i = accum_i[mix_channel_s2] + 27'(mix_i_s2);
  assign sum_q = accum_q[mix_channel_s2] + 27'(mix_q_s2);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        accum_i[c] <= '0;
        accum_q[c] <= '0;
      end
    end else if (mix_valid_s2) begin
      accum_i[mix_channel_s2] <= mix_dump_s2 ? 27'sd0 : sum_i;
      accum_q[mix_channel_s2] <= mix_dump_s2 ? 27'sd0 : sum_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_valid <= 1'b0;
      integ_channel <= '0;
      integ_gap <= 1'b0;
      integ_dump <= 1'b0;
      integ_i <= '0;
      integ_q <= '0;
    end else begin
      integ_valid <= mix_valid_s2;
      integ_channel <= mix_channel_s2;
      integ_gap <= mix_gap_s2;
      integ_dump <= mix_dump_s2;
      integ_i <= sum_i;
      integ_q <= sum_q;
    end
  end

  // Scale for the period length: sat27(v << s)
  assign shifted_i = 33'(integ_i) <<< scale_shift;
  assign shifted_q = 33'(integ_q) <<< scale_shift;

  always_comb begin
    if (shifted_i > 33'sd67108863) begin
      scaled_i = 27'sh3ffffff;
    end else if (shifted_i < -33'sd67108864) begin
      scaled_i = 27'sh4000000;
    end else begin
      scaled_i = shifted_i[26:0];
    end

    if (shifted_q > 33'sd67108863) begin
      scaled_q = 27'sh3ffffff;
    end else if (shifted_q < -33'sd67108864) begin
      scaled_q = 27'sh4000000;
    end else begin
      scaled_q = shifted_q[26:0];
    end
  end

  // Round Qn for sym(Qn, g) ahead of the shift: Qn + 2^(g-1) - [Qn < 0] for g > 0
  assign loop_half = (loop_gain == 5'd0) ? 32'sd0 : $signed(32'd1 << (loop_gain - 5'd1));
  assign loop_sum = 32'(scaled_q) + loop_half - 32'(scaled_q[26] && (loop_gain != 5'd0));

  // Allow the half turn only where In < 0 and |In| > |Qn|. A quarter turn off
  // lock, where |Qn| is the larger, a half turn would mirror the state and the
  // next step would undo it. The test is registered to keep it off the phase
  // update path.
  assign half_turn = scaled_q[26] ? (scaled_i < scaled_q) : (scaled_i < -scaled_q);

  assign dump_next_valid = integ_valid && integ_dump;
  assign dump_next_channel = integ_channel;
  assign dump_next_in = scaled_i;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_channel <= '0;
      dump_in <= '0;
      dump_qn <= '0;
      dump_loop_sum <= '0;
      dump_loop_gain <= '0;
      dump_half_turn <= 1'b0;
      dump_whole <= 1'b0;
    end else begin
      dump_valid <= dump_next_valid;
      dump_channel <= integ_channel;
      dump_in <= scaled_i;
      dump_qn <= scaled_q;
      dump_loop_sum <= loop_sum;
      dump_loop_gain <= loop_gain;
      dump_half_turn <= half_turn;
      dump_whole <= window_whole[integ_channel] && !integ_gap;
    end
  end

  // Break the windows once the samples taken before a restart have passed the
  // integrator. A sample at the input register in a restart cycle is already
  // outside the count and reaches the integrator BREAK_LAG cycles later. The
  // dumps ahead of it close windows that began before the restart, so they are
  // judged as usual, and only the windows after them are broken.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      break_delay <= '0;
    end else if (restart) begin
      break_delay <= 3'(BREAK_LAG);
    end else if (break_delay != 3'd0) begin
      break_delay <= break_delay - 3'd1;
    end
  end

  assign window_break = (break_delay == 3'd1);

  // Mark windows whole at their dump and broken by a gap or a restart
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_whole <= '0;
    end else if (window_break) begin
      window_whole <= '0;
    end else if (integ_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (integ_dump && (integ_channel == 3'(c))) begin
          window_whole[c] <= 1'b1;
        end else if (integ_gap) begin
          window_whole[c] <= 1'b0;
        end
      end
    end
  end

  // Track the phase on whole windows only: th -= sym(Qn, g), then the half turn.
  // The gain is taken with the rounding, so that a write never splits them.
  assign loop_step = dump_loop_sum >>> dump_loop_gain;
  assign phase_next = channel_phase[dump_channel] - loop_step[15:0] + {dump_half_turn, 15'd0};

  // Find the channels whose phase update is between read and write-back
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      phase_in_flight[c] = (demod_valid_s1 && demod_dump_s1 && (demod_channel_s1 == 3'(c)))
                         || (demod_valid_s2 && demod_dump_s2 && (demod_channel_s2 == 3'(c)))
                         || (demod_valid_s3 && demod_dump_s3 && (demod_channel_s3 == 3'(c)))
                         || (demod_valid_s4 && demod_dump_s4 && (demod_channel_s4 == 3'(c)))
                         || (mix_valid_s1 && mix_dump_s1 && (mix_channel_s1 == 3'(c)))
                         || (mix_valid_s2 && mix_dump_s2 && (mix_channel_s2 == 3'(c)))
                         || (integ_valid && integ_dump && (integ_channel == 3'(c)))
                         || (dump_valid && (dump_channel == 3'(c)));
    end
  end

  // Apply a write at once when its channel has no update in flight, else at its write-back
  assign direct_write = phase_write && !override_pending && !phase_in_flight[phase_channel];
  assign override_hit = (override_pending || phase_write) && dump_valid && (dump_channel == phase_channel);
  assign phase_done = direct_write || override_hit;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      override_pending <= 1'b0;
    end else if (override_hit) begin
      override_pending <= 1'b0;
    end else if (phase_write && phase_in_flight[phase_channel]) begin
      override_pending <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_phase[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (dump_valid && (dump_channel == 3'(c))) begin
          if (override_hit) begin
            channel_phase[c] <= phase_wdata;
          end else if (track && dump_whole) begin
            channel_phase[c] <= phase_next;
          end
        end else if (direct_write && (phase_channel == 3'(c))) begin
          channel_phase[c] <= phase_wdata;
        end
      end
    end
  end

  // Keep each channel's last dump for reading
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        last_in[c] <= '0;
        last_qn[c] <= '0;
      end
    end else if (dump_valid) begin
      last_in[dump_channel] <= dump_in;
      last_qn[dump_channel] <= dump_qn;
    end
  end

  assign phase_rdata = channel_phase[read_channel];
  assign in_rdata = last_in[read_channel];
  assign qn_rdata = last_qn[read_channel];

endmodule
