// Channel partition

module ecd_part #(
  parameter int CANCEL_TAPS = ecd_pkg::CANCEL_TAPS
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        smp_valid,
  input  logic [2:0]  smp_channel,
  input  logic [13:0] smp_data,
  input  logic        smp_gap,
  input  logic [9:0]  pwm_phase,
  output logic        period_valid,
  output logic        period_zero,
  output logic        period_last,
  output logic        period_late,
  input  logic        ref_valid,
  input  logic        ref_zero,
  input  logic        ref_last,
  input  logic        ref_late,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        res_valid,
  output logic [2:0]  res_channel,
  output logic [23:0] res_data,
  output logic        res_good,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  input  logic        test_mode,
  // Scan ports are stitched after the floorplan, so they drive nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int CHANNELS = ecd_pkg::CHANNELS;

  // Input registers
  logic [1:0]         part_id_r;
  logic               smp_valid_r;
  logic [2:0]         smp_channel_r;
  logic signed [13:0] smp_data_r;
  logic               smp_gap_r;
  logic [9:0]         pwm_phase_r;
  logic               ref_valid_r;
  logic               ref_zero_r;
  logic               ref_last_r;
  logic               ref_late_r;
  logic               cfg_valid_r;
  logic               cfg_write_r;
  logic [11:0]        cfg_addr_r;
  logic [31:0]        cfg_wdata_r;
  logic               bist_start_r;

  // Settings
  logic        adapt;
  logic        track;
  logic        tables_loaded;
  logic [3:0]  step_shift;
  logic [10:0] period;
  logic [9:0]  last_frame;
  logic [12:0] phase_step;
  logic [9:0]  remainder_step;
  logic [9:0]  window_end;
  logic [2:0]  scale_shift;
  logic [4:0]  loop_gain;
  logic [15:0] lock_limit;
  logic [CHANNELS-1:0][4:0] temp_index;
  logic        restart;
  logic        count_restart;

  // Period reference
  logic        count_valid;
  logic        count_zero;
  logic        count_last;
  logic        count_late;

  // Configuration response
  logic        resp_valid;
  logic [31:0] resp_data;
  logic        resp_error;

  // Per-channel access
  logic        coef_write;
  logic [2:0]  coef_channel;
  logic [3:0]  coef_tap;
  logic [15:0] coef_wdata;
  logic        coef_done;
  logic [15:0] coef_rdata;
  logic        phase_write;
  logic [2:0]  phase_channel;
  logic [15:0] phase_wdata;
  logic        phase_done;
  logic [15:0] phase_rdata;
  logic [26:0] in_rdata;
  logic [26:0] qn_rdata;

  // Pipeline
  logic signed [15:0] cancel_data_s4;
  logic               dump_next_valid;
  logic [2:0]         dump_next_channel;
  logic signed [26:0] dump_next_in;
  logic               dump_valid;
  logic [2:0]         dump_channel;
  logic signed [26:0] dump_in;
  logic signed [26:0] dump_qn;
  logic               dump_whole;
  logic               lin_valid_s10;
  logic [2:0]         lin_channel_s10;
  logic signed [23:0] lin_data_s10;
  logic               lin_good_s10;

  // Tables
  logic        carrier_read;
  logic [7:0]  carrier_read_addr;
  logic        segment_read;
  logic [7:0]  segment_read_addr;
  logic        temperature_read;
  logic [7:0]  temperature_read_addr;
  logic        carrier_enable;
  logic        carrier_write;
  logic [7:0]  carrier_addr;
  logic [31:0] carrier_wdata;
  logic [31:0] carrier_rdata;
  logic        segment_enable;
  logic        segment_write;
  logic [7:0]  segment_addr;
  logic [63:0] segment_wdata;
  logic [63:0] segment_rdata;
  logic        temperature_enable;
  logic        temperature_write;
  logic [7:0]  temperature_addr;
  logic [31:0] temperature_wdata;
  logic [31:0] temperature_rdata;

  // BIST
  logic        bist_active;
  logic        bist_all_done;
  logic [2:0]  bist_all_fail;
  logic        carrier_bist_enable;
  logic        carrier_bist_mem_enable;
  logic        carrier_bist_write;
  logic        carrier_bist_read;
  logic [7:0]  carrier_bist_addr;
  logic [31:0] carrier_bist_wdata;
  logic        segment_bist_enable;
  logic        segment_bist_mem_enable;
  logic        segment_bist_write;
  logic        segment_bist_read;
  logic [7:0]  segment_bist_addr;
  logic [63:0] segment_bist_wdata;
  logic        temperature_bist_enable;
  logic        temperature_bist_mem_enable;
  logic        temperature_bist_write;
  logic        temperature_bist_read;
  logic [7:0]  temperature_bist_addr;
  logic [31:0] temperature_bist_wdata;

  // Register every input on entry
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_id_r <= '0;
      smp_valid_r <= 1'b0;
      smp_channel_r <= '0;
      smp_data_r <= '0;
      smp_gap_r <= 1'b0;
      pwm_phase_r <= '0;
      ref_valid_r <= 1'b0;
      ref_zero_r <= 1'b0;
      ref_last_r <= 1'b0;
      ref_late_r <= 1'b0;
      cfg_valid_r <= 1'b0;
      cfg_write_r <= 1'b0;
      cfg_addr_r <= '0;
      cfg_wdata_r <= '0;
      bist_start_r <= 1'b0;
    end else begin
      part_id_r <= part_id;
      smp_valid_r <= smp_valid;
      smp_channel_r <= smp_channel;
      smp_data_r <= smp_data;
      smp_gap_r <= smp_gap;
      pwm_phase_r <= pwm_phase;
      ref_valid_r <= ref_valid;
      ref_zero_r <= ref_zero;
      ref_last_r <= ref_last;
      ref_late_r <= ref_late;
      cfg_valid_r <= cfg_valid;
      cfg_write_r <= cfg_write;
      cfg_addr_r <= cfg_addr;
      cfg_wdata_r <= cfg_wdata;
      bist_start_r <= bist_start;
    end
  end

  ecd_part_cfg #(
    .TAPS (CANCEL_TAPS)
  ) u_cfg (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .part_id               (part_id_r),
    .cfg_valid             (cfg_valid_r),
    .cfg_write             (cfg_write_r),
    .cfg_addr              (cfg_addr_r),
    .cfg_wdata             (cfg_wdata_r),
    .resp_valid            (resp_valid),
    .resp_data             (resp_data),
    .resp_error            (resp_error),
    .bist_start            (bist_start_r),
    .bist_active           (bist_active),
    .adapt                 (adapt),
    .track                 (track),
    .tables_loaded         (tables_loaded),
    .step_shift            (step_shift),
    .period                (period),
    .period_last           (last_frame),
    .phase_step            (phase_step),
    .remainder_step        (remainder_step),
    .window_end            (window_end),
    .scale_shift           (scale_shift),
    .loop_gain             (loop_gain),
    .lock_limit            (lock_limit),
    .temp_index            (temp_index),
    .restart               (restart),
    .coef_write            (coef_write),
    .coef_channel          (coef_channel),
    .coef_tap              (coef_tap),
    .coef_wdata            (coef_wdata),
    .coef_done             (coef_done),
    .coef_rdata            (coef_rdata),
    .phase_write           (phase_write),
    .phase_channel         (phase_channel),
    .phase_wdata           (phase_wdata),
    .phase_done            (phase_done),
    .phase_rdata           (phase_rdata),
    .in_rdata              (in_rdata),
    .qn_rdata              (qn_rdata),
    .carrier_read          (carrier_read),
    .carrier_read_addr     (carrier_read_addr),
    .segment_read          (segment_read),
    .segment_read_addr     (segment_read_addr),
    .temperature_read      (temperature_read),
    .temperature_read_addr (temperature_read_addr),
    .carrier_enable        (carrier_enable),
    .carrier_write         (carrier_write),
    .carrier_addr          (carrier_addr),
    .carrier_wdata         (carrier_wdata),
    .carrier_rdata         (carrier_rdata),
    .segment_enable        (segment_enable),
    .segment_write         (segment_write),
    .segment_addr          (segment_addr),
    .segment_wdata         (segment_wdata),
    .segment_rdata         (segment_rdata),
    .temperature_enable    (temperature_enable),
    .temperature_write     (temperature_write),
    .temperature_addr      (temperature_addr),
    .temperature_wdata     (temperature_wdata),
    .temperature_rdata     (temperature_rdata)
  );

  ecd_canceller #(
    .TAPS (CANCEL_TAPS)
  ) u_canceller (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .in_valid          (smp_valid_r),
    .in_channel        (smp_channel_r),
    .in_data           (smp_data_r),
    .in_phase          (pwm_phase_r),
    .adapt             (adapt),
    .step_shift        (step_shift),
    .coef_write        (coef_write),
    .coef_channel      (coef_channel),
    .coef_tap          (coef_tap),
    .coef_wdata        (coef_wdata),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata),
    .cancel_data_s4    (cancel_data_s4)
  );

  // Hold the frame count unaligned through BIST, so that a partition in BIST
  // never serves as the period reference
  assign count_restart = restart || bist_active;

  ecd_demodulator u_demodulator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .in_valid          (smp_valid_r),
    .in_channel        (smp_channel_r),
    .in_gap            (smp_gap_r),
    .cancel_data_s4    (cancel_data_s4),
    .carrier_read      (carrier_read),
    .carrier_addr      (carrier_read_addr),
    .carrier_rdata     (carrier_rdata),
    .period            (period),
    .period_last       (last_frame),
    .phase_step        (phase_step),
    .remainder_step    (remainder_step),
    .window_end        (window_end),
    .scale_shift       (scale_shift),
    .loop_gain         (loop_gain),
    .track             (track),
    .restart           (count_restart),
    .ref_valid         (ref_valid_r),
    .ref_zero          (ref_zero_r),
    .ref_last          (ref_last_r),
    .ref_late          (ref_late_r),
    .count_valid       (count_valid),
    .count_zero        (count_zero),
    .count_last        (count_last),
    .count_late        (count_late),
    .phase_write       (phase_write),
    .phase_channel     (phase_channel),
    .phase_wdata       (phase_wdata),
    .phase_done        (phase_done),
    .read_channel      (phase_channel),
    .phase_rdata       (phase_rdata),
    .in_rdata          (in_rdata),
    .qn_rdata          (qn_rdata),
    .dump_next_valid   (dump_next_valid),
    .dump_next_channel (dump_next_channel),
    .dump_next_in      (dump_next_in),
    .dump_valid        (dump_valid),
    .dump_channel      (dump_channel),
    .dump_in           (dump_in),
    .dump_qn           (dump_qn),
    .dump_whole        (dump_whole)
  );

  ecd_linearizer u_linearizer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .dump_next_valid   (dump_next_valid),
    .dump_next_channel (dump_next_channel),
    .dump_next_in      (dump_next_in),
    .dump_valid        (dump_valid),
    .dump_channel      (dump_channel),
    .dump_in           (dump_in),
    .dump_qn           (dump_qn),
    .dump_whole        (dump_whole),
    .tables_loaded     (tables_loaded),
    .lock_limit        (lock_limit),
    .temp_index        (temp_index),
    .segment_read      (segment_read),
    .segment_addr      (segment_read_addr),
    .segment_rdata     (segment_rdata),
    .temperature_read  (temperature_read),
    .temperature_addr  (temperature_read_addr),
    .temperature_rdata (temperature_rdata),
    .lin_valid_s10     (lin_valid_s10),
    .lin_channel_s10   (lin_channel_s10),
    .lin_data_s10      (lin_data_s10),
    .lin_good_s10      (lin_good_s10)
  );

  ecd_part_bist u_bist (
    .clk                         (core_clk),
    .rst_n                       (rst_n),
    .test_mode                   (test_mode),
    .start                       (bist_start_r),
    .active                      (bist_active),
    .done                        (bist_all_done),
    .fail                        (bist_all_fail),
    .carrier_bist_enable         (carrier_bist_enable),
    .carrier_bist_mem_enable     (carrier_bist_mem_enable),
    .carrier_bist_write          (carrier_bist_write),
    .carrier_bist_read           (carrier_bist_read),
    .carrier_bist_addr           (carrier_bist_addr),
    .carrier_bist_wdata          (carrier_bist_wdata),
    .carrier_rdata               (carrier_rdata),
    .segment_bist_enable         (segment_bist_enable),
    .segment_bist_mem_enable     (segment_bist_mem_enable),
    .segment_bist_write          (segment_bist_write),
    .segment_bist_read           (segment_bist_read),
    .segment_bist_addr           (segment_bist_addr),
    .segment_bist_wdata          (segment_bist_wdata),
    .segment_rdata               (segment_rdata),
    .temperature_bist_enable     (temperature_bist_enable),
    .temperature_bist_mem_enable (temperature_bist_mem_enable),
    .temperature_bist_write      (temperature_bist_write),
    .temperature_bist_read       (temperature_bist_read),
    .temperature_bist_addr       (temperature_bist_addr),
    .temperature_bist_wdata      (temperature_bist_wdata),
    .temperature_rdata           (temperature_rdata)
  );

  // Tables
  ecd_sram_256x32 u_carrier_table (
    .clk             (core_clk),
    .enable          (carrier_enable),
    .write           (carrier_write),
    .addr            (carrier_addr),
    .wdata           (carrier_wdata),
    .rdata           (carrier_rdata),
    .bist_enable     (carrier_bist_enable),
    .bist_mem_enable (carrier_bist_mem_enable),
    .bist_write      (carrier_bist_write),
    .bist_read       (carrier_bist_read),
    .bist_addr       (carrier_bist_addr),
    .bist_wdata      (carrier_bist_wdata)
  );

  ecd_sram_256x64 u_segment_table (
    .clk             (core_clk),
    .enable          (segment_enable),
    .write           (segment_write),
    .addr            (segment_addr),
    .wdata           (segment_wdata),
    .rdata           (segment_rdata),
    .bist_enable     (segment_bist_enable),
    .bist_mem_enable (segment_bist_mem_enable),
    .bist_write      (segment_bist_write),
    .bist_read       (segment_bist_read),
    .bist_addr       (segment_bist_addr),
    .bist_wdata      (segment_bist_wdata)
  );

  ecd_sram_256x32 u_temperature_table (
    .clk             (core_clk),
    .enable          (temperature_enable),
    .write           (temperature_write),
    .addr            (temperature_addr),
    .wdata           (temperature_wdata),
    .rdata           (temperature_rdata),
    .bist_enable     (temperature_bist_enable),
    .bist_mem_enable (temperature_bist_mem_enable),
    .bist_write      (temperature_bist_write),
    .bist_read       (temperature_bist_read),
    .bist_addr       (temperature_bist_addr),
    .bist_wdata      (temperature_bist_wdata)
  );

  // Output registers, holding the last result and response
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_channel <= '0;
      res_data <= '0;
      res_good <= 1'b0;
      period_valid <= 1'b0;
      period_zero <= 1'b0;
      period_last <= 1'b0;
      period_late <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      res_valid <= lin_valid_s10;
      if (lin_valid_s10) begin
        res_channel <= lin_channel_s10;
        res_data <= lin_data_s10;
        res_good <= lin_good_s10;
      end
      period_valid <= count_valid;
      period_zero <= count_zero;
      period_last <= count_last;
      period_late <= count_late;
      cfg_ready <= resp_valid;
      if (resp_valid) begin
        cfg_rdata <= resp_data;
        cfg_error <= resp_error;
      end
      bist_done <= bist_all_done;
      bist_fail <= bist_all_done ? bist_all_fail : 3'd0;
    end
  end

  assign scan_out = 2'b00;

endmodule
