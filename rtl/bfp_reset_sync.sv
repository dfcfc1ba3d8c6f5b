// Reset synchronizer: the output falls at once when arst_n falls, with no clock edge, and
// rises on the second rising clock edge after arst_n rises
module bfp_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic sync_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_n <= first_stage;
    end
  end

endmodule
