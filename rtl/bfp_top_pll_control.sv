// PLL control registers on the reference clock
module bfp_top_pll_control (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       pll_enable,
  input  logic [1:0] pll_bandwidth,
  input  logic [3:0] pll_trim,
  input  logic       pll_lock,
  output logic       pll_locked,
  output logic       drive_enable,
  output logic [1:0] drive_bandwidth,
  output logic [3:0] drive_trim
);

  logic       reset_n;
  logic       lock_sync;
  logic       capture_enable;
  logic [1:0] capture_bandwidth;
  logic [3:0] capture_trim;

  bfp_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk     (ref_clk),
    .data_in ({ref_rst_n, pll_lock}),
    .data_out({reset_n, lock_sync})
  );

  // capture on the rising edge
  always_ff @(posedge ref_clk) begin
    if (!reset_n) begin
      capture_enable <= 1'b0;
      capture_bandwidth <= '0;
      capture_trim <= '0;
    end else begin
      capture_enable <= pll_enable;
      capture_bandwidth <= pll_bandwidth;
      capture_trim <= pll_trim;
    end
  end

  // The PLL pins are driven from the falling edge, so every change lands half a
  // reference period from the PLL's setup and hold window around the rising edge.
  always_ff @(negedge ref_clk) begin
    if (!reset_n) begin
      drive_enable <= 1'b0;
      drive_bandwidth <= '0;
      drive_trim <= '0;
    end else begin
      drive_enable <= capture_enable;
      drive_bandwidth <= capture_bandwidth;
      drive_trim <= capture_trim;
    end
  end

  // lock status
  always_ff @(posedge ref_clk) begin
    if (!reset_n) begin
      pll_locked <= 1'b0;
    end else begin
      pll_locked <= lock_sync;
    end
  end

endmodule
