`timescale 1ns/1ps
// Latency probe around the chip testbench

module ecd_latency_tb;

  ecd_chip_tb u_bench ();

  localparam int PERIOD = 16;
  localparam real FRAME_NS = 80.0;
  localparam real CARRIER_NS = FRAME_NS * PERIOD;
  localparam int P_PERIOD = 12'h004;
  localparam int P_WINDOW_END = 12'h005;

  // A result leaves the partition a fixed number of cycles after its sample, and two samples of
  // one channel are at least 8 cycles apart, so the newest sample at least this old is the one
  localparam int DEPTH_MIN = 12;

  // Settled windows that every partition must produce after the last step of a case
  localparam int WINDOWS_AFTER = 8;

  real     period_ns = 6.4;
  string   case_name = "workload";
  int      case_part = 0;
  string   case_order = "0123";
  real     gap_ns = 0.0;
  int      case_frames = 1;
  int      realignments = 20;
  real     traffic_ns = 60000.0;

  realtime sample_time [4][2][$];
  realtime window_last [4][2][$];
  realtime event_done = 1.0e18;
  int      windows_after [4];
  int      measured = 0;
  int      unmatched = 0;
  int      worst = 0;
  int      worst_after = 0;
  int      best = 1000;
  int      depth_min = 1000;
  int      depth_max = 0;
  int      worst_axis = -1;
  realtime worst_at = 0.0;
  bit      reported = 0;
  bit      trace = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("part=%d", case_part));
    void'($value$plusargs("order=%s", case_order));
    void'($value$plusargs("gap_ns=%f", gap_ns));
    void'($value$plusargs("frames=%d", case_frames));
    void'($value$plusargs("realignments=%d", realignments));
    void'($value$plusargs("workload_ns=%f", traffic_ns));
    trace = $test$plusargs("trace");
    for (int p = 0; p < 4; p++) begin
      windows_after[p] = 0;
    end
  end

  function automatic int window_end(int p);
    return (p + 1) * PERIOD / 4 - 1;
  endfunction

  // ---------------------------------------------------------------------
  // Probe

  // Keep the times of the last samples of each plane at a partition input register
  task automatic input_sample(int p, logic valid, logic [2:0] channel);
    if (valid !== 1'b1 || channel[1:0] != 2'd3) begin
      return;
    end
    sample_time[p][channel[2]].push_back($realtime);
    if (sample_time[p][channel[2]].size() > 8) begin
      void'(sample_time[p][channel[2]].pop_front());
    end
  endtask

  // Find the sample behind a dumped result of channel 3 or 7: it ends its carrier period
  task automatic partition_result(int p, logic valid, logic [2:0] channel);
    int depth;
    if (valid !== 1'b1 || channel[1:0] != 2'd3) begin
      return;
    end
    for (int i = sample_time[p][channel[2]].size() - 1; i >= 0; i--) begin
      depth = $rtoi(($realtime - sample_time[p][channel[2]][i]) / period_ns + 0.5);
      if (depth >= DEPTH_MIN) begin
        window_last[p][channel[2]].push_back(sample_time[p][channel[2]][i]);
        if (trace) begin
          $display("[%0t] window end of plane %0d, last sample at %0.1f ns", $time, 2 * p + channel[2],
                   sample_time[p][channel[2]][i]);
        end
        depth_min = (depth < depth_min) ? depth : depth_min;
        depth_max = (depth > depth_max) ? depth : depth_max;
        if (channel[2] == 1'b0 && $realtime > event_done) begin
          windows_after[p]++;
        end
        return;
      end
    end
    unmatched++;
  endtask

  // Match an axis word at the framer input with the last sample of its window
  task automatic axis_in(int axis);
    int      p;
    int      half;
    int      cycles;
    realtime last;
    p = axis / 4;
    half = (axis % 4) / 2;
    if (window_last[p][half].size() == 0) begin
      unmatched++;
      return;
    end
    last = window_last[p][half][0];
    if (axis % 2 == 1) begin
      void'(window_last[p][half].pop_front());
    end
    cycles = $rtoi(($realtime - last) / period_ns + 0.5);
    measured++;
    if (trace) begin
      $display("[%0t] axis %0d word after %0d cycles", $time, axis, cycles);
    end
    if (cycles > worst) begin
      worst = cycles;
      worst_axis = axis;
      worst_at = $realtime;
    end
    if (cycles < best) begin
      best = cycles;
    end
    if (last > event_done && cycles > worst_after) begin
      worst_after = cycles;
    end
  endtask

  // Frame 0 start of each partition's count, taken back from its latest step. A count that
  // starts on a decision steps a few cycles after its frame start, so the value is settled only
  // from its next step on.
  realtime zero_at [4];
  bit      count_running [4] = '{0, 0, 0, 0};
  int      count_value [4];
  int      count_starts [4] = '{0, 0, 0, 0};

  task automatic frame_count(int p, logic [9:0] count, logic waiting);
    if (waiting !== 1'b0) begin
      count_running[p] = 0;
      return;
    end
    if (!count_running[p]) begin
      count_starts[p]++;
    end
    if (!count_running[p] || int'(count) != count_value[p]) begin
      zero_at[p] = $realtime - FRAME_NS * $itor(count);
    end
    count_running[p] = 1;
    count_value[p] = int'(count);
  endtask

  // Sample the registers in the middle of each core cycle
  always @(negedge u_bench.core_clk) begin
    if (u_bench.rst_n_drive === 1'b0) begin
      for (int p = 0; p < 4; p++) begin
        for (int half = 0; half < 2; half++) begin
          sample_time[p][half].delete();
          window_last[p][half].delete();
        end
      end
    end
    input_sample(0, u_bench.dut.u_core.u_part0.smp_valid_r, u_bench.dut.u_core.u_part0.smp_channel_r);
    input_sample(1, u_bench.dut.u_core.u_part1.smp_valid_r, u_bench.dut.u_core.u_part1.smp_channel_r);
    input_sample(2, u_bench.dut.u_core.u_part2.smp_valid_r, u_bench.dut.u_core.u_part2.smp_channel_r);
    input_sample(3, u_bench.dut.u_core.u_part3.smp_valid_r, u_bench.dut.u_core.u_part3.smp_channel_r);
    frame_count(0, u_bench.dut.u_core.u_part0.u_demodulator.frame_count,
                u_bench.dut.u_core.u_part0.u_demodulator.frame_waiting);
    frame_count(1, u_bench.dut.u_core.u_part1.u_demodulator.frame_count,
                u_bench.dut.u_core.u_part1.u_demodulator.frame_waiting);
    frame_count(2, u_bench.dut.u_core.u_part2.u_demodulator.frame_count,
                u_bench.dut.u_core.u_part2.u_demodulator.frame_waiting);
    frame_count(3, u_bench.dut.u_core.u_part3.u_demodulator.frame_count,
                u_bench.dut.u_core.u_part3.u_demodulator.frame_waiting);
    for (int p = 0; p < 4; p++) begin
      partition_result(p, u_bench.dut.u_core.res_valid[p], u_bench.dut.u_core.res_channel[p]);
    end
    if (u_bench.dut.u_core.u_framer.framer_in_valid === 1'b1) begin
      axis_in(int'(u_bench.dut.u_core.u_framer.framer_in_word[27:24]));
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus through the ADC sources

  // Stop the frame markers, so that the port drops every sample
  task automatic markers_off(int p);
    case (p)
      0: u_bench.u_adc0.markers_on = 0;
      1: u_bench.u_adc1.markers_on = 0;
      2: u_bench.u_adc2.markers_on = 0;
      default: u_bench.u_adc3.markers_on = 0;
    endcase
  endtask

  // Send markers again. The source keeps its frame timing, so the port starts at its next frame.
  task automatic markers_on(int p);
    case (p)
      0: u_bench.u_adc0.markers_on = 1;
      1: u_bench.u_adc1.markers_on = 1;
      2: u_bench.u_adc2.markers_on = 1;
      default: u_bench.u_adc3.markers_on = 1;
    endcase
  endtask

  task automatic miss_marker(int p);
    case (p)
      0: u_bench.u_adc0.missing_next = 1;
      1: u_bench.u_adc1.missing_next = 1;
      2: u_bench.u_adc2.missing_next = 1;
      default: u_bench.u_adc3.missing_next = 1;
    endcase
  endtask

  function automatic bit marker_pending(int p);
    case (p)
      0: return u_bench.u_adc0.missing_next;
      1: return u_bench.u_adc1.missing_next;
      2: return u_bench.u_adc2.missing_next;
      default: return u_bench.u_adc3.missing_next;
    endcase
  endfunction

  function automatic int source_frame(int p);
    case (p)
      0: return int'(u_bench.u_adc0.frame % PERIOD);
      1: return int'(u_bench.u_adc1.frame % PERIOD);
      2: return int'(u_bench.u_adc2.frame % PERIOD);
      default: return int'(u_bench.u_adc3.frame % PERIOD);
    endcase
  endfunction

  function automatic int source_slot(int p);
    case (p)
      0: return u_bench.u_adc0.slot;
      1: return u_bench.u_adc1.slot;
      2: return u_bench.u_adc2.slot;
      default: return u_bench.u_adc3.slot;
    endcase
  endfunction

  // Frames that a port's partition would have counted if it only counted frames from its own
  // start, as ADC frame number less the offset kept here. Every ADC frame number restarts at 0
  // with the first marker after a pause, which is the partition's own frame 0 then too.
  int offset [4] = '{0, 0, 0, 0};

  // Frames left to that count's window end; two partitions with equal values end together
  function automatic int to_window_end(int p);
    return (window_end(p) - source_frame(p) + offset[p] + 4 * PERIOD) % PERIOD;
  endfunction

  // Wait for the middle of a frame of source p, where all sources are in the same frame
  task automatic wait_mid_frame(int p);
    while (source_slot(p) != 4) begin
      #(1.0);
    end
  endtask

  task automatic drop_frames(int p, int frames);
    for (int i = 0; i < frames; i++) begin
      miss_marker(p);
      while (marker_pending(p)) begin
        #(1.0);
      end
    end
    offset[p] += frames;
  endtask

  // Drop frames on port p until its own count would end windows with partition q
  task automatic line_up(int p, int q);
    int frames;
    wait_mid_frame(q);
    frames = (to_window_end(q) - to_window_end(p) + PERIOD) % PERIOD;
    $display("[%0t] line up: %0d frames dropped on port %0d to end windows with partition %0d", $time, frames, p, q);
    drop_frames(p, frames);
  endtask

  // Take every partition out of the bench's value checks, since the cases disturb them
  task automatic release_checks();
    for (int p = 0; p < 4; p++) begin
      u_bench.check_mode[p] = 0;
      u_bench.feed_active[p] = 0;
      u_bench.clear_partition_expectations(p);
    end
  endtask

  // ---------------------------------------------------------------------
  // Cases

  // Partition reset from SPI while the other ports stream. The other three are first brought to
  // end their windows together by dropped frames. Port p pauses its frames while its partition is
  // reset and set up, and starts again at the frame that would put p's window ends on theirs.
  task automatic case_reset(int p);
    int q;
    q = (p + 1) % 4;
    release_checks();
    line_up((p + 2) % 4, q);
    line_up((p + 3) % 4, q);
    #(2.0 * PERIOD * FRAME_NS);
    markers_off(p);
    $display("[%0t] case reset: partition reset %0d, %0d words so far, worst %0d cycles", $time, p, measured,
             worst);
    u_bench.control_value[8 + p] = 1'b1;
    u_bench.control_write(u_bench.control_value);
    u_bench.control_value[8 + p] = 1'b0;
    u_bench.control_write(u_bench.control_value);
    u_bench.part_write(p, P_PERIOD, 32'(PERIOD));
    u_bench.part_write(p, P_WINDOW_END, 32'(window_end(p)));
    #(500.0);
    do begin
      wait_mid_frame(q);
      #(10.0);
    end while ((to_window_end(q) + PERIOD - 1) % PERIOD != window_end(p));
    offset[p] = 0;
    $display("[%0t] case reset: port %0d starts again", $time, p);
    markers_on(p);
  endtask

  // Restart every partition's frame count, then start the ports one at a time. Unless a gap is
  // given, each gap is chosen so that partitions counting frames from their own start would all
  // end their windows in the same frame: a multiple of 4 frames, plus 10 ns so that no enable
  // falls on a frame boundary.
  task automatic case_enable(string order);
    int  port;
    int  previous;
    real wait_ns;
    release_checks();
    for (int p = 0; p < 4; p++) begin
      markers_off(p);
    end
    $display("[%0t] case enable: ports stopped, M written again in every partition", $time);
    for (int p = 0; p < 4; p++) begin
      u_bench.part_write(p, P_PERIOD, 32'(PERIOD));
    end
    #(500.0);
    wait_mid_frame(order.getc(0) - "0");
    #(65.0);
    for (int i = 0; i < 4; i++) begin
      port = order.getc(i) - "0";
      if (i > 0) begin
        wait_ns = gap_ns;
        if (wait_ns <= 0.0) begin
          wait_ns = FRAME_NS * ((window_end(previous) - window_end(port) + PERIOD) % PERIOD) + 10.0;
        end
        #(wait_ns);
      end
      $display("[%0t] case enable: port %0d starts", $time, port);
      offset[port] = 0;
      markers_on(port);
      previous = port;
    end
  endtask

  // Dropped frames on port p. With no frame count given, the other three are first brought to end
  // their windows together, and p then drops as many frames as put its window ends on theirs.
  task automatic case_drop(int p, int frames);
    int q;
    q = (p + 1) % 4;
    release_checks();
    if (frames == 0) begin
      line_up((p + 2) % 4, q);
      line_up((p + 3) % 4, q);
      #(2.0 * PERIOD * FRAME_NS);
      $display("[%0t] case drop: %0d words so far, worst %0d cycles", $time, measured, worst);
      line_up(p, q);
    end else begin
      drop_frames(p, frames);
      $display("[%0t] case drop: %0d frames dropped on port %0d", $time, frames, p);
    end
  endtask

  // Alternating realignments of partitions 0 and 1, whose ports run half a frame apart, each by a
  // partition reset and a write of M or by a port disable and enable. Partition 0 aligns to 1 and
  // 1 to 0, since each is the other's lowest-numbered eligible partition. After each realignment,
  // the frame starts of partitions 0 and 1 must keep their offsets to those of 2 and 3.
  real     relation [2][2];
  int      moved_steps = 0;

  // Offset of partition p's frame 0 start after partition q's, 0 to one carrier period
  function automatic real relation_ns(int p, int q);
    real offset;
    offset = zero_at[p] - zero_at[q];
    return offset - CARRIER_NS * $floor(offset / CARRIER_NS);
  endfunction

  function automatic string relations_text();
    return $sformatf("0 on 2 %0.2f, 0 on 3 %0.2f, 1 on 2 %0.2f, 1 on 3 %0.2f frames",
                     relation_ns(0, 2) / FRAME_NS, relation_ns(0, 3) / FRAME_NS,
                     relation_ns(1, 2) / FRAME_NS, relation_ns(1, 3) / FRAME_NS);
  endfunction

  // Compare the offsets with those before the step and keep them. A count that has started on a
  // decision can still show its start a few cycles late, so only a shift of half a frame or more
  // is a move.
  task automatic take_relations(int step, output bit moved);
    real shift;
    moved = 0;
    for (int p = 0; p < 2; p++) begin
      for (int q = 2; q < 4; q++) begin
        shift = relation_ns(p, q) - relation[p][q - 2];
        shift -= CARRIER_NS * $floor(shift / CARRIER_NS + 0.5);
        if (step > 0 && (shift >= FRAME_NS / 2.0 || shift <= -FRAME_NS / 2.0)) begin
          moved = 1;
          $display("[%0t] tie: realignment %0d moved partition %0d by %0.2f frames against partition %0d",
                   $time, step, p, shift / FRAME_NS, q);
        end
        relation[p][q - 2] = relation_ns(p, q);
      end
    end
  endtask

  task automatic realign(int p, string by);
    if (by == "reset") begin
      u_bench.control_value[8 + p] = 1'b1;
      u_bench.control_write(u_bench.control_value);
      u_bench.control_value[8 + p] = 1'b0;
      u_bench.control_write(u_bench.control_value);
      u_bench.part_write(p, P_PERIOD, 32'(PERIOD));
    end else begin
      u_bench.control_value[p] = 1'b0;
      u_bench.control_write(u_bench.control_value);
      u_bench.control_value[p] = 1'b1;
      u_bench.control_write(u_bench.control_value);
    end
  endtask

  task automatic case_tie(string by, output string failure);
    int      p;
    int      starts;
    realtime limit;
    bit      moved;
    real     offset;
    string   mark;
    failure = "";
    release_checks();
    offset = u_bench.u_adc1.clock_phase_ns - u_bench.u_adc0.clock_phase_ns;
    $display("[%0t] tie: port 1 runs %0.1f ns after port 0, %0d realignments by %s", $time, offset, realignments, by);

    // Wait for all four counts, then note the offsets
    limit = $realtime + 2.0 * CARRIER_NS;
    while (!(count_running[0] && count_running[1] && count_running[2] && count_running[3])) begin
      if ($realtime > limit) begin
        failure = "a partition never ran before the first realignment";
        return;
      end
      #(FRAME_NS);
    end
    #(3.0 * FRAME_NS);
    take_relations(0, moved);
    $display("[%0t] tie: before the first realignment, %s", $time, relations_text());

    for (int step = 1; step <= realignments; step++) begin
      p = (step - 1) % 2;
      starts = count_starts[p];
      realign(p, by);

      // Wait for the count to start again, then for a settled frame start
      limit = $realtime + 4.0 * CARRIER_NS;
      while (count_starts[p] == starts || !count_running[p]) begin
        if ($realtime > limit) begin
          failure = $sformatf("partition %0d did not realign after step %0d", p, step);
          return;
        end
        #(10.0);
      end
      #(3.0 * FRAME_NS);
      take_relations(step, moved);
      moved_steps += int'(moved);
      mark = moved ? ", moved" : "";
      $display("[%0t] tie: realignment %0d of partition %0d, %s%s, %0d words so far, worst %0d cycles",
               $time, step, p, relations_text(), mark, measured, worst);
    end
    if (moved_steps > 0) begin
      failure = $sformatf("alignment moved in %0d of %0d realignments", moved_steps, realignments);
    end
  endtask

  // Offsets of every pair of counts, kept to compare after each round
  real pair_offset [4][4];

  // Compare the offsets of the listed pairs with those kept and keep the new ones. As in the tie
  // cases, a count that has just started can show its start a few cycles late, so only a shift
  // of half a frame or more is a move.
  task automatic compare_pairs(string what, int round, bit all_pairs, inout int moves);
    real shift;
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (all_pairs || q == 3) begin
          shift = relation_ns(p, q) - pair_offset[p][q];
          shift -= CARRIER_NS * $floor(shift / CARRIER_NS + 0.5);
          if (round > 0 && (shift >= FRAME_NS / 2.0 || shift <= -FRAME_NS / 2.0)) begin
            moves++;
            $display("[%0t] %s: round %0d moved partition %0d by %0.2f frames against partition %0d",
                     $time, what, round, p, shift / FRAME_NS, q);
          end
          pair_offset[p][q] = relation_ns(p, q);
        end
      end
    end
    $display("[%0t] %s: round %0d, 0 on 3 %0.2f, 1 on 3 %0.2f, 2 on 3 %0.2f, 0 on 1 %0.2f frames", $time, what,
             round, relation_ns(0, 3) / FRAME_NS, relation_ns(1, 3) / FRAME_NS, relation_ns(2, 3) / FRAME_NS,
             relation_ns(0, 1) / FRAME_NS);
  endtask

  // Wait until partition p has started its count again since 'starts', then for a settled frame
  // start
  task automatic wait_restart(int p, int starts, string what, inout string failure);
    realtime limit;
    limit = $realtime + 4.0 * CARRIER_NS;
    while (count_starts[p] == starts || !count_running[p]) begin
      if ($realtime > limit) begin
        failure = $sformatf("partition %0d did not start again after %s", p, what);
        return;
      end
      #(10.0);
    end
    #(3.0 * FRAME_NS);
  endtask

  // Chain of references with port 1 half a frame after port 0 and port 2 one frame less 10 ns
  // after it. The ports start in the order 1, 2, 0, 3. Each round then holds partition 1 in
  // reset, writes E of partition 2 again, holds 0 in reset while 1 comes out, and releases 0,
  // so that every partition aligns on another that aligned while it was down.
  task automatic case_chain(output string failure);
    int  order [4] = '{1, 2, 0, 3};
    int  starts;
    int  moves;
    real offset [4];
    failure = "";
    moves = 0;
    release_checks();
    offset[0] = u_bench.u_adc0.clock_phase_ns;
    offset[1] = u_bench.u_adc1.clock_phase_ns - offset[0];
    offset[2] = u_bench.u_adc2.clock_phase_ns - offset[0];
    offset[3] = u_bench.u_adc3.clock_phase_ns - offset[0];
    $display("[%0t] chain: ports 1, 2 and 3 run %0.1f, %0.1f and %0.1f ns after port 0, %0d rounds", $time,
             offset[1], offset[2], offset[3], realignments);

    // Stop every port, then start them in turn
    for (int p = 0; p < 4; p++) begin
      u_bench.control_value[p] = 1'b0;
    end
    u_bench.control_write(u_bench.control_value);
    #(2.0 * FRAME_NS);
    foreach (order[i]) begin
      starts = count_starts[order[i]];
      $display("[%0t] chain: port %0d starts", $time, order[i]);
      u_bench.control_value[order[i]] = 1'b1;
      u_bench.control_write(u_bench.control_value);
      wait_restart(order[i], starts, "its port started", failure);
      if (failure != "") begin
        return;
      end
    end
    compare_pairs("chain", 0, 1'b0, moves);

    for (int round = 1; round <= realignments; round++) begin
      // Hold partition 1 in reset
      u_bench.control_value[9] = 1'b1;
      u_bench.control_write(u_bench.control_value);
      #(3.0 * FRAME_NS);

      // Write E of partition 2 with its value
      starts = count_starts[2];
      u_bench.part_write(2, P_WINDOW_END, 32'(window_end(2)));
      wait_restart(2, starts, "its write of E", failure);
      if (failure != "") begin
        return;
      end

      // Hold partition 0 in reset and release partition 1
      starts = count_starts[1];
      u_bench.control_value[8] = 1'b1;
      u_bench.control_value[9] = 1'b0;
      u_bench.control_write(u_bench.control_value);
      u_bench.part_write(1, P_PERIOD, 32'(PERIOD));
      wait_restart(1, starts, "its reset", failure);
      if (failure != "") begin
        return;
      end

      // Release partition 0
      starts = count_starts[0];
      u_bench.control_value[8] = 1'b0;
      u_bench.control_write(u_bench.control_value);
      u_bench.part_write(0, P_PERIOD, 32'(PERIOD));
      wait_restart(0, starts, "its reset", failure);
      if (failure != "") begin
        return;
      end
      compare_pairs("chain", round, 1'b0, moves);
      $display("[%0t] chain: %0d words so far, worst %0d cycles", $time, measured, worst);
    end
    if (moves > 0) begin
      failure = $sformatf("%0d moves against partition 3 in %0d rounds", moves, realignments);
    end
  endtask

  // Every port disabled, as after BIST, then all enabled in one write. Partition 0 starts alone
  // and the others align on it, so every pair must come back to its offset.
  task automatic case_all(output string failure);
    int starts [4];
    int moves;
    failure = "";
    moves = 0;
    release_checks();
    $display("[%0t] all: port 1 runs %0.1f ns after port 0, %0d rounds", $time,
             u_bench.u_adc1.clock_phase_ns - u_bench.u_adc0.clock_phase_ns, realignments);
    compare_pairs("all", 0, 1'b1, moves);

    for (int round = 1; round <= realignments; round++) begin
      for (int p = 0; p < 4; p++) begin
        starts[p] = count_starts[p];
        u_bench.control_value[p] = 1'b0;
      end
      u_bench.control_write(u_bench.control_value);
      #(3.0 * FRAME_NS);
      for (int p = 0; p < 4; p++) begin
        u_bench.control_value[p] = 1'b1;
      end
      u_bench.control_write(u_bench.control_value);
      for (int p = 0; p < 4; p++) begin
        wait_restart(p, starts[p], "all ports were enabled", failure);
        if (failure != "") begin
          return;
        end
      end
      compare_pairs("all", round, 1'b1, moves);
      $display("[%0t] all: %0d words so far, worst %0d cycles", $time, measured, worst);
    end
    if (moves > 0) begin
      failure = $sformatf("%0d moves of a pair in %0d rounds", moves, realignments);
    end
  endtask

  // ---------------------------------------------------------------------
  // Run

  task automatic report();
    $display("LATENCY words %0d min %0d max %0d cycles", measured, best, worst);
    $display("LATENCY worst on axis %0d at %0.1f ns, %0d cycles for windows after the last step",
             worst_axis, worst_at, worst_after);
    $display("LATENCY partition depth %0d to %0d cycles, %0d unmatched", depth_min, depth_max, unmatched);
    reported = 1;
  endtask

  initial begin
    realtime streaming;
    realtime stream_end;
    bit      settled;
    string   tie_failure;
    #1;
    while (u_bench.rate_from == 0.0) begin
      #(1000.0);
    end
    streaming = u_bench.rate_from;
    stream_end = streaming + traffic_ns;
    $display("[%0t] case %s: traffic from %0.1f ns", $time, case_name, streaming);

    // The workload itself: report once the traffic has drained, in case the bench ends in an error
    if (case_name == "workload") begin
      event_done = streaming;
      #(stream_end + 5000.0 - $realtime);
      report();
    end else begin
      #(3000.0);
      case (case_name)
        "reset": case_reset(case_part);
        "enable": case_enable(case_order);
        "drop": case_drop(case_part, case_frames);
        "tie_walk": case_tie("reset", tie_failure);
        "tie_enable": case_tie("enable", tie_failure);
        "tie_chain": case_chain(tie_failure);
        "tie_all": case_all(tie_failure);
        default: begin
          $display("LATENCY CASE unknown case %s", case_name);
          $finish;
        end
      endcase
      event_done = $realtime;
      $display("[%0t] case %s: last step done, %0d words so far, worst %0d cycles", $time, case_name, measured, worst);
      #(PERIOD * FRAME_NS * (WINDOWS_AFTER + 3));
      settled = 1;
      for (int p = 0; p < 4; p++) begin
        $display("[%0t] case %s: partition %0d ended %0d windows after the last step", $time, case_name, p,
                 windows_after[p]);
        if (windows_after[p] < WINDOWS_AFTER) begin
          settled = 0;
        end
      end
      report();
      if (tie_failure != "") begin
        $display("LATENCY CASE %s", tie_failure);
      end else if ($realtime > stream_end) begin
        $display("LATENCY CASE did not fit in the traffic of the workload");
      end else if (!settled) begin
        $display("LATENCY CASE a partition ended fewer than %0d windows after the last step", WINDOWS_AFTER);
      end else begin
        $display("LATENCY CASE done");
      end
      $finish;
    end
  end

  final begin
    if (!reported || case_name == "workload") begin
      report();
    end
  end

endmodule
