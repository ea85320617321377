// Chip core

module ecd_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        adc0_clk,
  input  logic [13:0] adc0_data,
  input  logic        adc0_frame,
  input  logic        adc1_clk,
  input  logic [13:0] adc1_data,
  input  logic        adc1_frame,
  input  logic        adc2_clk,
  input  logic [13:0] adc2_data,
  input  logic        adc2_frame,
  input  logic        adc3_clk,
  input  logic [13:0] adc3_data,
  input  logic        adc3_frame,
  input  logic        pwm_sync,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        out_clk,
  output logic [7:0]  out_data,
  input  logic        test_mode,
  input  logic        scan_en
);

  localparam logic [5:0] PART_TAIL_CYCLES = 6'd63;

  // Clocks and resets
  logic             core_rst_n;
  logic [3:0]       adc_root_clk;
  logic [3:0]       port_reset_request_n;
  logic [3:0]       port_adc_rst_n;
  logic [3:0]       port_core_rst_n;
  logic [3:0]       part_reset_request_n;
  logic [3:0]       part_rst_n;
  logic [3:0]       part_in_reset;
  logic [3:0]       port_in_reset;
  logic             spi_clk;

  // Root clock gates
  logic [3:0]       part_clk;
  logic [3:0]       part_active;
  logic [3:0][5:0]  part_tail;
  logic [3:0]       part_enable_q;
  logic             transform_clk;
  logic             transform_enable_next;
  logic             transform_enable_q;
  logic             framer_clk;
  logic             framer_enable_next;
  logic             framer_enable_q;
  logic             relation_clk;
  logic             relation_active;
  logic [5:0]       relation_tail;
  logic             relation_enable_q;

  // Samples
  logic [3:0]       smp_valid;
  logic [3:0][2:0]  smp_channel;
  logic [3:0][13:0] smp_data;
  logic [3:0]       smp_gap;
  logic [3:0]       fifo_empty;
  logic [3:0]       frame_error_event;
  logic [3:0]       overflow_event;

  // PWM phase
  logic [23:0]      pwm_phase;
  logic             pwm_late;
  logic [9:0]       pwm_phase_top;
  logic [3:0][9:0]  part_pwm_phase;

  // Period reference
  logic [3:0]       period_valid;
  logic [3:0]       period_zero;
  logic [3:0]       period_last;
  logic [3:0]       period_late;
  logic [3:0]       boundary_period_valid;
  logic [3:0]       boundary_period_zero;
  logic [3:0]       boundary_period_last;
  logic [3:0]       boundary_period_late;
  logic [3:0]       eligible_clear;
  logic [3:0]       eligible_seen_low;
  logic [3:0]       eligible;
  logic [3:0][2:0]  sample_timer;
  logic [3:0]       sample_recent;
  logic [3:0]       period_eligible;
  logic [3:0]       ref_valid_next;
  logic [3:0]       ref_zero_next;
  logic [3:0]       ref_last_next;
  logic [3:0]       ref_late_next;
  logic [3:0]       ref_valid;
  logic [3:0]       ref_zero;
  logic [3:0]       ref_last;
  logic [3:0]       ref_late;

  // Configuration
  logic [3:0]       cfg_busy;
  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ready;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_error;

  // Results
  logic [3:0]       res_valid;
  logic [3:0][2:0]  res_channel;
  logic [3:0][23:0] res_data;
  logic [3:0]       res_good;

  // BIST
  logic [3:0]       part_bist_start;
  logic [3:0]       part_bist_done;
  logic [11:0]      part_bist_fail;
  logic [3:0]       part_bist_running;
  logic             weight_bist_start;
  logic             weight_bist_done;
  logic             weight_bist_fail;
  logic             bist_busy;
  logic             bist_done;
  logic [12:0]      bist_result;
  logic             bist_refused_event;
  logic             clear_weights_loaded;
  logic             bist_start_request;

  // Scan
  logic [3:0][1:0]  scan_out;
  logic [3:0][1:0]  part_scan_in;

  // SPI
  logic             request_toggle;
  logic             request_write;
  logic [14:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             response_done;
  logic             response_error;
  logic [31:0]      response_rdata;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             weight_busy;
  logic             weight_valid;
  logic             weight_write;
  logic [6:0]       weight_addr;
  logic [31:0]      weight_wdata;
  logic             weight_ready;
  logic             weight_error;
  logic [31:0]      weight_rdata;
  logic             weight_drop_event;
  logic             access_error_event;

  // Registers
  logic [3:0]       port_enable;
  logic [3:0]       port_reset;
  logic [3:0]       part_reset;
  logic             weights_loaded;
  logic [1:0]       weight_set;
  logic [23:0]      pwm_step;

  // Axis words
  logic             axis_valid;
  logic [3:0]       axis_index;
  logic             axis_good;
  logic [23:0]      axis_data;
  logic             axis_ahead;
  logic             axis_sent;
  logic [7:0]       framer_out_data;

  // Chip reset for the core domain
  ecd_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // Combine the pin reset with the software resets. In test mode only the pin
  // resets, so that shifting the control register cannot reset a domain.
  assign port_reset_request_n = {4{rst_n}} & ({4{test_mode}} | ~port_reset);
  assign part_reset_request_n = {4{rst_n}} & ({4{test_mode}} | ~part_reset);
  assign part_in_reset = ~part_rst_n;
  assign port_in_reset = ~port_core_rst_n;

  // ADC port 0
  ecd_clock_mux u_adc_clock_mux0 (
    .functional_clk (adc0_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (adc_root_clk[0])
  );

  ecd_reset_sync u_adc_reset_sync0 (
    .clk         (adc_root_clk[0]),
    .async_rst_n (port_reset_request_n[0]),
    .test_mode   (test_mode),
    .rst_n       (port_adc_rst_n[0])
  );

  ecd_reset_sync u_port_reset_sync0 (
    .clk         (core_clk),
    .async_rst_n (port_reset_request_n[0]),
    .test_mode   (test_mode),
    .rst_n       (port_core_rst_n[0])
  );

  ecd_adc_port u_adc_port0 (
    .adc_clk            (adc_root_clk[0]),
    .adc_rst_n          (port_adc_rst_n[0]),
    .adc_data           (adc0_data),
    .adc_frame          (adc0_frame),
    .core_clk           (core_clk),
    .core_rst_n         (port_core_rst_n[0]),
    .test_mode          (test_mode),
    .port_enable        (port_enable[0]),
    .partition_in_reset (part_in_reset[0]),
    .smp_valid          (smp_valid[0]),
    .smp_channel        (smp_channel[0]),
    .smp_data           (smp_data[0]),
    .smp_gap            (smp_gap[0]),
    .fifo_empty         (fifo_empty[0]),
    .frame_error_event  (frame_error_event[0]),
    .overflow_event     (overflow_event[0])
  );

  // ADC port 1
  ecd_clock_mux u_adc_clock_mux1 (
    .functional_clk (adc1_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (adc_root_clk[1])
  );

  ecd_reset_sync u_adc_reset_sync1 (
    .clk         (adc_root_clk[1]),
    .async_rst_n (port_reset_request_n[1]),
    .test_mode   (test_mode),
    .rst_n       (port_adc_rst_n[1])
  );

  ecd_reset_sync u_port_reset_sync1 (
    .clk         (core_clk),
    .async_rst_n (port_reset_request_n[1]),
    .test_mode   (test_mode),
    .rst_n       (port_core_rst_n[1])
  );

  ecd_adc_port u_adc_port1 (
    .adc_clk            (adc_root_clk[1]),
    .adc_rst_n          (port_adc_rst_n[1]),
    .adc_data           (adc1_data),
    .adc_frame          (adc1_frame),
    .core_clk           (core_clk),
    .core_rst_n         (port_core_rst_n[1]),
    .test_mode          (test_mode),
    .port_enable        (port_enable[1]),
    .partition_in_reset (part_in_reset[1]),
    .smp_valid          (smp_valid[1]),
    .smp_channel        (smp_channel[1]),
    .smp_data           (smp_data[1]),
    .smp_gap            (smp_gap[1]),
    .fifo_empty         (fifo_empty[1]),
    .frame_error_event  (frame_error_event[1]),
    .overflow_event     (overflow_event[1])
  );

  // ADC port 2
  ecd_clock_mux u_adc_clock_mux2 (
    .functional_clk (adc2_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (adc_root_clk[2])
  );

  ecd_reset_sync u_adc_reset_sync2 (
    .clk         (adc_root_clk[2]),
    .async_rst_n (port_reset_request_n[2]),
    .test_mode   (test_mode),
    .rst_n       (port_adc_rst_n[2])
  );

  ecd_reset_sync u_port_reset_sync2 (
    .clk         (core_clk),
    .async_rst_n (port_reset_request_n[2]),
    .test_mode   (test_mode),
    .rst_n       (port_core_rst_n[2])
  );

  ecd_adc_port u_adc_port2 (
    .adc_clk            (adc_root_clk[2]),
    .adc_rst_n          (port_adc_rst_n[2]),
    .adc_data           (adc2_data),
    .adc_frame          (adc2_frame),
    .core_clk           (core_clk),
    .core_rst_n         (port_core_rst_n[2]),
    .test_mode          (test_mode),
    .port_enable        (port_enable[2]),
    .partition_in_reset (part_in_reset[2]),
    .smp_valid          (smp_valid[2]),
    .smp_channel        (smp_channel[2]),
    .smp_data           (smp_data[2]),
    .smp_gap            (smp_gap[2]),
    .fifo_empty         (fifo_empty[2]),
    .frame_error_event  (frame_error_event[2]),
    .overflow_event     (overflow_event[2])
  );

  // ADC port 3
  ecd_clock_mux u_adc_clock_mux3 (
    .functional_clk (adc3_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (adc_root_clk[3])
  );

  ecd_reset_sync u_adc_reset_sync3 (
    .clk         (adc_root_clk[3]),
    .async_rst_n (port_reset_request_n[3]),
    .test_mode   (test_mode),
    .rst_n       (port_adc_rst_n[3])
  );

  ecd_reset_sync u_port_reset_sync3 (
    .clk         (core_clk),
    .async_rst_n (port_reset_request_n[3]),
    .test_mode   (test_mode),
    .rst_n       (port_core_rst_n[3])
  );

  ecd_adc_port u_adc_port3 (
    .adc_clk            (adc_root_clk[3]),
    .adc_rst_n          (port_adc_rst_n[3]),
    .adc_data           (adc3_data),
    .adc_frame          (adc3_frame),
    .core_clk           (core_clk),
    .core_rst_n         (port_core_rst_n[3]),
    .test_mode          (test_mode),
    .port_enable        (port_enable[3]),
    .partition_in_reset (part_in_reset[3]),
    .smp_valid          (smp_valid[3]),
    .smp_channel        (smp_channel[3]),
    .smp_data           (smp_data[3]),
    .smp_gap            (smp_gap[3]),
    .fifo_empty         (fifo_empty[3]),
    .frame_error_event  (frame_error_event[3]),
    .overflow_event     (overflow_event[3])
  );

  // Partition 0
  ecd_reset_sync u_part_reset_sync0 (
    .clk         (core_clk),
    .async_rst_n (part_reset_request_n[0]),
    .test_mode   (test_mode),
    .rst_n       (part_rst_n[0])
  );

  ecd_clock_gate u_part_gate0 (
    .clk         (core_clk),
    .enable      (part_enable_q[0]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[0])
  );

  ecd_scan_gate u_scan_gate0 (
    .scan_en (scan_en),
    .scan_in (adc0_data[1:0]),
    .gated   (part_scan_in[0])
  );

  ecd_part u_part0 (
    .core_clk    (part_clk[0]),
    .rst_n       (part_rst_n[0]),
    .part_id     (2'd0),
    .smp_valid   (smp_valid[0]),
    .smp_channel (smp_channel[0]),
    .smp_data    (smp_data[0]),
    .smp_gap     (smp_gap[0]),
    .pwm_phase   (part_pwm_phase[0]),
    .period_valid (period_valid[0]),
    .period_zero (period_zero[0]),
    .period_last (period_last[0]),
    .period_late (period_late[0]),
    .ref_valid   (ref_valid[0]),
    .ref_zero    (ref_zero[0]),
    .ref_last    (ref_last[0]),
    .ref_late    (ref_late[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .cfg_error   (cfg_error[0]),
    .res_valid   (res_valid[0]),
    .res_channel (res_channel[0]),
    .res_data    (res_data[0]),
    .res_good    (res_good[0]),
    .bist_start  (part_bist_start[0]),
    .bist_done   (part_bist_done[0]),
    .bist_fail   (part_bist_fail[3*0 +: 3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[0]),
    .scan_out    (scan_out[0])
  );

  // Partition 1
  ecd_reset_sync u_part_reset_sync1 (
    .clk         (core_clk),
    .async_rst_n (part_reset_request_n[1]),
    .test_mode   (test_mode),
    .rst_n       (part_rst_n[1])
  );

  ecd_clock_gate u_part_gate1 (
    .clk         (core_clk),
    .enable      (part_enable_q[1]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[1])
  );

  ecd_scan_gate u_scan_gate1 (
    .scan_en (scan_en),
    .scan_in (adc1_data[1:0]),
    .gated   (part_scan_in[1])
  );

  ecd_part u_part1 (
    .core_clk    (part_clk[1]),
    .rst_n       (part_rst_n[1]),
    .part_id     (2'd1),
    .smp_valid   (smp_valid[1]),
    .smp_channel (smp_channel[1]),
    .smp_data    (smp_data[1]),
    .smp_gap     (smp_gap[1]),
    .pwm_phase   (part_pwm_phase[1]),
    .period_valid (period_valid[1]),
    .period_zero (period_zero[1]),
    .period_last (period_last[1]),
    .period_late (period_late[1]),
    .ref_valid   (ref_valid[1]),
    .ref_zero    (ref_zero[1]),
    .ref_last    (ref_last[1]),
    .ref_late    (ref_late[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .cfg_error   (cfg_error[1]),
    .res_valid   (res_valid[1]),
    .res_channel (res_channel[1]),
    .res_data    (res_data[1]),
    .res_good    (res_good[1]),
    .bist_start  (part_bist_start[1]),
    .bist_done   (part_bist_done[1]),
    .bist_fail   (part_bist_fail[3*1 +: 3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[1]),
    .scan_out    (scan_out[1])
  );

  // Partition 2
  ecd_reset_sync u_part_reset_sync2 (
    .clk         (core_clk),
    .async_rst_n (part_reset_request_n[2]),
    .test_mode   (test_mode),
    .rst_n       (part_rst_n[2])
  );

  ecd_clock_gate u_part_gate2 (
    .clk         (core_clk),
    .enable      (part_enable_q[2]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[2])
  );

  ecd_scan_gate u_scan_gate2 (
    .scan_en (scan_en),
    .scan_in (adc2_data[1:0]),
    .gated   (part_scan_in[2])
  );

  ecd_part u_part2 (
    .core_clk    (part_clk[2]),
    .rst_n       (part_rst_n[2]),
    .part_id     (2'd2),
    .smp_valid   (smp_valid[2]),
    .smp_channel (smp_channel[2]),
    .smp_data    (smp_data[2]),
    .smp_gap     (smp_gap[2]),
    .pwm_phase   (part_pwm_phase[2]),
    .period_valid (period_valid[2]),
    .period_zero (period_zero[2]),
    .period_last (period_last[2]),
    .period_late (period_late[2]),
    .ref_valid   (ref_valid[2]),
    .ref_zero    (ref_zero[2]),
    .ref_last    (ref_last[2]),
    .ref_late    (ref_late[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .cfg_error   (cfg_error[2]),
    .res_valid   (res_valid[2]),
    .res_channel (res_channel[2]),
    .res_data    (res_data[2]),
    .res_good    (res_good[2]),
    .bist_start  (part_bist_start[2]),
    .bist_done   (part_bist_done[2]),
    .bist_fail   (part_bist_fail[3*2 +: 3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[2]),
    .scan_out    (scan_out[2])
  );

  // Partition 3
  ecd_reset_sync u_part_reset_sync3 (
    .clk         (core_clk),
    .async_rst_n (part_reset_request_n[3]),
    .test_mode   (test_mode),
    .rst_n       (part_rst_n[3])
  );

  ecd_clock_gate u_part_gate3 (
    .clk         (core_clk),
    .enable      (part_enable_q[3]),
    .test_enable (test_mode),
    .gated_clk   (part_clk[3])
  );

  ecd_scan_gate u_scan_gate3 (
    .scan_en (scan_en),
    .scan_in (adc3_data[1:0]),
    .gated   (part_scan_in[3])
  );

  ecd_part u_part3 (
    .core_clk    (part_clk[3]),
    .rst_n       (part_rst_n[3]),
    .part_id     (2'd3),
    .smp_valid   (smp_valid[3]),
    .smp_channel (smp_channel[3]),
    .smp_data    (smp_data[3]),
    .smp_gap     (smp_gap[3]),
    .pwm_phase   (part_pwm_phase[3]),
    .period_valid (period_valid[3]),
    .period_zero (period_zero[3]),
    .period_last (period_last[3]),
    .period_late (period_late[3]),
    .ref_valid   (ref_valid[3]),
    .ref_zero    (ref_zero[3]),
    .ref_last    (ref_last[3]),
    .ref_late    (ref_late[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ready   (cfg_ready[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .cfg_error   (cfg_error[3]),
    .res_valid   (res_valid[3]),
    .res_channel (res_channel[3]),
    .res_data    (res_data[3]),
    .res_good    (res_good[3]),
    .bist_start  (part_bist_start[3]),
    .bist_done   (part_bist_done[3]),
    .bist_fail   (part_bist_fail[3*3 +: 3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[3]),
    .scan_out    (scan_out[3])
  );
  // Open each partition's clock while it has work and for 64 cycles after
  assign part_active = port_enable | cfg_busy | part_bist_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_tail <= '0;
      part_enable_q <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (part_active[p]) begin
          part_tail[p] <= PART_TAIL_CYCLES;
        end else if (part_tail[p] != 6'd0) begin
          part_tail[p] <= part_tail[p] - 6'd1;
        end
        part_enable_q[p] <= part_active[p] || part_tail[p] != 6'd0;
      end
    end
  end

  // Register the PWM phase a second time on each partition's clock
  always_ff @(posedge part_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_pwm_phase[0] <= '0;
    end else begin
      part_pwm_phase[0] <= pwm_phase_top;
    end
  end

  always_ff @(posedge part_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_pwm_phase[1] <= '0;
    end else begin
      part_pwm_phase[1] <= pwm_phase_top;
    end
  end

  always_ff @(posedge part_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_pwm_phase[2] <= '0;
    end else begin
      part_pwm_phase[2] <= pwm_phase_top;
    end
  end

  always_ff @(posedge part_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_pwm_phase[3] <= '0;
    end else begin
      part_pwm_phase[3] <= pwm_phase_top;
    end
  end

  // Register the period bits at the boundary
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      boundary_period_valid <= '0;
      boundary_period_zero <= '0;
      boundary_period_last <= '0;
      boundary_period_late <= '0;
    end else begin
      boundary_period_valid <= period_valid;
      boundary_period_zero <= period_zero;
      boundary_period_last <= period_last;
      boundary_period_late <= period_late;
    end
  end

  // Clear a partition's eligibility while its samples cannot be trusted.
  // After a frame error or an overflow the port drops samples up to its next
  // marker and the count stands still, so the events clear it at once rather
  // than waiting for the gap that follows.
  assign eligible_clear = ~port_enable | port_in_reset | part_in_reset | part_bist_running
                        | frame_error_event | overflow_event | (smp_valid & smp_gap);

  // Make it eligible again once its count has been seen stopped and then running
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eligible_seen_low <= '0;
      eligible <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (eligible_clear[p]) begin
          eligible_seen_low[p] <= 1'b0;
          eligible[p] <= 1'b0;
        end else if (!boundary_period_valid[p]) begin
          eligible_seen_low[p] <= 1'b1;
        end else if (eligible_seen_low[p]) begin
          eligible[p] <= 1'b1;
        end
      end
    end
  end

  // Note a sample sent in the last 8 cycles, so that a stalled ADC drops out
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_timer <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (smp_valid[p]) begin
          sample_timer[p] <= 3'd7;
        end else if (sample_timer[p] != 3'd0) begin
          sample_timer[p] <= sample_timer[p] - 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sample_recent[p] = smp_valid[p] || (sample_timer[p] != 3'd0);
    end
  end

  assign period_eligible = boundary_period_valid & eligible & sample_recent;

  // Open the relation's clock while any port is enabled and for 64 cycles
  // after
  // With every port disabled its inputs settle within the tail (the FIFOs
  // drain, the sample timers and the frame error events run out). Only the
  // copies of the period bits then go stale, when a BIST or a partition
  // reset moves the bits, and they reload before any partition can qualify
  // as a reference again.
  assign relation_active = |port_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      relation_tail <= '0;
      relation_enable_q <= 1'b0;
    end else begin
      if (relation_active) begin
        relation_tail <= PART_TAIL_CYCLES;
      end else if (relation_tail != 6'd0) begin
        relation_tail <= relation_tail - 6'd1;
      end
      relation_enable_q <= relation_active || relation_tail != 6'd0;
    end
  end

  ecd_clock_gate u_relation_gate (
    .clk         (core_clk),
    .enable      (relation_enable_q),
    .test_enable (test_mode),
    .gated_clk   (relation_clk)
  );

  // Give each partition the bits of its reference, or a command that keeps
  // the pair's remembered relation
  ecd_period_relation u_period_relation (
    .clk               (relation_clk),
    .rst_n             (core_rst_n),
    .smp_valid         (smp_valid),
    .smp_channel       (smp_channel),
    .frame_error_event (frame_error_event),
    .sample_recent     (sample_recent),
    .period_valid      (boundary_period_valid),
    .period_zero       (boundary_period_zero),
    .period_last       (boundary_period_last),
    .period_late       (boundary_period_late),
    .period_eligible   (period_eligible),
    .ref_valid_next    (ref_valid_next),
    .ref_zero_next     (ref_zero_next),
    .ref_last_next     (ref_last_next),
    .ref_late_next     (ref_late_next)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_valid <= '0;
      ref_zero <= '0;
      ref_last <= '0;
      ref_late <= '0;
    end else begin
      ref_valid <= ref_valid_next;
      ref_zero <= ref_zero_next;
      ref_last <= ref_last_next;
      ref_late <= ref_late_next;
    end
  end

  // PWM phase
  ecd_pwm_phase u_pwm_phase (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .pwm_sync  (pwm_sync),
    .step      (pwm_step),
    .phase     (pwm_phase),
    .late      (pwm_late),
    .phase_top (pwm_phase_top)
  );

  // Transform clock
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transform_enable_q <= 1'b0;
    end else begin
      transform_enable_q <= transform_enable_next;
    end
  end

  ecd_clock_gate u_transform_gate (
    .clk         (core_clk),
    .enable      (transform_enable_q),
    .test_enable (test_mode),
    .gated_clk   (transform_clk)
  );

  // Transform. It refuses weight accesses while the whole BIST is busy, as
  // STATUS shows it, since the weight memory's March ends well before the
  // partitions' longer ones.
  ecd_transform u_transform (
    .clk               (core_clk),
    .transform_clk     (transform_clk),
    .rst_n             (core_rst_n),
    .res_valid         (res_valid),
    .res_channel       (res_channel),
    .res_data          (res_data),
    .res_good          (res_good),
    .weights_loaded    (weights_loaded),
    .weight_set        (weight_set),
    .axis_valid        (axis_valid),
    .axis_index        (axis_index),
    .axis_good         (axis_good),
    .axis_data         (axis_data),
    .axis_ahead        (axis_ahead),
    .enable_next       (transform_enable_next),
    .weight_busy       (weight_busy),
    .weight_valid      (weight_valid),
    .weight_write      (weight_write),
    .weight_addr       (weight_addr),
    .weight_wdata      (weight_wdata),
    .weight_ready      (weight_ready),
    .weight_error      (weight_error),
    .weight_rdata      (weight_rdata),
    .weight_drop_event (weight_drop_event),
    .bist_running      (bist_busy),
    .bist_start        (weight_bist_start),
    .bist_done         (weight_bist_done),
    .bist_fail         (weight_bist_fail)
  );

  // Framer clock
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      framer_enable_q <= 1'b0;
    end else begin
      framer_enable_q <= framer_enable_next;
    end
  end

  ecd_clock_gate u_framer_gate (
    .clk         (core_clk),
    .enable      (framer_enable_q),
    .test_enable (test_mode),
    .gated_clk   (framer_clk)
  );

  // Framer
  ecd_framer u_framer (
    .clk         (core_clk),
    .framer_clk  (framer_clk),
    .rst_n       (core_rst_n),
    .axis_valid  (axis_valid),
    .axis_index  (axis_index),
    .axis_good   (axis_good),
    .axis_data   (axis_data),
    .axis_ahead  (axis_ahead),
    .enable_next (framer_enable_next),
    .out_clk     (out_clk),
    .out_data    (framer_out_data),
    .axis_sent   (axis_sent)
  );

  // Send the scan chains out on the bus in test mode
  assign out_data = test_mode ? scan_out : framer_out_data;

  // SPI clock
  ecd_clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (spi_clk)
  );

  // SPI
  ecd_spi_slave u_spi_slave (
    .spi_clk        (spi_clk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .response_done  (response_done),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata)
  );

  ecd_spi_access u_spi_access (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .spi_cs_n           (spi_cs_n),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .response_done      (response_done),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .weight_busy        (weight_busy),
    .weight_valid       (weight_valid),
    .weight_write       (weight_write),
    .weight_addr        (weight_addr),
    .weight_wdata       (weight_wdata),
    .weight_ready       (weight_ready),
    .weight_error       (weight_error),
    .weight_rdata       (weight_rdata),
    .part_in_reset      (part_in_reset),
    .bist_busy          (bist_busy),
    .cfg_busy           (cfg_busy),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ready          (cfg_ready),
    .cfg_error          (cfg_error),
    .cfg_rdata          (cfg_rdata),
    .access_error_event (access_error_event)
  );

  // Registers
  ecd_top_regs u_top_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .port_enable          (port_enable),
    .port_reset           (port_reset),
    .part_reset           (part_reset),
    .weights_loaded       (weights_loaded),
    .weight_set           (weight_set),
    .pwm_step             (pwm_step),
    .bist_start_request   (bist_start_request),
    .pwm_phase            (pwm_phase),
    .pwm_late             (pwm_late),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_result          (bist_result),
    .clear_weights_loaded (clear_weights_loaded),
    .port_in_reset        (port_in_reset),
    .frame_error_event    (frame_error_event),
    .overflow_event       (overflow_event),
    .weight_drop_event    (weight_drop_event),
    .bist_refused_event   (bist_refused_event),
    .access_error_event   (access_error_event),
    .axis_sent            (axis_sent)
  );

  // BIST
  ecd_bist_control u_bist_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .start_request     (bist_start_request),
    .port_enable       (port_enable),
    .fifo_empty        (fifo_empty),
    .sample_sent       (smp_valid != 4'd0),
    .part_in_reset     (part_in_reset),
    .part_bist_start   (part_bist_start),
    .part_running      (part_bist_running),
    .part_bist_done    (part_bist_done),
    .part_bist_fail    (part_bist_fail),
    .weight_bist_start (weight_bist_start),
    .weight_bist_done  (weight_bist_done),
    .weight_bist_fail  (weight_bist_fail),
    .busy              (bist_busy),
    .done              (bist_done),
    .result            (bist_result),
    .refused_event     (bist_refused_event),
    .clear_loaded      (clear_weights_loaded)
  );

endmodule
