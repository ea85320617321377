// Partition registers and table buffers

module ecd_part_cfg #(
  parameter int TAPS = ecd_pkg::CANCEL_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  part_id,

  // Request from the input register
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,

  // Response to the output register
  output logic        resp_valid,
  output logic [31:0] resp_data,
  output logic        resp_error,

  // BIST
  input  logic        bist_start,
  input  logic        bist_active,

  // Settings
  output logic        adapt,
  output logic        track,
  output logic        tables_loaded,
  output logic [3:0]  step_shift,
  output logic [10:0] period,
  output logic [9:0]  period_last,
  output logic [12:0] phase_step,
  output logic [9:0]  remainder_step,
  output logic [9:0]  window_end,
  output logic [2:0]  scale_shift,
  output logic [4:0]  loop_gain,
  output logic [15:0] lock_limit,
  output logic [ecd_pkg::CHANNELS-1:0][4:0] temp_index,
  output logic        restart,

  // Coefficients
  output logic        coef_write,
  output logic [2:0]  coef_channel,
  output logic [3:0]  coef_tap,
  output logic [15:0] coef_wdata,
  input  logic        coef_done,
  input  logic [15:0] coef_rdata,

  // Phase and results
  output logic        phase_write,
  output logic [2:0]  phase_channel,
  output logic [15:0] phase_wdata,
  input  logic        phase_done,
  input  logic [15:0] phase_rdata,
  input  logic [26:0] in_rdata,
  input  logic [26:0] qn_rdata,

  // Pipeline table reads
  input  logic        carrier_read,
  input  logic [7:0]  carrier_read_addr,
  input  logic        segment_read,
  input  logic [7:0]  segment_read_addr,
  input  logic        temperature_read,
  input  logic [7:0]  temperature_read_addr,

  // Table ports
  output logic        carrier_enable,
  output logic        carrier_write,
  output logic [7:0]  carrier_addr,
  output logic [31:0] carrier_wdata,
  input  logic [31:0] carrier_rdata,
  output logic        segment_enable,
  output logic        segment_write,
  output logic [7:0]  segment_addr,
  output logic [63:0] segment_wdata,
  input  logic [63:0] segment_rdata,
  output logic        temperature_enable,
  output logic        temperature_write,
  output logic [7:0]  temperature_addr,
  output logic [31:0] temperature_wdata,
  input  logic [31:0] temperature_rdata
);

  localparam int CHANNELS = ecd_pkg::CHANNELS;
  localparam logic [31:0] PART_ID = 32'hECD10000 + 32'(TAPS);
  localparam logic [31:0] REFUSED = 32'hDEAD0000;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DIVIDE,
    COEF,
    PHASE,
    TABLE_WRITE,
    TABLE_WAIT,
    TABLE_DATA
  } state_t;

  logic   unit_clk;
  logic   unit_enable;
  logic   armed;
  logic   accept;
  state_t state;

  // Address decode
  logic sel_id;
  logic sel_control;
  logic sel_status;
  logic sel_step;
  logic sel_period;
  logic sel_window;
  logic sel_gain;
  logic sel_lock;
  logic sel_temp_index;
  logic sel_phase;
  logic sel_in;
  logic sel_qn;
  logic sel_coef;
  logic tap_present;
  logic sel_carrier;
  logic sel_segment;
  logic sel_temperature;
  logic sel_table;
  logic segment_high;

  // Registers
  logic [9:0]  window_end_value;
  logic        window_end_loaded;
  logic [9:0]  window_end_select;
  logic [8:0]  period_quarter;
  logic [9:0]  window_end_default;
  logic        write_dropped;
  logic        read_timed_out;
  logic [31:0] register_rdata;

  // Period divider
  logic [10:0] period_taken;
  logic [4:0]  divide_count;
  logic [10:0] divide_remainder;
  logic [12:0] divide_quotient;
  logic [11:0] divide_shifted;
  logic        divide_last;

  // Table buffers
  logic        carrier_pending;
  logic        segment_pending;
  logic        temperature_pending;
  logic [7:0]  carrier_timer;
  logic [7:0]  segment_timer;
  logic [7:0]  temperature_timer;
  logic [7:0]  carrier_buffer_addr;
  logic [7:0]  segment_buffer_addr;
  logic [7:0]  temperature_buffer_addr;
  logic [31:0] segment_hold;
  logic        carrier_post;
  logic        segment_post;
  logic        temperature_post;
  logic        carrier_grant;
  logic        segment_grant;
  logic        temperature_grant;
  logic        table_pending;
  logic        table_read_now;
  logic        read_grant;
  logic        carrier_read_grant;
  logic        segment_read_grant;
  logic        temperature_read_grant;
  logic [7:0]  access_timer;
  logic [1:0]  read_delay;
  logic [31:0] table_rdata;

  // Accept a request once cfg_valid has been seen low after the last one
  assign accept = cfg_valid && armed && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!cfg_valid) begin
      armed <= 1'b1;
    end else if (accept) begin
      armed <= 1'b0;
    end
  end

  // Gate the unit while an access, a buffer or a table port is busy. The clock also runs in
  // reset, so that a simulation that starts in reset still applies it.
  assign unit_enable = accept | (state != IDLE) | carrier_pending | segment_pending | temperature_pending
                     | carrier_read | segment_read | temperature_read
                     | carrier_enable | segment_enable | temperature_enable | bist_start | !rst_n;

  ecd_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // Decode the held address
  assign sel_id = (cfg_addr == 12'h000);
  assign sel_control = (cfg_addr == 12'h001);
  assign sel_status = (cfg_addr == 12'h002);
  assign sel_step = (cfg_addr == 12'h003);
  assign sel_period = (cfg_addr == 12'h004);
  assign sel_window = (cfg_addr == 12'h005);
  assign sel_gain = (cfg_addr == 12'h006);
  assign sel_lock = (cfg_addr == 12'h007);
  assign sel_temp_index = (cfg_addr[11:3] == 9'h001);
  assign sel_phase = (cfg_addr[11:3] == 9'h002);
  assign sel_in = (cfg_addr[11:3] == 9'h003);
  assign sel_qn = (cfg_addr[11:3] == 9'h004);
  assign sel_coef = (cfg_addr >= 12'h040) && (cfg_addr < 12'h0c0);
  assign tap_present = (32'(cfg_addr[3:0]) < TAPS);
  assign sel_carrier = (cfg_addr[11:8] == 4'h1);
  assign sel_segment = (cfg_addr[11:9] == 3'h1);
  assign sel_temperature = (cfg_addr[11:8] == 4'h4);
  assign sel_table = sel_carrier || sel_segment || sel_temperature;
  assign segment_high = cfg_addr[0];

  // Channel and tap of the per-channel registers
  assign coef_channel = {~cfg_addr[6], cfg_addr[5:4]};
  assign coef_tap = cfg_addr[3:0];
  assign coef_wdata = cfg_wdata[15:0];
  assign phase_channel = cfg_addr[2:0];
  assign phase_wdata = cfg_wdata[15:0];

  assign coef_write = (state == COEF);
  assign phase_write = (state == PHASE);

  // Take P_WINDOW_END from part_id until it is loaded, and use M - 1 past the period
  assign window_end_select = window_end_loaded ? window_end_value : {4'd0, part_id, 4'hf};
  assign window_end = (window_end_select > period_last) ? period_last : window_end_select;

  // Read the registers
  always_comb begin
    register_rdata = '0;
    if (sel_id) begin
      register_rdata = PART_ID;
    end else if (sel_control) begin
      register_rdata = {29'd0, tables_loaded, track, adapt};
    end else if (sel_status) begin
      register_rdata = {21'd0, temperature_pending, segment_pending, carrier_pending, 6'd0,
                        read_timed_out, write_dropped};
    end else if (sel_step) begin
      register_rdata = {28'd0, step_shift};
    end else if (sel_period) begin
      register_rdata = {21'd0, period};
    end else if (sel_window) begin
      register_rdata = {22'd0, window_end_select};
    end else if (sel_gain) begin
      register_rdata = {27'd0, loop_gain};
    end else if (sel_lock) begin
      register_rdata = {16'd0, lock_limit};
    end else if (sel_temp_index) begin
      register_rdata = {27'd0, temp_index[cfg_addr[2:0]]};
    end else if (sel_phase) begin
      register_rdata = {16'd0, phase_rdata};
    end else if (sel_in) begin
      register_rdata = {{5{in_rdata[26]}}, in_rdata};
    end else if (sel_qn) begin
      register_rdata = {{5{qn_rdata[26]}}, qn_rdata};
    end else if (sel_coef && tap_present) begin
      register_rdata = {{16{coef_rdata[15]}}, coef_rdata};
    end
  end

  // Clamp M to 16 to 1024
  always_comb begin
    if (cfg_wdata[10:0] < 11'd16) begin
      period_taken = 11'd16;
    end else if (cfg_wdata[10:0] > 11'd1024) begin
      period_taken = 11'd1024;
    end else begin
      period_taken = cfg_wdata[10:0];
    end
  end

  // Divide 65536 by M, one quotient bit per cycle over 17 cycles
  assign divide_shifted = {divide_remainder[10:0], (divide_count == 5'd0)};
  assign divide_last = (state == DIVIDE) && (divide_count == 5'd17);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= '0;
      divide_remainder <= '0;
      divide_quotient <= '0;
    end else if (state != DIVIDE) begin
      divide_count <= '0;
      divide_remainder <= '0;
      divide_quotient <= '0;
    end else if (divide_last) begin
      divide_count <= divide_count;
    end else if (divide_shifted >= 12'(period_taken)) begin
      divide_count <= divide_count + 5'd1;
      divide_remainder <= 11'(divide_shifted - 12'(period_taken));
      divide_quotient <= {divide_quotient[11:0], 1'b1};
    end else begin
      divide_count <= divide_count + 5'd1;
      divide_remainder <= divide_shifted[10:0];
      divide_quotient <= {divide_quotient[11:0], 1'b0};
    end
  end

  // Default E for a new M: (p + 1) * floor(M / 4) - 1. The sum can pass
  // 1023 only on its way to 1024 - 1, so 10 bits are enough.
  assign period_quarter = period_taken[10:2];
  assign window_end_default = 10'(period_quarter)
                            + (part_id[0] ? 10'(period_quarter) : 10'd0)
                            + (part_id[1] ? {period_quarter, 1'b0} : 10'd0)
                            - 10'd1;

  // Hold the frame count waiting from a write of M or E until q and rm are in place
  assign restart = ((state == RUN) && !bist_active && cfg_write && (sel_window || sel_period))
                 || (state == DIVIDE);

  // Table ports are free in a cycle without a pipeline read
  assign carrier_grant = carrier_pending && !carrier_read;
  assign segment_grant = segment_pending && !segment_read;
  assign temperature_grant = temperature_pending && !temperature_read;

  always_comb begin
    table_pending = 1'b0;
    table_read_now = 1'b0;
    if (sel_carrier) begin
      table_pending = carrier_pending;
      table_read_now = carrier_read;
    end else if (sel_segment) begin
      table_pending = segment_pending;
      table_read_now = segment_read;
    end else if (sel_temperature) begin
      table_pending = temperature_pending;
      table_read_now = temperature_read;
    end
  end

  assign read_grant = (state == TABLE_WAIT) && !table_pending && !table_read_now;
  assign carrier_read_grant = read_grant && sel_carrier;
  assign segment_read_grant = read_grant && sel_segment;
  assign temperature_read_grant = read_grant && sel_temperature;

  // Post a write when its table's buffer is free
  assign carrier_post = ((state == RUN) || (state == TABLE_WRITE)) && !bist_active && cfg_write
                      && sel_carrier && !carrier_pending;
  assign segment_post = ((state == RUN) || (state == TABLE_WRITE)) && !bist_active && cfg_write
                      && sel_segment && !segment_high && !segment_pending;
  assign temperature_post = ((state == RUN) || (state == TABLE_WRITE)) && !bist_active && cfg_write
                          && sel_temperature && !temperature_pending;

  // Access sequence
  always_comb begin
    resp_valid = 1'b0;
    resp_data = '0;
    resp_error = 1'b0;
    case (state)
      RUN: begin
        if (bist_active) begin
          resp_valid = 1'b1;
          resp_data = REFUSED;
          resp_error = 1'b1;
        end else if (cfg_write) begin
          resp_valid = !sel_period && !(sel_coef && tap_present) && !sel_phase
                     && !(sel_table && !(sel_segment && segment_high) && table_pending);
        end else begin
          resp_valid = !sel_table;
          resp_data = register_rdata;
        end
      end
      DIVIDE: begin
        resp_valid = divide_last;
      end
      COEF: begin
        resp_valid = coef_done;
      end
      PHASE: begin
        resp_valid = phase_done;
      end
      TABLE_WRITE: begin
        resp_valid = !table_pending;
      end
      TABLE_WAIT: begin
        if (!read_grant && (access_timer == 8'hff)) begin
          resp_valid = 1'b1;
          resp_error = 1'b1;
        end
      end
      TABLE_DATA: begin
        resp_valid = (read_delay == 2'd2);
        resp_data = table_rdata;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_timer <= '0;
      read_delay <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RUN;
          end
        end
        RUN: begin
          access_timer <= '0;
          if (resp_valid) begin
            state <= IDLE;
          end else if (!cfg_write) begin
            state <= TABLE_WAIT;
          end else if (sel_period) begin
            state <= DIVIDE;
          end else if (sel_coef) begin
            state <= COEF;
          end else if (sel_phase) begin
            state <= PHASE;
          end else begin
            state <= TABLE_WRITE;
          end
        end
        TABLE_WAIT: begin
          access_timer <= access_timer + 8'd1;
          read_delay <= '0;
          if (read_grant) begin
            state <= TABLE_DATA;
          end else if (resp_valid) begin
            state <= IDLE;
          end
        end
        TABLE_DATA: begin
          read_delay <= read_delay + 2'd1;
          if (resp_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          if (resp_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      track <= 1'b0;
      tables_loaded <= 1'b0;
      step_shift <= 4'd8;
      period <= 11'd64;
      period_last <= 10'd63;
      phase_step <= 13'd1024;
      remainder_step <= '0;
      scale_shift <= 3'd4;
      window_end_value <= '0;
      window_end_loaded <= 1'b0;
      loop_gain <= 5'd12;
      lock_limit <= 16'h0100;
      for (int c = 0; c < CHANNELS; c++) begin
        temp_index[c] <= '0;
      end
      segment_hold <= '0;
    end else begin
      if ((state == RUN) && !bist_active && cfg_write) begin
        if (sel_control) begin
          adapt <= cfg_wdata[0];
          track <= cfg_wdata[1];
          tables_loaded <= cfg_wdata[2];
        end
        if (sel_step) begin
          step_shift <= cfg_wdata[3:0];
        end
        if (sel_window) begin
          window_end_value <= cfg_wdata[9:0];
          window_end_loaded <= 1'b1;
        end
        if (sel_gain) begin
          loop_gain <= cfg_wdata[4:0];
        end
        if (sel_lock) begin
          lock_limit <= cfg_wdata[15:0];
        end
        if (sel_temp_index) begin
          temp_index[cfg_addr[2:0]] <= cfg_wdata[4:0];
        end
        if (sel_segment && segment_high) begin
          segment_hold <= cfg_wdata;
        end
      end

      // Take M, q, rm, s and the default E together once the division is done
      if (divide_last) begin
        period <= period_taken;
        window_end_value <= window_end_default;
        window_end_loaded <= 1'b1;
        period_last <= 10'(period_taken - 11'd1);
        phase_step <= divide_quotient;
        remainder_step <= divide_remainder[9:0];
        if (period_taken[10]) begin
          scale_shift <= 3'd0;
        end else if (period_taken[9]) begin
          scale_shift <= 3'd1;
        end else if (period_taken[8]) begin
          scale_shift <= 3'd2;
        end else if (period_taken[7]) begin
          scale_shift <= 3'd3;
        end else if (period_taken[6]) begin
          scale_shift <= 3'd4;
        end else if (period_taken[5]) begin
          scale_shift <= 3'd5;
        end else begin
          scale_shift <= 3'd6;
        end
      end

      // BIST leaves the tables zero, so they are no longer loaded
      if (bist_start) begin
        tables_loaded <= 1'b0;
      end
    end
  end

  // Sticky status, cleared by writing 1
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
      read_timed_out <= 1'b0;
    end else begin
      if ((state == RUN) && !bist_active && cfg_write && sel_status) begin
        if (cfg_wdata[0]) begin
          write_dropped <= 1'b0;
        end
        if (cfg_wdata[1]) begin
          read_timed_out <= 1'b0;
        end
      end
      if ((carrier_pending && !carrier_grant && (carrier_timer == 8'hff))
          || (segment_pending && !segment_grant && (segment_timer == 8'hff))
          || (temperature_pending && !temperature_grant && (temperature_timer == 8'hff))) begin
        write_dropped <= 1'b1;
      end
      if ((state == TABLE_WAIT) && resp_valid) begin
        read_timed_out <= 1'b1;
      end
    end
  end

  // Posted write buffers, dropped after 256 cycles without a free cycle
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_pending <= 1'b0;
      carrier_timer <= '0;
      carrier_buffer_addr <= '0;
      carrier_wdata <= '0;
    end else if (bist_start) begin
      carrier_pending <= 1'b0;
    end else if (carrier_post) begin
      carrier_pending <= 1'b1;
      carrier_timer <= '0;
      carrier_buffer_addr <= cfg_addr[7:0];
      carrier_wdata <= cfg_wdata;
    end else if (carrier_pending) begin
      carrier_timer <= carrier_timer + 8'd1;
      if (carrier_grant || (carrier_timer == 8'hff)) begin
        carrier_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_pending <= 1'b0;
      segment_timer <= '0;
      segment_buffer_addr <= '0;
      segment_wdata <= '0;
    end else if (bist_start) begin
      segment_pending <= 1'b0;
    end else if (segment_post) begin
      segment_pending <= 1'b1;
      segment_timer <= '0;
      segment_buffer_addr <= cfg_addr[8:1];
      segment_wdata <= {segment_hold, cfg_wdata};
    end else if (segment_pending) begin
      segment_timer <= segment_timer + 8'd1;
      if (segment_grant || (segment_timer == 8'hff)) begin
        segment_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      temperature_pending <= 1'b0;
      temperature_timer <= '0;
      temperature_buffer_addr <= '0;
      temperature_wdata <= '0;
    end else if (bist_start) begin
      temperature_pending <= 1'b0;
    end else if (temperature_post) begin
      temperature_pending <= 1'b1;
      temperature_timer <= '0;
      temperature_buffer_addr <= cfg_addr[7:0];
      temperature_wdata <= cfg_wdata;
    end else if (temperature_pending) begin
      temperature_timer <= temperature_timer + 8'd1;
      if (temperature_grant || (temperature_timer == 8'hff)) begin
        temperature_pending <= 1'b0;
      end
    end
  end

  // Table ports: a pipeline read first, then the buffer, then a bus read
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_enable <= 1'b0;
      carrier_write <= 1'b0;
      carrier_addr <= '0;
    end else if (carrier_read) begin
      carrier_enable <= 1'b1;
      carrier_write <= 1'b0;
      carrier_addr <= carrier_read_addr;
    end else if (carrier_grant) begin
      carrier_enable <= 1'b1;
      carrier_write <= 1'b1;
      carrier_addr <= carrier_buffer_addr;
    end else if (carrier_read_grant) begin
      carrier_enable <= 1'b1;
      carrier_write <= 1'b0;
      carrier_addr <= cfg_addr[7:0];
    end else begin
      carrier_enable <= 1'b0;
      carrier_write <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_enable <= 1'b0;
      segment_write <= 1'b0;
      segment_addr <= '0;
    end else if (segment_read) begin
      segment_enable <= 1'b1;
      segment_write <= 1'b0;
      segment_addr <= segment_read_addr;
    end else if (segment_grant) begin
      segment_enable <= 1'b1;
      segment_write <= 1'b1;
      segment_addr <= segment_buffer_addr;
    end else if (segment_read_grant) begin
      segment_enable <= 1'b1;
      segment_write <= 1'b0;
      segment_addr <= cfg_addr[8:1];
    end else begin
      segment_enable <= 1'b0;
      segment_write <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      temperature_enable <= 1'b0;
      temperature_write <= 1'b0;
      temperature_addr <= '0;
    end else if (temperature_read) begin
      temperature_enable <= 1'b1;
      temperature_write <= 1'b0;
      temperature_addr <= temperature_read_addr;
    end else if (temperature_grant) begin
      temperature_enable <= 1'b1;
      temperature_write <= 1'b1;
      temperature_addr <= temperature_buffer_addr;
    end else if (temperature_read_grant) begin
      temperature_enable <= 1'b1;
      temperature_write <= 1'b0;
      temperature_addr <= cfg_addr[7:0];
    end else begin
      temperature_enable <= 1'b0;
      temperature_write <= 1'b0;
    end
  end

  // Read data of a bus read, two edges after its port cycle
  always_comb begin
    if (sel_carrier) begin
      table_rdata = carrier_rdata;
    end else if (sel_segment) begin
      table_rdata = segment_high ? segment_rdata[63:32] : segment_rdata[31:0];
    end else begin
      table_rdata = temperature_rdata;
    end
  end

endmodule
