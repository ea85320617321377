// Relation clock gate watch

`timescale 1ns/1ps

module ecd_relation_gate_watch (
  input logic            core_clk,
  input logic            core_rst_n,
  input logic            test_mode,
  input logic            relation_clk,
  input logic            gate_enable,
  input logic [3:0]      smp_valid,
  input logic [3:0][2:0] smp_channel,
  input logic [3:0]      frame_error_event,
  input logic [3:0]      sample_recent,
  input logic [3:0]      period_valid,
  input logic [3:0]      period_zero,
  input logic [3:0]      period_last,
  input logic [3:0]      period_late,
  input logic [3:0]      period_eligible,
  input logic [259:0]    gated_state,
  input logic [15:0]     gated_ref
);

  logic [3:0] ref_valid_next;
  logic [3:0] ref_zero_next;
  logic [3:0] ref_last_next;
  logic [3:0] ref_late_next;
  logic [259:0] running_state;
  longint       closed_cycles = 0;
  longint       window_edges = 0;
  int           faults = 0;
  bit           reset_seen = 0;

  // Run a copy of the relation on the free core clock
  ecd_period_relation u_running (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .smp_valid         (smp_valid),
    .smp_channel       (smp_channel),
    .frame_error_event (frame_error_event),
    .sample_recent     (sample_recent),
    .period_valid      (period_valid),
    .period_zero       (period_zero),
    .period_last       (period_last),
    .period_late       (period_late),
    .period_eligible   (period_eligible),
    .ref_valid_next    (ref_valid_next),
    .ref_zero_next     (ref_zero_next),
    .ref_last_next     (ref_last_next),
    .ref_late_next     (ref_late_next)
  );

  assign running_state = {u_running.eligible_seen, u_running.elder, u_running.start_history, u_running.near,
                          u_running.zero_seen, u_running.last_seen,
                          u_running.late_seen, u_running.one, u_running.offset, u_running.offset_known,
                          u_running.ahead, u_running.behind, u_running.count_known, u_running.chosen,
                          u_running.chosen_found, u_running.chosen_lone, u_running.chosen_known,
                          u_running.chosen_zero_at, u_running.chosen_one_at};

  task automatic report(string reason);
    faults++;
    if (faults <= 5) begin
      ecd_chip_tb.fail({"relation gate: ", reason});
    end
  endtask

  // Judge nothing before the first chip reset, which the random start leaves unknown
  always @(core_clk or core_rst_n) begin
    if (core_rst_n === 1'b0) begin
      reset_seen = 1;
    end
  end

  // Check that every frame error event finds the gate open
  // The latch passes the enable while the clock is low, so the value before
  // the edge decides whether the relation takes the edge.
  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b1 && test_mode === 1'b0 && gate_enable !== 1'b1) begin
      closed_cycles++;
      if (frame_error_event !== 4'b0000) begin
        report($sformatf("frame error event %b reaches the relation while its clock gate is closed",
                         frame_error_event));
      end
    end
  end

  // Compare the gated relation with the running copy
  // The registers that follow the period bits (zero_seen, last_seen,
  // late_seen, one) go stale while the gate is closed and a partition's count
  // stops, as in BIST or a partition reset with every port disabled. They are
  // compared only after a gated edge has loaded them again. Everything else,
  // and the reference bits sent, must match in every cycle.
  localparam logic [259:0] FOLLOW_BITS = {72'd0, 16'hFFFF, 172'd0};

  logic [3:0] gated_valid_next;
  logic [3:0] gated_zero_next;
  logic [3:0] gated_last_next;
  logic [3:0] gated_late_next;
  bit         edge_taken = 0;

  assign gated_valid_next = gated_ref[15:12];
  assign gated_zero_next = gated_ref[11:8];
  assign gated_last_next = gated_ref[7:4];
  assign gated_late_next = gated_ref[3:0];

  always @(posedge relation_clk) begin
    edge_taken = 1;
  end

  always @(negedge core_clk) begin
    if (reset_seen && core_rst_n === 1'b1) begin
      if ((gated_state & ~FOLLOW_BITS) !== (running_state & ~FOLLOW_BITS)
          || edge_taken && (gated_state & FOLLOW_BITS) !== (running_state & FOLLOW_BITS)) begin
        report($sformatf("registers differ from those of a free-running clock, bits %h",
                         gated_state ^ running_state));
      end
      if (gated_ref !== {ref_valid_next, ref_zero_next, ref_last_next, ref_late_next}) begin
        report($sformatf("reference bits %h differ from %h of a free-running clock", gated_ref,
                         {ref_valid_next, ref_zero_next, ref_last_next, ref_late_next}));
      end
    end
    edge_taken = 0;
  end

  // Count the gate's edges in each idle window of the bench
  always @(posedge relation_clk) begin
    if (ecd_chip_tb.idle_window) begin
      window_edges++;
    end
  end

  always @(posedge ecd_chip_tb.idle_window) begin
    window_edges = 0;
  end

  always @(negedge ecd_chip_tb.idle_window) begin
    $display("[%0t] relation gate %s: %0d gated clock edges, %0d closed cycles so far", $time,
             ecd_chip_tb.idle_what, window_edges, closed_cycles);
  end

  final begin
    $display("relation gate: %0d cycles closed, %0d faults", closed_cycles, faults);
  end

endmodule

bind ecd_core ecd_relation_gate_watch u_relation_gate_watch (
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .test_mode         (test_mode),
  .relation_clk      (relation_clk),
  .gate_enable       (u_relation_gate.enable),
  .smp_valid         (smp_valid),
  .smp_channel       (smp_channel),
  .frame_error_event (frame_error_event),
  .sample_recent     (sample_recent),
  .period_valid      (boundary_period_valid),
  .period_zero       (boundary_period_zero),
  .period_last       (boundary_period_last),
  .period_late       (boundary_period_late),
  .period_eligible   (period_eligible),
  .gated_state       ({u_period_relation.eligible_seen, u_period_relation.elder, u_period_relation.start_history,
                       u_period_relation.near, u_period_relation.zero_seen,
                       u_period_relation.last_seen, u_period_relation.late_seen, u_period_relation.one,
                       u_period_relation.offset, u_period_relation.offset_known, u_period_relation.ahead,
                       u_period_relation.behind, u_period_relation.count_known, u_period_relation.chosen,
                       u_period_relation.chosen_found, u_period_relation.chosen_lone,
                       u_period_relation.chosen_known, u_period_relation.chosen_zero_at,
                       u_period_relation.chosen_one_at}),
  .gated_ref         ({ref_valid_next, ref_zero_next, ref_last_next, ref_late_next})
);
