// Reset synchronizer

module ecd_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Bypass in test mode so that scan controls the reset directly
  // The bypass is a kit mux, so that synthesis cannot fold the raw reset
  // into the released output, and case analysis on test_mode cuts it.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
