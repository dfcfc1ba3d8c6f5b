// Row context
//
// A context holds one row from its entry until its result leaves the lane, and has at most one
// probe outstanding. While choosing, it takes the first filter in the current order that is still
// to be tested (enabled filters for an ordinary row, pushed filters for a sampled row) and writes
// its request with the filter's bank. Each probe result clears that filter, and the row finishes
// on the last filter or, for an ordinary row, on the first failure. A request that the grant drops
// after an order change sends the context back to choosing.
module bfp_lane_context
  import bfp_pkg::*;
#(
  localparam int SLOT_INDEX_BITS = $clog2(FILTER_SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // row entry
  input  logic allocate,
  input  logic [TAG_BITS-1:0] entry_tag,
  input  logic [HASH_BITS-1:0] entry_hash0,
  input  logic [HASH_BITS-1:0] entry_hash1,
  input  logic entry_sampled,
  input  logic [FILTER_SLOTS-1:0] entry_enable,
  input  logic [FILTER_SLOTS-1:0] pushed,

  // filter choice
  input  logic [RANK_BITS*FILTER_SLOTS-1:0] order,
  input  logic [FILTER_SLOTS-1:0] filter_column,
  input  logic [FILTER_SLOTS-1:0][$clog2(BANKS)-1:0] seed_bank,
  output logic choosing,
  output logic request,
  output logic [BANKS-1:0] request_bank,
  output logic [SLOT_INDEX_BITS-1:0] probe_slot,
  output logic [HASH_BITS-1:0] probe_hash,
  input  logic dropped,

  // probe result
  input  logic result_hit,
  input  logic result_pass,

  // finished row
  input  logic retire,
  output logic busy,
  output logic done,
  output logic sampled,
  output logic [TAG_BITS-1:0] tag,
  output logic pass,
  output logic [FILTER_SLOTS-1:0] filter_pass
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int RANK_VALUES = 2 ** RANK_BITS;

  // row fields, written once a row
  logic row_clk;
  logic [HASH_BITS-1:0] hash0;
  logic [HASH_BITS-1:0] hash1;
  logic [FILTER_SLOTS-1:0] enable;

  bfp_clock_gate u_row_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    tag <= entry_tag;
    hash0 <= entry_hash0;
    hash1 <= entry_hash1;
    sampled <= entry_sampled;
    enable <= entry_enable;
  end

  // next filter in the current order
  logic [FILTER_SLOTS-1:0] remaining;
  logic [RANK_VALUES-1:0] remaining_by_value;
  logic [FILTER_SLOTS-1:0] candidate;
  logic [FILTER_SLOTS-1:0] first_rank;
  logic [SLOT_INDEX_BITS-1:0] chosen_slot;
  logic found;

  // Order fields that name no slot read a zero here, so a malformed order cannot pick a missing filter.
  assign remaining_by_value = RANK_VALUES'(remaining);

  always_comb begin
    for (int r = 0; r < FILTER_SLOTS; r++) begin
      candidate[r] = remaining_by_value[order[r*RANK_BITS +: RANK_BITS]];
    end
  end

  bfp_lane_pick #(
    .WIDTH(FILTER_SLOTS)
  ) u_rank_pick (
    .request(candidate),
    .priority_mask('1),
    .pick(first_rank)
  );

  always_comb begin
    chosen_slot = '0;
    for (int r = 0; r < FILTER_SLOTS; r++) begin
      chosen_slot = chosen_slot | (order[r*RANK_BITS +: SLOT_INDEX_BITS] & {SLOT_INDEX_BITS{first_rank[r]}});
    end
  end

  assign found = |candidate;
  assign request = choosing && found;

  // bank of every filter for this row, then of the chosen one
  logic [FILTER_SLOTS-1:0][BANK_BITS-1:0] filter_bank;
  logic [BANK_BITS-1:0] chosen_bank;

  always_comb begin
    for (int f = 0; f < FILTER_SLOTS; f++) begin
      filter_bank[f] = (filter_column[f] ? hash1[HASH_BANK_LSB +: BANK_BITS] : hash0[HASH_BANK_LSB +: BANK_BITS]) ^ seed_bank[f];
    end
  end

  assign chosen_bank = filter_bank[chosen_slot];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      request_bank[b] = chosen_bank == BANK_BITS'(b);
    end
  end

  // probe in flight
  logic probe_column;

  always_ff @(posedge clk) begin
    if (request) begin
      probe_slot <= chosen_slot;
      probe_column <= filter_column[chosen_slot];
    end
  end

  assign probe_hash = probe_column ? hash1 : hash0;

  // result of the probe
  logic [FILTER_SLOTS-1:0] probe_onehot;
  logic [FILTER_SLOTS-1:0] remaining_after;
  logic probe_enabled;
  logic finished;

  always_comb begin
    for (int f = 0; f < FILTER_SLOTS; f++) begin
      probe_onehot[f] = probe_slot == SLOT_INDEX_BITS'(f);
    end
  end

  assign remaining_after = remaining & ~probe_onehot;
  assign probe_enabled = |(enable & probe_onehot);
  assign finished = (!sampled && !result_pass) || remaining_after == '0;

  // progress of the row
  logic [FILTER_SLOTS-1:0] entry_remaining;

  assign entry_remaining = entry_sampled ? pushed : entry_enable;

  always_ff @(posedge clk) begin
    if (allocate) begin
      remaining <= entry_remaining;
      filter_pass <= '0;
      pass <= 1'b1;
    end else if (result_hit) begin
      remaining <= remaining_after;
      if (sampled) begin
        filter_pass <= filter_pass | (probe_onehot & {FILTER_SLOTS{result_pass}});
      end
      pass <= pass && (result_pass || (sampled && !probe_enabled));
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      choosing <= 1'b0;
      done <= 1'b0;
    end else if (allocate) begin
      busy <= 1'b1;
      choosing <= entry_remaining != '0;
      done <= entry_remaining == '0;
    end else if (request) begin
      choosing <= 1'b0;
    end else if (dropped) begin
      choosing <= 1'b1;
    end else if (result_hit) begin
      choosing <= !finished;
      done <= finished;
    end else if (retire) begin
      busy <= 1'b0;
      done <= 1'b0;
    end
  end

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(choosing && !found));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(allocate && busy));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(result_hit && (!busy || choosing || done)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(dropped && (!busy || choosing || done || sampled || result_hit)));

endmodule
