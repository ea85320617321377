// Canceller write-back proof

// Every reader of override_pending must see the same value with it at 0
module canceller_checks (
  input logic       rst_n,
  input logic       coef_write,
  input logic [2:0] coef_channel,
  input logic       cancel_valid_s4,
  input logic [2:0] cancel_channel_s4,
  input logic [7:0] in_flight,
  input logic       override_hit,
  input logic       direct_write
);

  always_comb begin
    if (rst_n) begin
      assert (override_hit == (coef_write && cancel_valid_s4 && (cancel_channel_s4 == coef_channel)));
      assert (direct_write == (coef_write && !in_flight[coef_channel]));
    end
  end

endmodule

bind ecd_canceller canceller_checks u_checks (.*);

// Drive the canceller as the register block does
module canceller_env (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic [2:0]         in_channel,
  input  logic signed [13:0] in_data,
  input  logic [9:0]         in_phase,
  input  logic               adapt,
  input  logic [3:0]         step_shift,
  input  logic               coef_write,
  input  logic [2:0]         coef_channel,
  input  logic [3:0]         coef_tap,
  input  logic [15:0]        coef_wdata,
  output logic               coef_done,
  output logic [15:0]        coef_rdata,
  output logic signed [15:0] cancel_data_s4
);

  logic        held;
  logic        finished;
  logic [2:0]  held_channel;
  logic [3:0]  held_tap;
  logic [15:0] held_wdata;

  ecd_canceller u_canceller (.*);

  // Keep a write and its fields until it is done, and drop it in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      finished <= 1'b0;
      held_channel <= '0;
      held_tap <= '0;
      held_wdata <= '0;
    end else begin
      held <= coef_write && !coef_done;
      finished <= coef_write && coef_done;
      held_channel <= coef_channel;
      held_tap <= coef_tap;
      held_wdata <= coef_wdata;
    end
  end

  always_comb begin
    if (rst_n && held) begin
      assume (coef_write);
      assume (coef_channel == held_channel);
      assume (coef_tap == held_tap);
      assume (coef_wdata == held_wdata);
    end
    if (rst_n && finished) begin
      assume (!coef_write);
    end
  end

endmodule
