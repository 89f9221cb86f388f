`timescale 1ps / 1ps

// Set by the testbench while the measured window is open.
package activity_window;
  bit open;
endpackage

import "DPI-C" function void activity_sample(input int index, input longint value, input longint now);
import "DPI-C" function void activity_open(input longint now);
import "DPI-C" function int activity_close(input longint now, input string path);

// SAMPLING
// One instance per 64 nets, so that a change rebuilds only its own word. Every word is sampled
// once at 1 ps, before any clock edge, because a net that holds its value from time 0 never
// triggers the block.
module cwr_activity_word #(
  parameter int INDEX = 0
) (
  input wire [63:0] nets
);
  initial #1 activity_sample(INDEX, nets, $time);

  always @(nets)
    activity_sample(INDEX, nets, $time);
endmodule

// WINDOW
// The window block also runs once at time 0 in Verilator, which the state below ignores.
module cwr_activity #(
  parameter int WORDS = 1
) ();
  string path = "activity_counts.txt";
  initial void'($value$plusargs("activity=%s", path));

  bit counting = 1'b0;
  always @(activity_window::open) begin
    if (activity_window::open != counting) begin
      counting = activity_window::open;
      if (counting)
        activity_open($time);
      else if (activity_close($time, path) != 0)
        $display("ACTIVITY FAIL: %s could not be written", path);
      else
        $display("%0.3f ns: activity of %0d nets written to %s", $realtime / 1000.0, 64 * WORDS, path);
    end
  end
endmodule
