// Activity window of a bench

`timescale 1ns/1ps

module ecd_power_window;

  real   from_ns = 0.0;
  real   to_ns = 0.0;
  string dump_file = "activity.saif";

  // Dump the bench's dut between the two marks, then stop
  // The run ends with the window, so that the file closes on its last edge.
  // The simulator writes every scope whatever $dumpvars names, so
  // saif_window.py keeps the dut alone.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      void'($value$plusargs("dump_file=%s", dump_file));
      if (!$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "POWER bad window: +dump_to_ns must follow +dump_from_ns");
      end
      #(from_ns);
      $display("POWER dump from %0.1f ns into %s", $realtime, dump_file);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER dump to %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

// Place the window inside the bench, which stays the top
`ifdef POWER_PART
bind ecd_part_tb ecd_power_window u_power_window ();
`else
bind ecd_chip_tb ecd_power_window u_power_window ();
`endif
