// Period reference relation

module ecd_period_relation (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      smp_valid,
  input  logic [3:0][2:0] smp_channel,
  input  logic [3:0]      frame_error_event,
  input  logic [3:0]      sample_recent,
  input  logic [3:0]      period_valid,
  input  logic [3:0]      period_zero,
  input  logic [3:0]      period_last,
  input  logic [3:0]      period_late,
  input  logic [3:0]      period_eligible,
  output logic [3:0]      ref_valid_next,
  output logic [3:0]      ref_zero_next,
  output logic [3:0]      ref_last_next,
  output logic [3:0]      ref_late_next
);

  logic [3:0]                  frame_start;
  logic [3:0][8:0]             start_history;
  logic [3:0]                  start_settled;
  logic [3:0]                  start_close;
  logic [3:0]                  start_before;
  logic [3:0]                  zero_seen;
  logic [3:0]                  last_seen;
  logic [3:0]                  late_seen;
  logic [3:0]                  one;
  logic [3:0]                  frame_one;
  logic [3:0]                  zero_step;
  logic [3:0]                  zero_middle;
  logic [3:0]                  lone;
  logic [3:0][3:0]             near;
  logic [3:0][3:0][1:0]        offset;
  logic [3:0][3:0]             offset_known;
  logic [3:0][3:0]             ahead;
  logic [3:0][3:0]             behind;
  logic [3:0][3:0]             count_known;
  logic [3:0]                  eligible_seen;
  logic [3:0]                  eligible_rise;
  logic [3:0][3:0]             elder;
  logic [3:0][3:0]             elder_next;
  logic [3:0][3:0]             related;
  logic [3:0][3:0]             candidate;
  logic [3:0]                  forget;
  logic [3:0][3:0]             select;
  logic [3:0]                  found;
  logic [3:0][5:0]             position;
  logic [3:0][3:0]             known;
  logic [3:0][3:0][5:0]        take_zero_at;
  logic [3:0][3:0][5:0]        take_one_at;
  logic [3:0][3:0]             chosen;
  logic [3:0]                  chosen_found;
  logic [3:0]                  chosen_lone;
  logic [3:0]                  chosen_known;
  logic [3:0][5:0]             chosen_zero_at;
  logic [3:0][5:0]             chosen_one_at;

  // Note each partition's samples of channel 0 as they leave for it
  // Bit k of the history is the start k + 1 cycles ago. Two cycles after
  // each start the other partition's starts up to 2 cycles either side of it
  // (close) or 5 to 7 cycles before it (before) are known.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      frame_start[p] = smp_valid[p] && (smp_channel[p] == 3'd0);
      start_settled[p] = start_history[p][1];
      start_close[p] = frame_start[p] || (|start_history[p][3:0]);
      start_before[p] = |start_history[p][8:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_history <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        start_history[p] <= {start_history[p][7:0], frame_start[p]};
      end
    end
  end

  // Mark a pair near when their frame starts lie within 2 cycles
  // The flag is judged 2 cycles after each start of either partition: set
  // where the other started within 2 cycles of it, cleared where the other
  // started 5 to 7 cycles before it, and kept otherwise. The crossing moves
  // a start by up to a cycle, so a pair whose markers stay in place spans at
  // most three adjacent spacings, such as 2 and 3 in turn, and never clears
  // a flag that it has set. A frame error moves a marker, so it clears the
  // flags of its partition as it does the relations. A partition that stops
  // keeps the flags of its pairs, so its remembered relations are judged as
  // they will be used. The near command serves a pair up to 5 cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (frame_error_event[i] || frame_error_event[j]) begin
            near[i][j] <= 1'b0;
          end else if ((start_settled[i] && start_close[j]) || (start_settled[j] && start_close[i])) begin
            near[i][j] <= 1'b1;
          end else if ((start_settled[i] && start_before[j]) || (start_settled[j] && start_before[i])) begin
            near[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Follow each count at the boundary: steps into frame 0, the middle of
  // frame 0, and frame 1, which the period bits do not show
  // Frame 1 is decoded in the cycle that the bits step into it and out of
  // it, so it stands beside the period bits of the same cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      frame_one[p] = period_valid[p]
                   && ((zero_seen[p] && !period_zero[p])
                       || (one[p] && !(late_seen[p] && !period_late[p])));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_seen <= '0;
      last_seen <= '0;
      late_seen <= '0;
      one <= '0;
    end else begin
      zero_seen <= period_zero;
      last_seen <= period_last;
      late_seen <= period_late;
      one <= frame_one;
    end
  end

  // A counted step from frame M-1, not an alignment, starts frame 0
  assign zero_step = period_eligible & period_zero & ~zero_seen & last_seen;
  assign zero_middle = period_eligible & period_zero & period_late & ~late_seen;

  // Remember how the counts of each pair stand
  // Far pairs take the offset, j's frame in progress at i's frame start less
  // i's frame (-2 to +1), at either partition's start of frame 0, where the
  // other count is never near a frame edge. The take at i's start reads j in
  // frame M-1, 0 or 1 (-1, 0, +1), and the one at j's start reads i there
  // (0, -1, -2), so a pair up to two frames apart has one. Where both start
  // in one cycle, i's take stands. Near pairs take the count difference in
  // the middle of i's frame 0, since their frame edges coincide. A take that
  // finds the other count in no frame near frame 0 leaves the relation as it
  // was. A frame error moves a port's marker, so it clears the relations of
  // that partition, and so does a partition that is down while no eligible
  // partition is related to it, since it can then only take a nearest frame
  // start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      offset_known <= '0;
      ahead <= '0;
      behind <= '0;
      count_known <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (frame_error_event[i] || frame_error_event[j] || forget[i] || forget[j]) begin
            offset_known[i][j] <= 1'b0;
            count_known[i][j] <= 1'b0;
          end else begin
            if (zero_step[j] && period_eligible[i] && (period_zero[i] || period_last[i] || frame_one[i])) begin
              offset[i][j] <= period_last[i] ? 2'b00 : (period_zero[i] ? 2'b11 : 2'b10);
              offset_known[i][j] <= 1'b1;
            end
            if (zero_step[i] && period_eligible[j] && (period_zero[j] || period_last[j] || frame_one[j])) begin
              offset[i][j] <= period_last[j] ? 2'b11 : (period_zero[j] ? 2'b00 : 2'b01);
              offset_known[i][j] <= 1'b1;
            end
            if (zero_middle[i] && period_eligible[j] && (period_zero[j] || period_last[j] || frame_one[j])) begin
              ahead[i][j] <= frame_one[j];
              behind[i][j] <= period_last[j];
              count_known[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Let the lowest-numbered waiting partition with samples start alone, and
  // only while no count with samples runs
  // A count that has just started is not yet eligible, and the others must
  // wait for it rather than start on their own.
  always_comb begin
    lone = '0;
    for (int p = 3; p >= 0; p--) begin
      if (!period_valid[p] && sample_recent[p]) begin
        lone = '0;
        lone[p] = 1'b1;
      end
    end
    if (|(period_valid & sample_recent)) begin
      lone = '0;
    end
  end

  // Order the eligible partitions by the cycle in which they became eligible
  // elder[i][j] (i < j) is set when i became eligible before j, or in the
  // same cycle. The order of this cycle is used at once, so that a partition
  // that has just become eligible is never taken as the elder.
  assign eligible_rise = period_eligible & ~eligible_seen;

  always_comb begin
    elder_next = elder;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (eligible_rise[i] && !eligible_rise[j]) begin
          elder_next[i][j] = 1'b0;
        end else if (eligible_rise[j]) begin
          elder_next[i][j] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_seen <= '0;
      elder <= '0;
    end else begin
      eligible_seen <= period_eligible;
      elder <= elder_next;
    end
  end

  // Find each partition's reference: the elder of the eligible partitions
  // related to it, or of all eligible others where none is related
  // Related partitions agree, so any of them restores the same frame start.
  // Taking the elder where none is related keeps a partition that has just
  // moved from serving as the base of the next nearest frame start.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        related[p][r] = period_eligible[r] && (r != p) && known[p][r];
      end
      if (|related[p]) begin
        candidate[p] = related[p];
      end else begin
        for (int r = 0; r < 4; r++) begin
          candidate[p][r] = period_eligible[r] && (r != p);
        end
      end
      for (int r = 0; r < 4; r++) begin
        select[p][r] = candidate[p][r];
        for (int q = 0; q < 4; q++) begin
          if (q != r && candidate[p][q]) begin
            select[p][r] = select[p][r] && ((r < q) ? elder_next[r][q] : !elder_next[q][r]);
          end
        end
      end
      found[p] = |candidate[p];
      forget[p] = !period_eligible[p] && found[p] && !(|related[p]);
    end
  end

  // Decode where each count stands around frame 0
  // From bit 0 up: frame M-1, 0 and 1, each early (channels 0 to 3) and then
  // late (channels 4 to 7).
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      position[r][0] = period_last[r] && !period_late[r];
      position[r][1] = period_last[r] && period_late[r];
      position[r][2] = period_zero[r] && !period_late[r];
      position[r][3] = period_zero[r] && period_late[r];
      position[r][4] = frame_one[r] && !period_late[r];
      position[r][5] = frame_one[r] && period_late[r];
    end
  end

  // Choose, for each partition and each possible reference, the positions
  // of the reference at which the partition takes frame 0 or frame 1
  // A near pair's counts step within a few cycles of each other, so the
  // reference's frame that starts with the partition's is the one in
  // progress when it is early in it and the next one when it is late. The
  // partition takes that frame plus the count difference. A far pair takes
  // the reference's frame in progress less the offset, which is the
  // reference's frame at the partition's start. Seen from the
  // higher-numbered partition the offset is -1 less the pair's, its bitwise
  // inverse.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++) begin
        logic       pair_near;
        logic [1:0] pair_offset;
        logic       pair_offset_known;
        logic       pair_ahead;
        logic       pair_behind;
        logic       pair_count_known;

        if (p < r) begin
          pair_near = near[p][r];
          pair_offset = offset[p][r];
          pair_offset_known = offset_known[p][r];
          pair_ahead = ahead[p][r];
          pair_behind = behind[p][r];
          pair_count_known = count_known[p][r];
        end else begin
          pair_near = near[r][p];
          pair_offset = ~offset[r][p];
          pair_offset_known = offset_known[r][p];
          pair_ahead = behind[r][p];
          pair_behind = ahead[r][p];
          pair_count_known = count_known[r][p];
        end

        known[p][r] = pair_near ? pair_count_known : pair_offset_known;
        if (pair_near && pair_ahead) begin
          take_zero_at[p][r] = 6'b011000;
          take_one_at[p][r] = 6'b100000;
        end else if (pair_near && pair_behind) begin
          take_zero_at[p][r] = 6'b000001;
          take_one_at[p][r] = 6'b000110;
        end else if (pair_near) begin
          take_zero_at[p][r] = 6'b000110;
          take_one_at[p][r] = 6'b011000;
        end else if (pair_offset == 2'b10) begin
          take_zero_at[p][r] = 6'b000000;
          take_one_at[p][r] = 6'b000011;
        end else if (pair_offset == 2'b11) begin
          take_zero_at[p][r] = 6'b000011;
          take_one_at[p][r] = 6'b001100;
        end else if (pair_offset == 2'b00) begin
          take_zero_at[p][r] = 6'b001100;
          take_one_at[p][r] = 6'b110000;
        end else begin
          take_zero_at[p][r] = 6'b110000;
          take_one_at[p][r] = 6'b000000;
        end
      end
    end
  end

  // Register each partition's reference and the positions at which it
  // takes frame 0 or 1
  // These follow the eligibility, the near flags and the relations one cycle
  // late, which keeps the reference's own bits one gate level from the
  // reference registers, as in release 1.0.1. The near flags still hold every
  // frame start up to 2 cycles after the partition's own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen <= '0;
      chosen_found <= '0;
      chosen_lone <= '0;
      chosen_known <= '0;
      chosen_zero_at <= '0;
      chosen_one_at <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        chosen[p] <= select[p];
        chosen_found[p] <= found[p];
        chosen_lone[p] <= lone[p];
        chosen_known[p] <= |(select[p] & known[p]);
        chosen_zero_at[p] <= '0;
        chosen_one_at[p] <= '0;
        for (int r = 0; r < 4; r++) begin
          if (select[p][r]) begin
            chosen_zero_at[p] <= take_zero_at[p][r];
            chosen_one_at[p] <= take_one_at[p][r];
          end
        end
      end
    end
  end

  // Send the chosen reference's bits, a command that keeps the relation, or
  // hold the partition waiting until the first partition runs
  // With a remembered relation the bits are a command: zero alone takes
  // frame 0, zero and late take frame 1, and neither waits for the next
  // sample of channel 0. Without one they are the reference's own, which
  // take its nearest frame start.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [5:0] at;
      logic       own_zero;
      logic       own_last;
      logic       own_late;
      logic       take_zero;
      logic       take_one;
      at = '0;
      own_zero = 1'b0;
      own_last = 1'b0;
      own_late = 1'b0;
      for (int r = 0; r < 4; r++) begin
        at = at | (position[r] & {6{chosen[p][r]}});
        own_zero = own_zero | (period_zero[r] & chosen[p][r]);
        own_last = own_last | (period_last[r] & chosen[p][r]);
        own_late = own_late | (period_late[r] & chosen[p][r]);
      end
      take_zero = |(at & chosen_zero_at[p]);
      take_one = |(at & chosen_one_at[p]);
      ref_valid_next[p] = chosen_found[p] || !chosen_lone[p];
      ref_zero_next[p] = chosen_known[p] ? (take_zero || take_one) : own_zero;
      ref_last_next[p] = !chosen_known[p] && own_last;
      ref_late_next[p] = chosen_known[p] ? take_one : own_late;
    end
  end

endmodule
