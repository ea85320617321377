// Timing watch of the scan shift with routed delays

`timescale 1ns / 1ps

package ecd_timing_pkg;
  int violations;
endpackage

// Count every toggle of a cell's timing-check notifier
module ecd_notifier_watch (
  input logic notifier
);
  always @(notifier) begin
    ecd_timing_pkg::violations++;
    if (ecd_timing_pkg::violations <= 10) begin
      $display("shift: timing check violated at %0.3f ns in %m", $realtime);
    end
  end
endmodule

// Watch every kit cell that has timing checks
bind sg13g2_dfrbp_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dfrbp_2 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dfrbpq_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dfrbpq_2 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dlhq_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dlhr_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dlhrq_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dllr_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_dllrq_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_lgcp_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_sdfbbp_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_sdfrbp_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_sdfrbp_2 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_sdfrbpq_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_sdfrbpq_2 ecd_notifier_watch u_notifier_watch (.notifier(notifier));
bind sg13g2_slgcp_1 ecd_notifier_watch u_notifier_watch (.notifier(notifier));

// Measure when each scan output settles after the rising clock edge
module ecd_scan_delay_probe #(
  parameter int      CHAINS = 2,
  parameter realtime FASTEST = 0.1
) (
  input logic              clk,
  input logic [CHAINS-1:0] scan_out
);

  realtime edge_at;
  realtime earliest[CHAINS];
  realtime latest[CHAINS];
  int      changes[CHAINS];
  bit      clocked;

  initial begin
    clocked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      earliest[chain] = 1.0e9;
      latest[chain] = -1.0;
      changes[chain] = 0;
    end
  end

  always @(posedge clk) begin
    edge_at = $realtime;
    clocked = 1;
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    always @(scan_out[chain]) begin
      if (clocked && !$isunknown(scan_out[chain])) begin
        realtime delay;
        delay = $realtime - edge_at;
        if (delay < earliest[chain]) earliest[chain] = delay;
        if (delay > latest[chain]) latest[chain] = delay;
        changes[chain]++;
      end
    end
  end

  // Print the spread and count the outputs that never moved, moved sooner
  // than any flop of the kit can (so no delay was annotated), or settled
  // after the falling edge
  function automatic int report(string label, realtime half_period);
    int faults;
    faults = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (changes[chain] == 0) begin
        $display("shift: %s[%0d] never changed", label, chain);
        faults++;
        continue;
      end
      $display("shift: %s[%0d] changes %0.3f to %0.3f ns after the clock, %0d times", label, chain,
               earliest[chain], latest[chain], changes[chain]);
      if (earliest[chain] < FASTEST) begin
        $display("shift: %s[%0d] changes within %0.3f ns of the clock edge, so no delay was annotated", label, chain,
                 FASTEST);
        faults++;
      end
      if (latest[chain] >= half_period) begin
        $display("shift: %s[%0d] settles after the falling edge, where it is sampled", label, chain);
        faults++;
      end
    end
    return faults;
  endfunction

endmodule
