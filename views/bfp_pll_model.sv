// Behavioral PLL for simulation
`timescale 1ns/1ps

// Control pins as the PLL last sampled them, and its lock, read by the testbench
package bfp_pll_pins;
  logic       seen_enable = 1'b0;
  logic [1:0] seen_bandwidth = 2'b00;
  logic [3:0] seen_trim = 4'b0000;
  realtime    control_changed = 0.0;
  logic       lock_pin = 1'b0;
endpackage

module bfp_pll (
  input  logic       ref_clk,
  input  logic       byp_clk,
  input  logic       bypass,
  input  logic       enable,
  input  logic [1:0] bandwidth,
  input  logic [3:0] trim,
  output logic       clk_out,
  output logic       lock
);

  import bfp_pll_pins::*;

  localparam int MULTIPLY = 9;
  localparam int LOCK_CYCLES = 16;
  // rising clk_out edges after the lock falls, before the clock stops
  localparam int STOP_CYCLES = 8;

  logic    seen_edge = 1'b0;
  realtime last_edge = 0.0;
  realtime ref_period = 0.0;
  int      lock_count = 0;
  logic    locked = 1'b0;
  logic    oscillator = 1'b0;
  realtime half_period = 0.0;
  int      stop_left = 0;

  // reference period and lock
  always @(posedge ref_clk or negedge enable) begin
    if (!enable) begin
      lock_count <= 0;
      locked <= 1'b0;
      seen_edge = 1'b0;
      ref_period = 0.0;
    end else begin
      if (seen_edge) begin
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      seen_edge = 1'b1;

      if (lock_count < LOCK_CYCLES) begin
        lock_count <= lock_count + 1;
      end
      locked <= (lock_count >= LOCK_CYCLES - 1);
    end
  end

  // The oscillator starts once one reference period is known and keeps
  // running before lock, so the core reset synchronizers see clock edges.
  // When the enable falls, the lock falls at once and the oscillator runs
  // STOP_CYCLES more rising edges at its frequency, then stops low, so that
  // the core takes the lock loss in while its clock still runs.
  always begin
    if (enable && ref_period > 0.0) begin
      half_period = ref_period / (2.0 * MULTIPLY);
      stop_left = STOP_CYCLES;
      /* verilator lint_off ZERODLY */
      #(half_period);
      /* verilator lint_on ZERODLY */
      oscillator = ~oscillator;
    end else if (stop_left > 0 || oscillator) begin
      /* verilator lint_off ZERODLY */
      #(half_period);
      /* verilator lint_on ZERODLY */
      oscillator = ~oscillator;
      if (oscillator) begin
        stop_left = stop_left - 1;
      end
    end else begin
      oscillator = 1'b0;
      wait (enable && ref_period > 0.0);
    end
  end

  // pins for the testbench
  always @(posedge ref_clk) begin
    seen_enable = enable;
    seen_bandwidth = bandwidth;
    seen_trim = trim;
  end

  always @(enable or bandwidth or trim) begin
    control_changed = $realtime;
  end

  always @(locked) begin
    lock_pin = locked;
  end

  // output select
  assign clk_out = bypass ? byp_clk : oscillator;
  assign lock = locked;

endmodule
