// Sample spacing watch

`timescale 1ns/1ps

module ecd_sample_spacing_watch (
  input logic       core_clk,
  input logic       rst_n,
  input logic [1:0] part_id,
  input logic       smp_valid,
  input logic [2:0] smp_channel
);

  localparam int SHORTEST = 8;

  longint cycle = 0;
  longint last_cycle [8];
  bit     seen [8];
  longint samples = 0;
  longint closest = 1000;
  int     faults = 0;

  initial begin
    for (int c = 0; c < 8; c++) begin
      seen[c] = 0;
    end
  end

  // Count the cycles of the partition clock and check each sample against the last of its channel
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        seen[c] = 0;
      end
    end else begin
      cycle++;
      if (smp_valid === 1'b1) begin
        samples++;
        if (seen[smp_channel] && cycle - last_cycle[smp_channel] < closest) begin
          closest = cycle - last_cycle[smp_channel];
        end
        if (seen[smp_channel] && cycle - last_cycle[smp_channel] < SHORTEST) begin
          faults++;
          ecd_chip_tb.fail($sformatf("spacing watch: samples of channel %0d reach partition %0d %0d cycles apart",
                                     smp_channel, part_id, cycle - last_cycle[smp_channel]));
        end
        seen[smp_channel] = 1;
        last_cycle[smp_channel] = cycle;
      end
    end
  end

  final begin
    $display("spacing watch: partition %0d, %0d samples, closest %0d cycles, %0d faults", part_id, samples,
             closest, faults);
  end

endmodule

bind ecd_part ecd_sample_spacing_watch u_sample_spacing_watch (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .part_id     (part_id),
  .smp_valid   (smp_valid),
  .smp_channel (smp_channel)
);
