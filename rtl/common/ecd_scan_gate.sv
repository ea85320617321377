// Partition scan input gate

module ecd_scan_gate (
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] gated
);

  // Pass the chain only while shifting
  // The layout stitches the top's scan segment to input B of each gate, so
  // the partition's scan inputs stay low in function mode on both sides.
  sg13g2_and2_1 u_gate0 (
    .A (scan_en),
    .B (scan_in[0]),
    .X (gated[0])
  );

  sg13g2_and2_1 u_gate1 (
    .A (scan_en),
    .B (scan_in[1]),
    .X (gated[1])
  );

endmodule
