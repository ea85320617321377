// SPI access engine

module ecd_spi_access (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             spi_cs_n,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [14:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_done,
  output logic             response_error,
  output logic [31:0]      response_rdata,

  output logic             reg_write,
  output logic [7:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,

  output logic             weight_busy,
  output logic             weight_valid,
  output logic             weight_write,
  output logic [6:0]       weight_addr,
  output logic [31:0]      weight_wdata,
  input  logic             weight_ready,
  input  logic             weight_error,
  input  logic [31:0]      weight_rdata,

  input  logic [3:0]       part_in_reset,
  input  logic             bist_busy,
  output logic [3:0]       cfg_busy,
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ready,
  input  logic [3:0]       cfg_error,
  input  logic [3:0][31:0] cfg_rdata,

  output logic             access_error_event
);

  localparam logic [31:0] ERROR_DATA = 32'hDEAD_0000;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        toggle_synced;
  logic        toggle_seen;
  logic        select_n_synced;
  logic        select_n_delayed;
  logic        frame_done;
  logic        request_event;
  logic        access_write;
  logic [14:0] access_addr;
  logic [31:0] access_wdata;
  logic        target_top;
  logic        target_weight;
  logic [3:0]  target_part;
  logic [3:0]  decode_part;
  logic        result_done;
  logic        result_error;
  logic [31:0] result_rdata;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_rdata;
  logic        part_ready;
  logic        part_error;
  logic [31:0] part_rdata;
  logic        part_held_in_reset;

  // Bring the request toggle and chip select into the core domain
  ecd_sync2 u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (toggle_synced)
  );

  ecd_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_select_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (spi_cs_n),
    .sync_out (select_n_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      select_n_delayed <= 1'b1;
    end else begin
      toggle_seen <= toggle_synced;
      select_n_delayed <= select_n_synced;
    end
  end

  assign request_event = toggle_synced ^ toggle_seen;

  // Keep the done bit that the master sees in this frame. A frame whose
  // response says the last access is still running issues nothing, so that
  // polling frames cannot replace that access's response before it is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b1;
    end else if (select_n_delayed && !select_n_synced) begin
      frame_done <= response_done;
    end
  end

  // Decode the target
  for (genvar p = 0; p < 4; p++) begin : gen_decode
    assign decode_part[p] = access_addr[14:12] == 3'(p + 1);
  end

  // Select the answering partition
  always_comb begin
    part_ready = 1'b0;
    part_error = 1'b0;
    part_rdata = '0;
    part_held_in_reset = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (target_part[p]) begin
        part_ready = cfg_ready[p];
        part_error = cfg_error[p];
        part_rdata = cfg_rdata[p];
        part_held_in_reset = part_in_reset[p];
      end
    end
  end

  // Find the completion of the running access. A partition access fails at
  // once for as long as BIST is busy, because a partition reset during BIST
  // ends its own March early and would otherwise take accesses again.
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_rdata = '0;
    if (state == ISSUE) begin
      if (target_top) begin
        complete = 1'b1;
        complete_rdata = access_write ? 32'd0 : reg_rdata;
      end else if (target_weight) begin
        complete = 1'b0;
      end else if (target_part == 4'd0 || part_held_in_reset || bist_busy) begin
        complete = 1'b1;
        complete_error = 1'b1;
        complete_rdata = access_write ? 32'd0 : ERROR_DATA;
      end
    end else if (state == WAIT) begin
      if (target_weight) begin
        complete = weight_ready;
        complete_error = weight_error;
        complete_rdata = access_write ? 32'd0 : weight_rdata;
      end else begin
        complete = part_ready;
        complete_error = part_error;
        complete_rdata = access_write ? 32'd0 : part_rdata;
      end
    end
  end

  assign reg_write = (state == ISSUE) && target_top && access_write;
  assign reg_addr = access_addr[7:0];
  assign reg_wdata = access_wdata;
  assign weight_write = access_write;
  assign weight_addr = access_addr[6:0];
  assign weight_wdata = access_wdata;
  assign cfg_write = access_write;
  assign cfg_addr = access_addr[11:0];
  assign cfg_wdata = access_wdata;

  // Run one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      target_top <= 1'b0;
      target_weight <= 1'b0;
      target_part <= 4'd0;
      cfg_busy <= 4'd0;
      cfg_valid <= 4'd0;
      weight_busy <= 1'b0;
      weight_valid <= 1'b0;
      result_done <= 1'b1;
      result_error <= 1'b0;
      result_rdata <= '0;
      access_error_event <= 1'b0;
    end else begin
      access_error_event <= 1'b0;
      case (state)
        IDLE: begin
          if (request_event && frame_done) begin
            access_write <= request_write;
            access_addr <= request_addr;
            access_wdata <= request_wdata;
            result_done <= 1'b0;
            result_error <= 1'b0;
            result_rdata <= '0;
            state <= DECODE;
          end
        end
        DECODE: begin
          target_top <= access_addr[14:8] == 7'd0;
          target_weight <= access_addr[14:7] == 8'd2;
          target_part <= decode_part;
          cfg_busy <= decode_part & ~part_in_reset;
          weight_busy <= access_addr[14:7] == 8'd2;
          state <= ISSUE;
        end
        ISSUE: begin
          if (complete) begin
            state <= IDLE;
          end else if (target_weight) begin
            weight_valid <= 1'b1;
            state <= WAIT;
          end else begin
            cfg_valid <= target_part;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (complete) begin
        result_done <= 1'b1;
        result_error <= complete_error;
        result_rdata <= complete_rdata;
        access_error_event <= complete_error;
        cfg_busy <= 4'd0;
        cfg_valid <= 4'd0;
        weight_busy <= 1'b0;
        weight_valid <= 1'b0;
        target_top <= 1'b0;
        target_weight <= 1'b0;
        target_part <= 4'd0;
      end
    end
  end

  // Update the response only while chip select is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_done <= 1'b1;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else if (select_n_synced) begin
      response_done <= result_done;
      response_error <= result_error;
      response_rdata <= result_rdata;
    end
  end

endmodule
