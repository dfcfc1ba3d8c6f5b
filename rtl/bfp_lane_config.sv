// Configuration queue and filter registers
//
// Entries wait in a small queue and take effect from its head, one at a time. A register write
// (seed, descriptor, push or clear) takes effect at once, and a filter word write loads the bank
// unit's address register in one cycle and reaches the SRAM at the end of the next. Each entry
// leaves the queue, and returns its credit, only once its write has taken effect.
module bfp_lane_config
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // entries from the input register
  input  logic entry_valid,
  input  logic [LANE_OPCODE_BITS-1:0] entry_opcode,
  input  logic [LANE_ADDRESS_BITS-1:0] entry_address,
  input  logic [WORD_BITS-1:0] entry_data,
  output logic full,

  // queue head, hashed outside for SET_SEED
  output logic pending,
  output logic [WORD_BITS-1:0] head_data,
  input  logic [HASH_BITS-1:0] head_hash,

  // filter word write
  output logic write_valid,
  output logic [BANKS-1:0] write_bank,
  output logic [7:0] write_word,

  // filter registers
  output logic [FILTER_SLOTS-1:0] pushed,
  output logic [FILTER_SLOTS-1:0] filter_column,
  output logic [FILTER_SLOTS-1:0][HASH_BITS-1:0] seed_hash,
  output logic [FILTER_SLOTS-1:0][7:0] filter_base,
  output logic [FILTER_SLOTS-1:0][7:0] filter_mask,

  output logic credit
);

  localparam int ENTRY_BITS = LANE_OPCODE_BITS + LANE_ADDRESS_BITS + WORD_BITS;
  localparam int BANK_BITS = $clog2(BANKS);

  logic [ENTRY_BITS-1:0] head;
  logic [LANE_OPCODE_BITS-1:0] head_opcode;
  logic [LANE_ADDRESS_BITS-1:0] head_address;
  logic pop;

  bfp_lane_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(CFG_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(entry_valid),
    .push_data({entry_opcode, entry_address, entry_data}),
    .full(full),
    .pop(pop),
    .head_valid(pending),
    .head_data(head)
  );

  assign head_opcode = head[ENTRY_BITS-1 -: LANE_OPCODE_BITS];
  assign head_address = head[WORD_BITS +: LANE_ADDRESS_BITS];
  assign head_data = head[WORD_BITS-1:0];

  // head decode
  logic [SLOT_BITS-1:0] slot;
  logic is_write;
  logic is_seed;
  logic is_filter;
  logic is_push;
  logic is_clear;

  assign slot = head_address[SLOT_BITS-1:0];

  // A slot number of FILTER_SLOTS or more decodes to nothing, so such an entry changes nothing.
  logic [FILTER_SLOTS-1:0] slot_onehot;

  always_comb begin
    for (int f = 0; f < FILTER_SLOTS; f++) begin
      slot_onehot[f] = slot == SLOT_BITS'(f);
    end
  end
  assign is_write = head_opcode == OP_WRITE_WORD[LANE_OPCODE_BITS-1:0];
  assign is_seed = head_opcode == OP_SET_SEED[LANE_OPCODE_BITS-1:0];
  assign is_filter = head_opcode == OP_SET_FILTER[LANE_OPCODE_BITS-1:0];
  assign is_push = head_opcode == OP_PUSH[LANE_OPCODE_BITS-1:0];
  assign is_clear = head_opcode == OP_CLEAR[LANE_OPCODE_BITS-1:0];

  // filter word write, issued then retired
  logic write_issued;

  assign write_valid = pending && is_write && !write_issued;
  assign pop = pending && (!is_write || write_issued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
    end else begin
      write_issued <= write_valid;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank[b] = head_address[8 +: BANK_BITS] == BANK_BITS'(b);
    end
  end

  assign write_word = head_address[7:0];

  // credit once the entry has taken effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // pushed mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= '0;
    end else if (pop && is_clear) begin
      pushed <= '0;
    end else if (pop && is_push) begin
      pushed <= pushed | slot_onehot;
    end
  end

  // size code to word mask, 2^min(s, 8) - 1
  logic [3:0] size_code;
  logic [7:0] size_mask;

  assign size_code = head_data[FILTER_SIZE_LSB +: 4];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      size_mask[i] = size_code > 4'(i);
    end
  end

  // seed hashes and descriptors
  for (genvar f = 0; f < FILTER_SLOTS; f++) begin : g_filter
    logic seed_clk;
    logic descriptor_clk;
    logic [HASH_BITS-1:0] seed;
    logic [7:0] base;
    logic [7:0] mask;
    logic column;

    bfp_clock_gate u_seed_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(pop && is_seed && slot_onehot[f]),
      .test_enable(scan_en),
      .gated_clk(seed_clk)
    );

    bfp_clock_gate u_descriptor_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(pop && is_filter && slot_onehot[f]),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge seed_clk) begin
      if (!rst_n) begin
        seed <= '0;
      end else begin
        seed <= head_hash;
      end
    end

    always_ff @(posedge descriptor_clk) begin
      if (!rst_n) begin
        base <= '0;
        mask <= '0;
        column <= 1'b0;
      end else begin
        base <= head_data[FILTER_BASE_LSB +: 8];
        mask <= size_mask;
        column <= head_data[FILTER_COLUMN_BIT];
      end
    end

    assign seed_hash[f] = seed;
    assign filter_base[f] = base;
    assign filter_mask[f] = mask;
    assign filter_column[f] = column;
  end

endmodule
