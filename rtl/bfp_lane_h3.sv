// H3 hash of one 64-bit key
module bfp_lane_h3
  import bfp_pkg::*;
  import bfp_h3_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [HASH_BITS-1:0] hash
);

  // Each hash bit is the parity of the key bits whose matrix rows have that bit set.
  function automatic logic [KEY_BITS-1:0] column_mask(input logic [$clog2(HASH_BITS)-1:0] column);
    for (int i = 0; i < KEY_BITS; i++) begin
      column_mask[i] = H3_MATRIX[i][column];
    end
  endfunction

  for (genvar j = 0; j < HASH_BITS; j++) begin : g_bit
    localparam logic [KEY_BITS-1:0] MASK = column_mask($clog2(HASH_BITS)'(j));
    assign hash[j] = ^(key & MASK);
  end

endmodule
