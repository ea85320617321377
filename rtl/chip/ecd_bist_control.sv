// BIST controller

module ecd_bist_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_request,
  input  logic [3:0]  port_enable,
  input  logic [3:0]  fifo_empty,
  input  logic        sample_sent,
  input  logic [3:0]  part_in_reset,

  output logic [3:0]  part_bist_start,
  output logic [3:0]  part_running,
  input  logic [3:0]  part_bist_done,
  input  logic [11:0] part_bist_fail,

  output logic        weight_bist_start,
  input  logic        weight_bist_done,
  input  logic        weight_bist_fail,

  output logic        busy,
  output logic        done,
  output logic [12:0] result,
  output logic        refused_event,
  output logic        clear_loaded
);

  localparam int UNITS = 5;
  localparam logic [6:0] QUIET_CYCLES = 7'd64;

  logic [6:0]       quiet_count;
  logic             accept;
  logic             launch;
  logic             start_pulse;
  logic [UNITS-1:0] running;
  logic [UNITS-1:0] armed;
  logic [UNITS-1:0] unit_done;
  logic [UNITS-1:0] unit_in_reset;
  logic [UNITS-1:0] finish;
  logic [12:0]      unit_fail;

  // Count the quiet cycles after the last sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= QUIET_CYCLES;
    end else if (sample_sent || port_enable != 4'd0) begin
      quiet_count <= QUIET_CYCLES;
    end else if (quiet_count != 7'd0) begin
      quiet_count <= quiet_count - 7'd1;
    end
  end

  // Accept a start only with the ports off, the FIFOs empty and the pipelines drained
  assign accept = start_request
               && !busy
               && port_enable == 4'd0
               && fifo_empty == 4'hF
               && quiet_count == 7'd0
               && part_in_reset == 4'd0;

  assign unit_done = {weight_bist_done, part_bist_done};
  assign unit_in_reset = {1'b0, part_in_reset};
  assign unit_fail = {weight_bist_fail, part_bist_fail};

  // Finish a unit on its done after the done of an earlier run has gone low.
  // A partition reset during BIST finishes that partition with every fail bit set.
  for (genvar u = 0; u < UNITS; u++) begin : gen_finish
    assign finish[u] = running[u] && ((armed[u] && unit_done[u]) || unit_in_reset[u]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      armed <= '0;
      result <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      launch <= 1'b0;
      start_pulse <= 1'b0;
      refused_event <= 1'b0;
      clear_loaded <= 1'b0;
    end else begin
      launch <= accept;
      start_pulse <= launch;
      refused_event <= start_request && !accept;
      clear_loaded <= accept;
      if (accept) begin
        running <= '1;
        armed <= '0;
        result <= '0;
        busy <= 1'b1;
        done <= 1'b0;
      end else begin
        running <= running & ~finish;
        armed <= armed | (running & ~unit_done);
        for (int p = 0; p < 4; p++) begin
          if (finish[p]) begin
            result[3*p +: 3] <= unit_in_reset[p] ? 3'b111 : unit_fail[3*p +: 3];
          end
        end
        if (finish[4]) begin
          result[12] <= unit_fail[12];
        end
        if (busy && !launch && !start_pulse && (running & ~finish) == '0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Start pulses follow the running flags by two cycles, so that each root
  // clock gate is open when its unit takes the pulse.
  assign part_bist_start = {4{start_pulse}};
  assign weight_bist_start = start_pulse;
  assign part_running = running[3:0];

endmodule
