// Idle watch of clock gates and SRAMs

`timescale 1ns/1ps

// Counts of the watchers, read by the judge of each bench
package ecd_idle_watch_pkg;

  int     gates = 0;
  int     srams = 0;
  bit     open = 0;
  event   sample;
  longint clock_edges = 0;
  longint enable_cycles = 0;
  string  first = "";

  // Start a window
  function automatic void start();
    clock_edges = 0;
    enable_cycles = 0;
    first = "";
    open = 1;
  endfunction

endpackage

// One clock gate's output
module ecd_idle_gate_watch (
  input logic gated_clk
);

  import ecd_idle_watch_pkg::*;

  initial gates++;

  always @(posedge gated_clk) begin
    if (open) begin
      clock_edges++;
      if (first == "") begin
        first = $sformatf("clock edge at %m");
      end
    end
  end

endmodule

// One SRAM's memory enables, sampled once a cycle of the bench's clock; X
// counts as enabled
module ecd_idle_sram_watch (
  input logic enable,
  input logic bist_enable
);

  import ecd_idle_watch_pkg::*;

  initial srams++;

  always @(sample) begin
    if (open && (enable !== 1'b0 || bist_enable !== 1'b0)) begin
      enable_cycles++;
      if (first == "") begin
        first = $sformatf("memory enable %b, BIST memory enable %b at %m", enable, bist_enable);
      end
    end
  end

endmodule

// The kit's clock gate keeps its name and pins in the netlists too
bind sg13g2_slgcp_1 ecd_idle_gate_watch u_idle_watch (.gated_clk(GCLK));
