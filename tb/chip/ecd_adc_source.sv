`timescale 1ns/1ps
// ADC source

module ecd_adc_source
  import ecd_chip_tb_pkg::*;
(
  output logic        adc_clk,
  output logic [13:0] adc_data,
  output logic        adc_frame
);

  // Clock and launch timing
  real     clock_phase_ns = 0.0;
  real     clock_period_ns = 10.0;
  real     clock_shift_ns = 0.0;
  realtime last_rise_ns = 0.0;
  real     launch_ns = 2.5;
  bit      clock_running = 0;

  // Signal per channel
  int  amplitude [8];
  int  carrier_phase [8];
  int  offset [8];
  int  signal_frames = 16;
  int  noise_amplitude = 0;
  int  ripple_amplitude = 0;
  real ripple_period_ns = 10000.0;
  real ripple_start_ns = 0.0;

  // Stream state
  bit      markers_on = 0;
  int      slot = 0;
  longint  frame = 0;
  longint  sent = 0;
  int      noise_state = 32'h1234_5678;
  bit      marked_before = 0;
  longint  first_frame = 0;
  realtime last_launch_ns = 0.0;

  // Error injection for the next frame boundary
  int early_slot = 0;
  bit missing_next = 0;
  int late_by = 0;
  int late_count = 0;

  // Log of launched samples for the scoreboard
  bit      logging = 0;
  adc_sample_t log_queue [$];

  initial begin
    for (int c = 0; c < 8; c++) begin
      amplitude[c] = 0;
      carrier_phase[c] = 0;
      offset[c] = 0;
    end
    adc_clk = 1'b0;
    adc_data = '0;
    adc_frame = 1'b0;
  end

  // Start the forwarded clock at its own phase
  task automatic start_clock(input real phase_ns, input real launch_delay_ns);
    clock_phase_ns = phase_ns;
    launch_ns = launch_delay_ns;
    clock_running = 1;
  endtask

  initial begin
    while (!clock_running) begin
      #(1.0);
    end
    #(clock_phase_ns);
    forever begin
      adc_clk = 1'b1;
      last_rise_ns = $realtime;
      #(clock_period_ns / 2.0);
      adc_clk = 1'b0;
      #(clock_period_ns / 2.0 + clock_shift_ns);
      clock_shift_ns = 0.0;
    end
  end

  // Move the rising edges to offset_ns after a reference edge, by a longer low phase
  task automatic place_edges(input realtime reference_edge, input real offset_ns);
    real shift;
    @(posedge adc_clk);
    shift = reference_edge + offset_ns - $realtime;
    shift -= clock_period_ns * $floor(shift / clock_period_ns);
    clock_shift_ns = shift;
    @(posedge adc_clk);
  endtask

  // Form one sample of the waveform
  function automatic int triangle(input real position);
    real fraction;
    fraction = position - $floor(position);
    if (fraction < 0.5) begin
      return $rtoi(($itor(ripple_amplitude) * (4.0 * fraction - 1.0)));
    end
    return $rtoi(($itor(ripple_amplitude) * (3.0 - 4.0 * fraction)));
  endfunction

  function automatic logic [13:0] waveform(input int channel, input longint frame_number, input realtime now,
                                           input bit with_ripple);
    real angle;
    int  value;
    int  noise;
    angle = 6.283185307179586 * ($itor(frame_number % signal_frames) / $itor(signal_frames)
            + $itor(carrier_phase[channel]) / 65536.0);
    value = $rtoi($floor($itor(amplitude[channel]) * $cos(angle) + 0.5));
    value += offset[channel];
    if (with_ripple && ripple_amplitude != 0) begin
      value += triangle((now - ripple_start_ns) / ripple_period_ns);
    end
    if (noise_amplitude != 0) begin
      noise_state = noise_state * 1103515245 + 12345;
      noise = int'((noise_state >>> 8) % (2 * noise_amplitude + 1)) ;
      if (noise < 0) begin
        noise = -noise;
      end
      value += noise - noise_amplitude;
    end
    if (value > 8191) begin
      value = 8191;
    end
    if (value < -8192) begin
      value = -8192;
    end
    return value[13:0];
  endfunction

  // Rising clock edge of the next sample of slot 0, with markers on
  function automatic realtime next_frame_edge();
    return last_launch_ns - launch_ns + clock_period_ns * $itor((8 - slot) % 8 + 1);
  endfunction

  // Launch the next sample after each rising edge
  always @(posedge adc_clk) begin
    bit          extra;
    bit          marker;
    logic [13:0] clean;
    int          noise_saved;
    #(launch_ns);
    extra = 0;
    marker = 0;
    if (late_count > 0) begin
      late_count--;
      extra = 1;
    end else if (slot == 0) begin
      if (missing_next) begin
        missing_next = 0;
      end else if (late_by > 0) begin
        late_count = late_by - 1;
        late_by = 0;
        extra = 1;
      end else begin
        marker = markers_on;
        if (marker && !marked_before) begin
          frame = first_frame;
        end
        marked_before = markers_on;
      end
    end else if (early_slot != 0 && slot == early_slot) begin
      early_slot = 0;
      slot = 0;
      frame++;
      marker = markers_on;
    end
    adc_frame = marker;
    last_launch_ns = $realtime;
    noise_saved = noise_state;
    clean = waveform(extra ? 7 : slot, frame, $realtime, 1'b0);
    noise_state = noise_saved;
    adc_data = waveform(extra ? 7 : slot, frame, $realtime, 1'b1);
    if (logging) begin
      adc_sample_t entry;
      entry.index = sent;
      entry.data = adc_data;
      entry.clean = clean;
      entry.marker = marker;
      entry.slot = extra ? -1 : slot;
      entry.frame = frame;
      entry.launched = $realtime;
      log_queue.push_back(entry);
    end
    sent++;
    if (!extra) begin
      slot++;
      if (slot == 8) begin
        slot = 0;
        frame++;
      end
    end
  end

endmodule
