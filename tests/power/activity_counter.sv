`timescale 1ps / 1ps

// Set by the testbench while the measured window is open.
package activity_window;
  bit open;
endpackage

module cwr_activity #(
  parameter int WORDS = 1
) (
  input wire [64*WORDS-1:0] nets
);
  import "DPI-C" function void activity_sample(input int index, input longint value, input longint now);
  import "DPI-C" function void activity_open(input longint now);
  import "DPI-C" function int activity_close(input longint now, input string path);

  string path = "activity_counts.txt";
  initial void'($value$plusargs("activity=%s", path));

  // SAMPLING
  for (genvar k = 0; k < WORDS; k++) begin : g_word
    always @(nets[64*k +: 64])
      activity_sample(k, nets[64*k +: 64], $time);
  end

  // WINDOW
  // Every word is sampled at both ends, because a net that has held its value since time 0
  // has never triggered its block. Verilator runs the block once at time 0 as well, which
  // the state below ignores.
  bit counting = 1'b0;
  always @(activity_window::open) begin
    if (activity_window::open != counting) begin
      for (int k = 0; k < WORDS; k++)
        activity_sample(k, nets[64*k +: 64], $time);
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
