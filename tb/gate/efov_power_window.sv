// ============================================================================
// efov_power_window.sv
// Ends a gate-level run at a given time
// ============================================================================

`timescale 1ns/1ps

module efov_power_window;

  longint end_ps;

  // The simulator records activity from a start time to the end of the run,
  // so the run of a window is cut at the window's end here.
  initial begin
    if ($value$plusargs("window_end_ps=%d", end_ps)) begin
      #(end_ps * 1ps);
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
