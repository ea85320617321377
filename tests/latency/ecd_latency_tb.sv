`timescale 1ns/1ps
// Latency probe around the chip testbench

module ecd_latency_tb;

  ecd_chip_tb u_bench ();

  localparam int PERIOD = 16;
  localparam real FRAME_NS = 80.0;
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
    #1;
    while (u_bench.rate_from == 0.0) begin
      #(1000.0);
    end
    streaming = u_bench.rate_from;
    stream_end = streaming + 60000.0;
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
      if ($realtime > stream_end) begin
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
