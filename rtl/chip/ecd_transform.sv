// Axis transform

module ecd_transform (
  input  logic             clk,
  input  logic             transform_clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  input  logic [3:0][2:0]  res_channel,
  input  logic [3:0][23:0] res_data,
  input  logic [3:0]       res_good,

  input  logic             weights_loaded,
  input  logic [1:0]       weight_set,

  output logic             axis_valid,
  output logic [3:0]       axis_index,
  output logic             axis_good,
  output logic [23:0]      axis_data,
  output logic             axis_ahead,
  output logic             enable_next,

  input  logic             weight_busy,
  input  logic             weight_valid,
  input  logic             weight_write,
  input  logic [6:0]       weight_addr,
  input  logic [31:0]      weight_wdata,
  output logic             weight_ready,
  output logic             weight_error,
  output logic [31:0]      weight_rdata,
  output logic             weight_drop_event,

  input  logic             bist_running,
  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  localparam int PLANES = 8;
  localparam int PROBES = 4;
  localparam int PAIRS = PLANES * (PLANES - 1) / 2;
  localparam logic [31:0] ERROR_DATA = 32'hDEAD_0000;
  localparam logic [7:0] WAIT_LIMIT = 8'd255;

  typedef enum logic [1:0] {
    WEIGHT_IDLE,
    WEIGHT_POST,
    WEIGHT_READ,
    WEIGHT_DATA
  } weight_state_t;

  // Boundary registers
  logic [3:0]       boundary_valid;
  logic [3:0][2:0]  boundary_channel;
  logic [3:0][23:0] boundary_data;
  logic [3:0]       boundary_good;

  // Probe store
  logic [PLANES-1:0][PROBES-1:0][23:0] probe_data;
  logic [PLANES-1:0][PROBES-1:0]       probe_good;
  logic [PLANES-1:0][PROBES-1:0]       probe_fresh;

  // Plane queue
  logic [PLANES-1:0]             plane_arrive;
  logic [PLANES-1:0]             plane_pending;
  logic [PAIRS-1:0]              plane_order;
  logic [PLANES-1:0][PLANES-1:0] plane_before;
  logic [PLANES-1:0]             plane_candidate;
  logic [2:0]                    grant_plane;
  logic                          grant_valid;
  logic                          second_due;
  logic [PLANES-1:0]             read_since_take;
  logic [PLANES-1:0]             take_at;
  logic [PLANES-1:0][1:0]        plane_set;
  logic                          grant_take;
  logic [1:0]                    set_in_use;
  logic [1:0]                    grant_set;

  // Pipeline
  logic                           issue_valid;
  logic                           issue_second;
  logic [2:0]                     issue_plane;
  logic [1:0]                     issue_set;
  logic                           read_valid;
  logic                           read_second;
  logic [2:0]                     read_plane;
  logic                           operand_valid;
  logic [3:0]                     operand_axis;
  logic                           operand_good;
  logic [PROBES-1:0][23:0]        operand_probe;
  logic [63:0]                    weight_word;
  logic                           product_valid;
  logic [3:0]                     product_axis;
  logic                           product_good;
  logic [PROBES-1:0][32:0]        product_low;
  logic [PROBES-1:0][31:0]        product_high;
  logic signed [41:0]             axis_sum;
  logic signed [27:0]             axis_rounded;
  logic [23:0]                    axis_saturated;

  // Weight memory port
  logic                pipeline_read;
  logic                spi_write_now;
  logic                spi_read_now;
  logic                sram_enable;
  logic                sram_write;
  logic [5:0]          sram_addr;
  logic [63:0]         sram_wdata;
  logic                bist_enable;
  logic                bist_mem_enable;
  logic                bist_write;
  logic                bist_read;
  logic [5:0]          bist_addr;
  logic [63:0]         bist_wdata;
  logic                bist_busy;

  // Weight access from SPI
  weight_state_t       weight_state;
  logic                weight_taken;
  logic                weight_request;
  logic [31:0]         holding_upper;
  logic                post_now;
  logic                post_pending;
  logic [5:0]          post_addr;
  logic [63:0]         post_data;
  logic [7:0]          post_wait;
  logic                read_queued;
  logic [5:0]          read_addr;
  logic [7:0]          read_wait;
  logic [2:0]          spi_read_stage;

  // Register the partition results at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_valid <= '0;
      boundary_channel <= '0;
      boundary_data <= '0;
      boundary_good <= '0;
    end else begin
      boundary_valid <= res_valid;
      boundary_channel <= res_channel;
      boundary_data <= res_data;
      boundary_good <= res_good;
    end
  end

  // Find the planes whose fourth probe is in
  always_comb begin
    plane_arrive = '0;
    for (int p = 0; p < 4; p++) begin
      if (boundary_valid[p] && boundary_channel[p][1:0] == 2'd3) begin
        plane_arrive[2*p + int'(boundary_channel[p][2])] = 1'b1;
      end
    end
  end

  // Store the probes, and clear a plane's fresh bits once its second axis has taken them
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_data <= '0;
      probe_good <= '0;
      probe_fresh <= '0;
    end else begin
      if (read_valid && read_second) begin
        probe_fresh[read_plane] <= '0;
      end
      for (int p = 0; p < 4; p++) begin
        if (boundary_valid[p]) begin
          probe_data[2*p + int'(boundary_channel[p][2])][boundary_channel[p][1:0]] <= boundary_data[p];
          probe_good[2*p + int'(boundary_channel[p][2])][boundary_channel[p][1:0]] <= boundary_good[p];
          probe_fresh[2*p + int'(boundary_channel[p][2])][boundary_channel[p][1:0]] <= 1'b1;
        end
      end
    end
  end

  // Keep one order bit for each pair of planes, set when the lower plane goes first
  function automatic int pair_index(int lower, int upper);
    return lower * PLANES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  always_comb begin
    plane_before = '0;
    for (int i = 0; i < PLANES; i++) begin
      for (int j = i + 1; j < PLANES; j++) begin
        plane_before[i][j] = plane_order[pair_index(i, j)];
        plane_before[j][i] = !plane_order[pair_index(i, j)];
      end
    end
  end

  // Grant the oldest waiting plane. Planes that arrive together go in index order.
  always_comb begin
    plane_candidate = '0;
    for (int j = 0; j < PLANES; j++) begin
      logic blocked;
      blocked = 1'b0;
      for (int i = 0; i < PLANES; i++) begin
        if (i != j) begin
          if (plane_pending[j]) begin
            blocked = blocked || (plane_pending[i] && plane_before[i][j]);
          end else begin
            blocked = blocked || plane_pending[i] || (plane_arrive[i] && i < j);
          end
        end
      end
      plane_candidate[j] = (plane_pending[j] || plane_arrive[j]) && !blocked;
    end
  end

  always_comb begin
    grant_plane = 3'd0;
    for (int j = PLANES - 1; j >= 0; j--) begin
      if (plane_candidate[j]) begin
        grant_plane = 3'(j);
      end
    end
  end

  // The second axis of a plane is read in the cycle after its first
  assign second_due = issue_valid && !issue_second;
  assign grant_valid = plane_candidate != '0 && !second_due;

  // Take the weight set at a plane read that finds the same plane, or no
  // lower-numbered plane, read since the last take. No plane is then read
  // twice under one set, and while the same partitions run, the take falls
  // once per period on the lowest-numbered running plane, whichever ports
  // are enabled.
  always_comb begin
    for (int j = 0; j < PLANES; j++) begin
      logic lower_read;
      lower_read = 1'b0;
      for (int i = 0; i < j; i++) begin
        lower_read = lower_read || read_since_take[i];
      end
      take_at[j] = read_since_take[j] || !lower_read;
      plane_set[j] = take_at[j] ? weight_set : set_in_use;
    end
  end

  // Select by the candidates, which are one-hot, so that the set waits on no
  // priority encoder on its way to the SRAM address
  always_comb begin
    grant_set = '0;
    for (int j = 0; j < PLANES; j++) begin
      grant_set = grant_set | (plane_set[j] & {2{plane_candidate[j]}});
    end
  end

  assign grant_take = (take_at & plane_candidate) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_pending <= '0;
      plane_order <= '0;
      read_since_take <= '0;
      set_in_use <= 2'd0;
    end else begin
      plane_pending <= (plane_pending | plane_arrive) & ~(grant_valid ? plane_candidate : '0);
      for (int i = 0; i < PLANES; i++) begin
        for (int j = i + 1; j < PLANES; j++) begin
          if (plane_arrive[j]) begin
            plane_order[pair_index(i, j)] <= 1'b1;
          end else if (plane_arrive[i]) begin
            plane_order[pair_index(i, j)] <= 1'b0;
          end
        end
      end
      if (grant_valid && grant_take) begin
        set_in_use <= weight_set;
        read_since_take <= plane_candidate;
      end else if (grant_valid) begin
        read_since_take <= read_since_take | plane_candidate;
      end
    end
  end

  // Issue the weight reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
      issue_plane <= 3'd0;
      issue_set <= 2'd0;
    end else if (second_due) begin
      issue_valid <= 1'b1;
      issue_second <= 1'b1;
    end else if (grant_valid) begin
      issue_valid <= 1'b1;
      issue_second <= 1'b0;
      issue_plane <= grant_plane;
      issue_set <= grant_set;
    end else begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end
  end

  // Share the weight memory: the pipeline first, then a posted write, then an SPI read
  assign pipeline_read = second_due || grant_valid;
  assign spi_write_now = !pipeline_read && post_pending;
  assign spi_read_now = !pipeline_read && !post_pending && read_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_addr <= 6'd0;
    end else begin
      sram_enable <= pipeline_read || spi_write_now || spi_read_now;
      sram_write <= spi_write_now;
      if (second_due) begin
        sram_addr <= {issue_set, issue_plane, 1'b1};
      end else if (grant_valid) begin
        sram_addr <= {grant_set, grant_plane, 1'b0};
      end else if (spi_write_now) begin
        sram_addr <= post_addr;
      end else begin
        sram_addr <= read_addr;
      end
    end
  end

  // The posted word is held in its register until written, so it drives the macro directly
  assign sram_wdata = post_data;

  ecd_sram_64x64 u_weight_sram (
    .clk             (transform_clk),
    .enable          (sram_enable),
    .write           (sram_write),
    .addr            (sram_addr),
    .wdata           (sram_wdata),
    .rdata           (weight_word),
    .bist_enable     (bist_enable),
    .bist_mem_enable (bist_mem_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata)
  );

  // Follow the read through the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_second <= 1'b0;
      read_plane <= 3'd0;
      operand_valid <= 1'b0;
      operand_axis <= 4'd0;
      product_valid <= 1'b0;
      product_axis <= 4'd0;
      axis_valid <= 1'b0;
      axis_index <= 4'd0;
    end else begin
      read_valid <= issue_valid;
      read_second <= issue_second;
      read_plane <= issue_plane;
      operand_valid <= read_valid;
      operand_axis <= {read_plane, read_second};
      product_valid <= operand_valid;
      product_axis <= operand_axis;
      axis_valid <= product_valid;
      axis_index <= product_axis;
    end
  end

  // Take the plane's probes beside the weight word
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_probe <= '0;
      operand_good <= 1'b0;
    end else begin
      operand_probe <= probe_data[read_plane];
      operand_good <= weights_loaded && (&probe_good[read_plane]) && (&probe_fresh[read_plane]);
    end
  end

  // Multiply in two halves of each weight
  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
      product_good <= 1'b0;
    end else begin
      for (int j = 0; j < PROBES; j++) begin
        product_low[j] <= 33'($signed(operand_probe[j]) * $signed({1'b0, weight_word[16*j +: 8]}));
        product_high[j] <= 32'($signed(operand_probe[j]) * $signed(weight_word[16*j + 8 +: 8]));
      end
      product_good <= operand_good;
    end
  end

  // Sum, round and saturate
  always_comb begin
    axis_sum = 42'sd8192;
    for (int j = 0; j < PROBES; j++) begin
      axis_sum = axis_sum + 42'($signed(product_low[j])) + (42'($signed(product_high[j])) <<< 8);
    end
    axis_rounded = 28'(axis_sum >>> 14);
    if (axis_rounded > 28'sd8388607) begin
      axis_saturated = 24'h7FFFFF;
    end else if (axis_rounded < -28'sd8388608) begin
      axis_saturated = 24'h800000;
    end else begin
      axis_saturated = axis_rounded[23:0];
    end
  end

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_data <= '0;
      axis_good <= 1'b0;
    end else begin
      axis_data <= axis_saturated;
      axis_good <= product_good;
    end
  end

  assign axis_ahead = product_valid || axis_valid;

  // Serve the SPI accesses to the weight memory
  assign weight_request = weight_valid && !weight_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_state <= WEIGHT_IDLE;
      weight_taken <= 1'b0;
      weight_ready <= 1'b0;
      weight_error <= 1'b0;
      weight_rdata <= '0;
      read_queued <= 1'b0;
      read_addr <= 6'd0;
      read_wait <= 8'd0;
      spi_read_stage <= 3'd0;
    end else begin
      weight_ready <= 1'b0;
      spi_read_stage <= {spi_read_stage[1:0], spi_read_now};
      if (!weight_valid) begin
        weight_taken <= 1'b0;
      end
      case (weight_state)
        WEIGHT_IDLE: begin
          if (weight_request) begin
            weight_taken <= 1'b1;
            weight_error <= 1'b0;
            weight_rdata <= '0;
            if (bist_running) begin
              weight_ready <= 1'b1;
              weight_error <= 1'b1;
              weight_rdata <= ERROR_DATA;
            end else if (weight_write && weight_addr[0]) begin
              weight_ready <= 1'b1;
            end else if (post_pending) begin
              weight_state <= WEIGHT_POST;
            end else if (weight_write) begin
              weight_ready <= 1'b1;
            end else begin
              read_queued <= 1'b1;
              read_addr <= weight_addr[6:1];
              read_wait <= 8'd0;
              weight_state <= WEIGHT_READ;
            end
          end
        end
        WEIGHT_POST: begin
          if (!post_pending) begin
            if (weight_write) begin
              weight_ready <= 1'b1;
              weight_state <= WEIGHT_IDLE;
            end else begin
              read_queued <= 1'b1;
              read_addr <= weight_addr[6:1];
              read_wait <= 8'd0;
              weight_state <= WEIGHT_READ;
            end
          end
        end
        WEIGHT_READ: begin
          if (spi_read_now) begin
            read_queued <= 1'b0;
            weight_state <= WEIGHT_DATA;
          end else if (read_wait == WAIT_LIMIT) begin
            read_queued <= 1'b0;
            weight_ready <= 1'b1;
            weight_error <= 1'b1;
            weight_rdata <= ERROR_DATA;
            weight_state <= WEIGHT_IDLE;
          end else begin
            read_wait <= read_wait + 8'd1;
          end
        end
        WEIGHT_DATA: begin
          if (spi_read_stage[2]) begin
            weight_ready <= 1'b1;
            weight_rdata <= weight_addr[0] ? weight_word[63:32] : weight_word[31:0];
            weight_state <= WEIGHT_IDLE;
          end
        end
        default: begin
          weight_state <= WEIGHT_IDLE;
        end
      endcase
    end
  end

  // Post a lower-half write with the held upper half as one word
  assign post_now = weight_write && !weight_addr[0] && !bist_running && !post_pending
                 && ((weight_state == WEIGHT_IDLE && weight_request) || weight_state == WEIGHT_POST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_pending <= 1'b0;
      post_addr <= 6'd0;
      post_wait <= 8'd0;
      weight_drop_event <= 1'b0;
    end else begin
      weight_drop_event <= 1'b0;
      if (post_now) begin
        post_pending <= 1'b1;
        post_addr <= weight_addr[6:1];
        post_wait <= 8'd0;
      end else if (spi_write_now) begin
        post_pending <= 1'b0;
      end else if (post_pending && post_wait == WAIT_LIMIT) begin
        post_pending <= 1'b0;
        weight_drop_event <= 1'b1;
      end else if (post_pending) begin
        post_wait <= post_wait + 8'd1;
      end
    end
  end

  always_ff @(posedge transform_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_upper <= '0;
      post_data <= '0;
    end else begin
      if (weight_request && weight_state == WEIGHT_IDLE && weight_write && weight_addr[0] && !bist_running) begin
        holding_upper <= weight_wdata;
      end
      if (post_now) begin
        post_data <= {holding_upper, weight_wdata};
      end
    end
  end

  // March C- on the weight memory
  ecd_bist_march #(
    .ADDR_BITS (6),
    .DATA_BITS (64)
  ) u_bist (
    .clk             (transform_clk),
    .rst_n           (rst_n),
    .start           (bist_start),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .bist_enable     (bist_enable),
    .bist_mem_enable (bist_mem_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (weight_word)
  );

  // Open the transform clock one cycle ahead of any work
  assign enable_next = (res_valid != '0)
                    || (boundary_valid != '0)
                    || (plane_pending != '0)
                    || issue_valid
                    || read_valid
                    || operand_valid
                    || product_valid
                    || sram_enable
                    || weight_busy
                    || weight_state != WEIGHT_IDLE
                    || post_pending
                    || (spi_read_stage != '0)
                    || bist_running
                    || bist_busy;

endmodule
