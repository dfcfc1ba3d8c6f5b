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
    .WIDTH(2)
  ) u_sync (
    .clk     (clk),
    .data_in ({rst_n, pll_lock}),
    .data_out({rst_sync_n, lock_sync})
  );

  // The lock also gates the release as it comes, unsynchronized. A lock loss so holds
  // reset_hold, and with it the release and the core reset, before any clock edge takes the loss
  // in, and every flop stays a plain scan flop. The release starts on the second edge after the
  // lock rises, when the synchronized copy follows. The PLL keeps its lock low for at least three
  // core periods once it falls (PLL integration, section "Lock, reset and scan"), so each flop
  // behind this gate takes the loss on the first or second edge after it.
  assign inputs_high = rst_sync_n & lock_sync & pll_lock;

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
