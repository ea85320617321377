// Chip idle judge

`timescale 1ns/1ps

// Judge each idle window of the chip bench as it closes: the ten gates near
// the root at least, all 13 SRAMs, no gated clock edge and no SRAM enable
module ecd_chip_idle_judge (
  input logic core_clk,
  input logic window
);

  import ecd_idle_watch_pkg::*;

  localparam int SRAMS = 13;
  localparam int ROOT_GATES = 10;

  always @(posedge core_clk) begin
    if (open) begin
      -> sample;
    end
  end

  always @(posedge window) begin
    if (srams != SRAMS || gates < ROOT_GATES) begin
      ecd_chip_tb.fail($sformatf("idle watch found %0d SRAMs and %0d clock gates, expected %0d and at least %0d",
                                 srams, gates, SRAMS, ROOT_GATES));
    end
    start();
  end

  always @(negedge window) begin
    open = 0;
    $display("[%0t] idle watch %s: %0d clock gates, %0d SRAMs, %0d gated clock edges, %0d SRAM enable cycles",
             $time, ecd_chip_tb.idle_what, gates, srams, clock_edges, enable_cycles);
    if (clock_edges != 0 || enable_cycles != 0) begin
      ecd_chip_tb.fail($sformatf("%0d gated clock edges and %0d SRAM enable cycles %s, first %s", clock_edges,
                                 enable_cycles, ecd_chip_tb.idle_what, first));
    end
  end

endmodule

bind ecd_chip_tb ecd_chip_idle_judge u_idle_judge (.core_clk(core_clk), .window(idle_window));
bind RM_IHPSG13_1P_256x32_c2_bm_bist ecd_idle_sram_watch u_idle_watch (.enable(A_MEN), .bist_enable(A_BIST_MEN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist ecd_idle_sram_watch u_idle_watch (.enable(A_MEN), .bist_enable(A_BIST_MEN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist ecd_idle_sram_watch u_idle_watch (.enable(A_MEN), .bist_enable(A_BIST_MEN));
