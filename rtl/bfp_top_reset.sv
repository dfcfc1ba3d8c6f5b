// Core reset from rst_n and the PLL lock
module bfp_top_reset
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pll_lock,
  output logic reset_hold,
  output logic core_reset,
  output logic west_reset
);

  localparam int STRETCH_BITS = $clog2(CORE_RESET_CYCLES + 1);

  logic                    rst_sync_n;
  logic                    lock_sync;
  logic                    inputs_high;
  logic [STRETCH_BITS-1:0] stretch;

  bfp_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk     (clk),
    .data_in (rst_n),
    .data_out(rst_sync_n)
  );

  // The lock clears its synchronizer at once, so a lock loss holds the release, and the core
  // reset, before any clock edge takes the loss in. The release starts on the second edge after
  // the lock rises.
  bfp_reset_sync u_lock_sync (
    .clk   (clk),
    .arst_n(pll_lock),
    .sync_n(lock_sync)
  );

  assign inputs_high = rst_sync_n & lock_sync;

  // release stretch
  always_ff @(posedge clk) begin
    if (!inputs_high) begin
      stretch <= '0;
    end else if (stretch != STRETCH_BITS'(CORE_RESET_CYCLES)) begin
      stretch <= stretch + 1'b1;
    end
  end

  assign reset_hold = !inputs_high || stretch != STRETCH_BITS'(CORE_RESET_CYCLES);

  // The lanes take reset_hold through one flop beside their pins. The top's own reset
  // is the same copy, so both leave reset in the same cycle.
  always_ff @(posedge clk) begin
    core_reset <= reset_hold;
  end

  // west pins fall a cycle early, within four cycles of rst_n
  assign west_reset = reset_hold | core_reset;

endmodule
