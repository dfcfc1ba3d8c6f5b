// Analog PLL, kept as a black box
(* blackbox *)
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
endmodule
