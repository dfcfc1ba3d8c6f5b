// Core reset against a PLL lock loss, bfp_top_reset alone with the west port's output register
//
// The PLL is modelled as the PLL integration note requires: when its lock falls, its clock runs
// STOP_CYCLES more rising edges and then stops, and it returns with the lock low. The lock falls
// after edge k of a release that follows a rst_n pulse, for k from 1 to 40 (from 20 on, the core
// is already out of reset, as in traffic), at two phases between edges. Each case fails if:
// - the core leaves reset, or core_rst_n_out rises, at an edge with the lock low;
// - an edge of the returning clock finds the core out of reset or core_rst_n_out high while the
//   lock is low;
// - core_rst_n_out is still high at the fourth rising edge after the lock fell;
// - the clock stopped before the core reset was in place (core_reset low at the stop).
`timescale 1ns/1ps
module reset_window_tb;

`ifndef STOP_CYCLES
  `define STOP_CYCLES 8
`endif

  localparam int STOP_CYCLES = `STOP_CYCLES;

  logic oscillator = 1'b0;
  logic clock_on = 1'b1;
  logic clk;
  logic rst_n = 1'b0;
  logic lock = 1'b1;
  logic reset_hold;
  logic core_reset;
  logic west_reset;
  logic core_rst_n_out = 1'b0;
  logic returned = 1'b0;
  int   edges_since_loss;
  int   out_edges_after_loss;
  int   failures = 0;
  int   cases = 0;
  int   worst_fall = 0;
  logic lock_at_edge = 1'b1;
  logic reset_before_edge = 1'b1;
  logic out_before_edge = 1'b0;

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

  task automatic fail(string what);
    failures++;
    $display("RESET_WINDOW FAIL %s", what);
  endtask

  // values before each edge
  always @(posedge clk) begin
    lock_at_edge = lock;
    reset_before_edge = core_reset;
    out_before_edge = core_rst_n_out;
    if (!lock) begin
      edges_since_loss++;
      if (core_rst_n_out) out_edges_after_loss = edges_since_loss;
      if (returned && !core_reset) fail($sformatf("core out of reset at an edge of the returning clock, lock low, time %0t", $time));
      if (returned && core_rst_n_out) fail($sformatf("core_rst_n_out high at an edge of the returning clock, lock low, time %0t", $time));
      if (edges_since_loss >= 4 && core_rst_n_out) fail($sformatf("core_rst_n_out high at edge %0d after the lock fell, time %0t", edges_since_loss, $time));
    end
  end

  // what each edge did, read after it
  always @(negedge clk) begin
    if (!lock_at_edge && reset_before_edge && !core_reset) fail($sformatf("core left reset at an edge with the lock low, time %0t", $time));
    if (!lock_at_edge && !out_before_edge && core_rst_n_out) fail($sformatf("core_rst_n_out rose at an edge with the lock low, time %0t", $time));
  end

  initial begin
    for (int k = 1; k <= 40; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        cases++;
        clock_on = 1'b1;
        lock = 1'b1;
        returned = 1'b0;
        rst_n = 1'b0;
        repeat (6) @(negedge oscillator);
        rst_n = 1'b1;
        repeat (k) @(posedge oscillator);
        #(phase == 0 ? 0.1 : 0.6);
        edges_since_loss = 0;
        out_edges_after_loss = 0;
        lock = 1'b0;
        // the clock runs STOP_CYCLES more rising edges, then stops low
        repeat (STOP_CYCLES) @(posedge oscillator);
        @(negedge oscillator);
        clock_on = 1'b0;
        if (!core_reset) fail($sformatf("clock stopped %0d edges after the lock fell with the core out of reset (release edge %0d)", STOP_CYCLES, k));
        #20;
        @(negedge oscillator);
        returned = 1'b1;
        clock_on = 1'b1;
        repeat (10) @(negedge oscillator);
        if (out_edges_after_loss > worst_fall) worst_fall = out_edges_after_loss;
        lock = 1'b1;
        returned = 1'b0;
        repeat (30) @(negedge oscillator);
      end
    end
    $display("RESET_WINDOW cases %0d, clock stop %0d edges after the lock fell, last edge with core_rst_n_out high after the loss: %0d",
             cases, STOP_CYCLES, worst_fall);
    if (failures == 0) $display("RESET_WINDOW PASS");
    else $display("RESET_WINDOW FAIL %0d failures", failures);
    $finish;
  end

endmodule
