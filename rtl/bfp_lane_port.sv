// Probe port
//
// The port takes the context granted to it, adds the filter's seed hash to the row's column hash,
// and forms the word address and the three bit positions for the bank unit's address register.
// The context and bank then follow the probe through the bank pipeline, and the port registers
// the granted bank's test bit as the probe result three cycles after the address register.
module bfp_lane_port
  import bfp_pkg::*;
#(
  localparam int SLOT_INDEX_BITS = $clog2(FILTER_SLOTS),
  localparam int CONTEXT_BITS = $clog2(ROW_CONTEXTS)
) (
  input  logic clk,
  input  logic rst_n,

  // granted probe
  input  logic grant_valid,
  input  logic [ROW_CONTEXTS-1:0] grant_context,
  input  logic [BANKS-1:0] grant_bank,

  // probe fields of the contexts and filters
  input  logic [ROW_CONTEXTS-1:0][HASH_BITS-1:0] context_hash,
  input  logic [ROW_CONTEXTS-1:0][SLOT_INDEX_BITS-1:0] context_slot,
  input  logic [FILTER_SLOTS-1:0][HASH_BITS-1:0] seed_hash,
  input  logic [FILTER_SLOTS-1:0][7:0] filter_base,
  input  logic [FILTER_SLOTS-1:0][7:0] filter_mask,

  // to the bank units
  output logic [7:0] word,
  output logic [2:0][5:0] bit_position,

  // bank test bits and the probe result
  input  logic [BANKS-1:0] bank_test,
  output logic result_valid,
  output logic [CONTEXT_BITS-1:0] result_context,
  output logic result_pass
);

  // granted context
  logic [HASH_BITS-1:0] column_hash;
  logic [SLOT_INDEX_BITS-1:0] slot;
  logic [CONTEXT_BITS-1:0] context_index;

  always_comb begin
    column_hash = '0;
    slot = '0;
    context_index = '0;
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      column_hash = column_hash | (context_hash[c] & {HASH_BITS{grant_context[c]}});
      slot = slot | (context_slot[c] & {SLOT_INDEX_BITS{grant_context[c]}});
      context_index = context_index | (CONTEXT_BITS'(c) & {CONTEXT_BITS{grant_context[c]}});
    end
  end

  // probe address
  // Bits [2:0] chose the bank already, and the bits above the third position are not used.
  localparam int HASH_LOW = HASH_WORD_LSB;
  localparam int HASH_HIGH = HASH_BIT2_LSB + 5;

  logic [HASH_HIGH:HASH_LOW] hash;

  assign hash = column_hash[HASH_HIGH:HASH_LOW] ^ seed_hash[slot][HASH_HIGH:HASH_LOW];
  assign word = filter_base[slot] + (hash[HASH_WORD_LSB +: 8] & filter_mask[slot]);
  assign bit_position[0] = hash[HASH_BIT0_LSB +: 6];
  assign bit_position[1] = hash[HASH_BIT1_LSB +: 6];
  assign bit_position[2] = hash[HASH_BIT2_LSB +: 6];

  // context and bank beside the bank pipeline: address, SRAM and read-data stages
  localparam int STAGES = 3;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][CONTEXT_BITS-1:0] stage_context;
  logic [STAGES-1:0][BANKS-1:0] stage_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_context <= {stage_context[STAGES-2:0], context_index};
    stage_bank <= {stage_bank[STAGES-2:0], grant_bank};
  end

  // probe result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    result_context <= stage_context[STAGES-1];
    result_pass <= |(stage_bank[STAGES-1] & bank_test);
  end

endmodule
