// Rotating-priority pick of one request
module bfp_lane_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] pick
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;

  assign masked = request & priority_mask;

  // lowest set bit, with and without the mask
  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] & !masked_seen;
      plain_first[i] = request[i] & !plain_seen;
      masked_seen = masked_seen | masked[i];
      plain_seen = plain_seen | request[i];
    end
  end

  assign pick = (|masked) ? masked_first : plain_first;

endmodule
