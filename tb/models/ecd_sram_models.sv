// SRAM models with a read fault

// SRAMs to break, each named by a part of its instance path
package ecd_sram_fault_pkg;

  string broken [$];
  int    placed = 0;
  event  changed;

endpackage

// Kit SRAM core with one broken word
// A broken SRAM returns alternating bits on every read of word 37, which no
// March C- read expects. The instance is picked by its path text, because
// the RTL and the netlists name the same macro with different hierarchies.
module ecd_sram_fault_model #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]        A_DIN,
  input  logic                    A_DLY,
  output logic [WIDTH-1:0]        A_DOUT,
  input  logic [WIDTH-1:0]        A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]        A_BIST_DIN,
  input  logic [WIDTH-1:0]        A_BIST_BM
);

  import ecd_sram_fault_pkg::*;

  localparam int BROKEN_WORD = 37;

  logic [WIDTH-1:0] core_dout;
  logic             broken_here = 1'b0;
  logic             broken_read = 1'b0;
  string            path;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (ADDRESS_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Take the list on each change
  initial begin
    path = $sformatf("%m");
  end

  always @(changed) begin
    broken_here = 1'b0;
    foreach (broken[i]) begin
      broken_here |= contains(path, broken[i]);
    end
    if (broken_here) begin
      placed++;
      $display("[%0t] SRAM fault: word %0d broken in %s", $time, BROKEN_WORD, path);
    end
  end

  // Mark each read of the broken word on the port in use
  always @(posedge (A_BIST_EN ? A_BIST_CLK : A_CLK)) begin
    if (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN)) begin
      broken_read <= broken_here && ((A_BIST_EN ? A_BIST_ADDR : A_ADDR) == ADDRESS_BITS'(BROKEN_WORD));
    end
  end

  assign A_DOUT = broken_read ? {(WIDTH / 2){2'b01}} : core_dout;

endmodule

// Carrier and temperature tables
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  ecd_sram_fault_model #(
    .WIDTH        (32),
    .ADDRESS_BITS (8)
  ) u_model (.*);

endmodule

// Segment table
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  ecd_sram_fault_model #(
    .WIDTH        (64),
    .ADDRESS_BITS (8)
  ) u_model (.*);

endmodule

// Axis weights
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  ecd_sram_fault_model #(
    .WIDTH        (64),
    .ADDRESS_BITS (6)
  ) u_model (.*);

endmodule
