// Integrated clock gate with scan override
module bfp_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Keep the gate open in reset so that gated registers still see the synchronous reset.
  logic open;

  assign open = enable | !rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
