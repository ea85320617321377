// Reference register proof

// The frame count reads ref_zero_r only when it decides an alignment. Each
// decision must come after a core clock edge that has loaded ref_zero_r since
// the last reset, so a ref_zero_r without reset is never read while it holds a
// value from before the reset.
module reference_checks (
  input logic core_clk,
  input logic rst_n,
  input logic decide
);

  logic loaded;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    loaded_at_decision: assert (!decide || loaded);
  end

endmodule

bind ecd_part reference_checks u_checks (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .decide   (u_demodulator.align_decide)
);
