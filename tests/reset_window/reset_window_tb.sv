// Core reset release against a PLL clock stop, bfp_top_reset alone
`timescale 1ns/1ps
module reset_window_tb;

  logic oscillator = 1'b0;
  logic clock_on = 1'b1;
  logic clk;
  logic rst_n = 1'b0;
  logic lock = 1'b1;
  logic reset_hold;
  logic core_reset;
  logic west_reset;
  logic core_rst_n_out = 1'b0;
  int   released_edges;
  int   out_edges;

  assign clk = oscillator & clock_on;

  always #0.5 oscillator = ~oscillator;

  bfp_top_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .pll_lock  (lock),
    .reset_hold(reset_hold),
    .core_reset(core_reset),
    .west_reset(west_reset)
  );

  // west port output register, as in bfp_top_west_io
  always_ff @(posedge clk) begin
    core_rst_n_out <= !west_reset;
  end

  // edges with the lock low at which the core is out of reset or the output is high
  always @(posedge clk) begin
    if (!lock && !core_reset) released_edges++;
    if (!lock && core_rst_n_out) out_edges++;
  end

  // The clock and the lock stop together after edge k of a release, as when the PLL's
  // enable falls, and the clock returns with the lock low for ten cycles.
  initial begin
    for (int k = 10; k <= 24; k++) begin
      clock_on = 1'b1;
      lock = 1'b1;
      rst_n = 1'b0;
      repeat (6) @(negedge oscillator);
      rst_n = 1'b1;
      repeat (k) @(posedge oscillator);
      #0.1;
      clock_on = 1'b0;
      lock = 1'b0;
      #20;
      released_edges = 0;
      out_edges = 0;
      @(negedge oscillator);
      clock_on = 1'b1;
      repeat (10) @(negedge oscillator);
      $display("WINDOW stop after edge %0d: core out of reset %0d, core_rst_n_out high %0d edges with the lock low",
               k, released_edges, out_edges);
      lock = 1'b1;
      repeat (30) @(negedge oscillator);
    end
    $display("WINDOW DONE");
    $finish;
  end

endmodule
