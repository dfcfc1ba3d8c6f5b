// Fabric bus station, one register stage of the 544-bit bus
module bfp_top_station #(
  parameter int DATA_BITS = 512,
  parameter int SIDEBAND_BITS = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [DATA_BITS-1:0]     in_data,
  input  logic [SIDEBAND_BITS-1:0] in_sideband,
  output logic [DATA_BITS-1:0]     out_data,
  output logic [SIDEBAND_BITS-1:0] out_sideband
);

  // data bits, no reset
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  // sideband bits
  always_ff @(posedge clk) begin
    if (reset) begin
      out_sideband <= '0;
    end else begin
      out_sideband <= in_sideband;
    end
  end

endmodule
