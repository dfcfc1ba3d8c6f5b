// Reorder buffer
// Results from the four lane ports are registered here and then set their entry's
// done and keep bits by tag. The head reads its entry and the next one and sends one
// verdict beat of one or two rows, by the end-of-beat bit, on the west port's
// credits. Entries sent are released a cycle later, relative to the new head.
module bfp_top_rob
  import bfp_pkg::*;
#(
  parameter int VERDICT_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             core_reset,

  // results from the lane ports
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]   result_tag,
  input  logic [LANES-1:0]                 result_pass,

  // two-row beats from the distributor, by the tag of row 0
  input  logic                             pair_dealt,
  input  logic [TAG_BITS-1:0]              pair_tag,

  // verdicts to the west port
  output logic                             verdict_push,
  output logic [1:0]                       verdict_bits,
  input  logic                             verdict_credit,

  // to the distributor and the drain
  output logic [1:0]                       retired,
  output logic                             busy
);

  // Tags are split in two halves, and every pointer is held as a pair of one-hot
  // halves, so each entry select is a single AND.
  localparam int LOW_BITS = TAG_BITS / 2;
  localparam int HIGH_BITS = TAG_BITS - LOW_BITS;
  localparam int LOW_COUNT = 1 << LOW_BITS;
  localparam int HIGH_COUNT = 1 << HIGH_BITS;
  localparam int CREDIT_BITS = $clog2(VERDICT_DEPTH + 1);

  // write stage
  logic [LANES-1:0]                 write_valid;
  logic [LANES-1:0][TAG_BITS-1:0]   write_tag;
  logic [LANES-1:0]                 write_pass;
  logic                             pair_valid;
  logic [TAG_BITS-1:0]              pair_index;

  // entries
  logic [ROB_ENTRIES-1:0] done;
  logic [ROB_ENTRIES-1:0] keep;
  logic [ROB_ENTRIES-1:0] last;
  logic [ROB_ENTRIES-1:0] set;
  logic [ROB_ENTRIES-1:0] set_keep;
  logic [ROB_ENTRIES-1:0] pair_hit;
  logic [ROB_ENTRIES-1:0] release_hit;

  // head
  logic [LOW_COUNT-1:0]   head_low;
  logic [HIGH_COUNT-1:0]  head_high;
  logic [LOW_COUNT-1:0]   next_low;
  logic [HIGH_COUNT-1:0]  next_high;
  logic [LOW_COUNT-1:0]   skip_low;
  logic [HIGH_COUNT-1:0]  skip_high;
  logic [LOW_COUNT-1:0]   back1_low;
  logic [HIGH_COUNT-1:0]  back1_high;
  logic [LOW_COUNT-1:0]   back2_low;
  logic [HIGH_COUNT-1:0]  back2_high;
  logic                   head_done;
  logic                   head_last;
  logic                   head_keep;
  logic                   next_done;
  logic                   next_keep;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  logic                   release_valid;
  logic                   release_pair;

  // write stage
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= '0;
      pair_valid <= 1'b0;
    end else begin
      write_valid <= result_valid;
      pair_valid <= pair_dealt;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= result_tag;
    write_pass <= result_pass;
    pair_index <= pair_tag;
  end

  assign busy = |write_valid;

  // write decode
  always_comb begin
    set = '0;
    set_keep = '0;
    for (int p = 0; p < LANES; p++) begin
      logic [LOW_COUNT-1:0]  low;
      logic [HIGH_COUNT-1:0] high;
      low = LOW_COUNT'(1) << write_tag[p][LOW_BITS-1:0];
      high = HIGH_COUNT'(write_valid[p]) << write_tag[p][TAG_BITS-1:LOW_BITS];
      for (int e = 0; e < ROB_ENTRIES; e++) begin
        if (high[e / LOW_COUNT] && low[e % LOW_COUNT]) begin
          set[e] = 1'b1;
          set_keep[e] = set_keep[e] | write_pass[p];
        end
      end
    end
  end

  always_comb begin
    logic [LOW_COUNT-1:0]  low;
    logic [HIGH_COUNT-1:0] high;
    low = LOW_COUNT'(1) << pair_index[LOW_BITS-1:0];
    high = HIGH_COUNT'(pair_valid) << pair_index[TAG_BITS-1:LOW_BITS];
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      pair_hit[e] = high[e / LOW_COUNT] & low[e % LOW_COUNT];
    end
  end

  // release of the entries just behind the head
  assign back1_low = {head_low[0], head_low[LOW_COUNT-1:1]};
  assign back1_high = head_low[0] ? {head_high[0], head_high[HIGH_COUNT-1:1]} : head_high;
  assign back2_low = {head_low[1:0], head_low[LOW_COUNT-1:2]};
  assign back2_high = |head_low[1:0] ? {head_high[0], head_high[HIGH_COUNT-1:1]} : head_high;

  always_comb begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      release_hit[e] = release_valid
                     & ((back1_high[e / LOW_COUNT] & back1_low[e % LOW_COUNT])
                      | (release_pair & back2_high[e / LOW_COUNT] & back2_low[e % LOW_COUNT]));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= '0;
      last <= '1;
    end else begin
      done <= set | (done & ~release_hit);
      last <= (last | release_hit) & ~pair_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      if (set[e]) begin
        keep[e] <= set_keep[e];
      end
    end
  end

  // head read
  assign next_low = {head_low[LOW_COUNT-2:0], head_low[LOW_COUNT-1]};
  assign next_high = head_low[LOW_COUNT-1] ? {head_high[HIGH_COUNT-2:0], head_high[HIGH_COUNT-1]} : head_high;
  assign skip_low = {head_low[LOW_COUNT-3:0], head_low[LOW_COUNT-1:LOW_COUNT-2]};
  assign skip_high = |head_low[LOW_COUNT-1:LOW_COUNT-2] ? {head_high[HIGH_COUNT-2:0], head_high[HIGH_COUNT-1]} : head_high;

  assign head_done = entry_bit(done, head_low, head_high);
  assign head_last = entry_bit(last, head_low, head_high);
  assign head_keep = entry_bit(keep, head_low, head_high);
  assign next_done = entry_bit(done, next_low, next_high);
  assign next_keep = entry_bit(keep, next_low, next_high);

  assign send = credits != '0 && head_done && (head_last || next_done);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_low <= LOW_COUNT'(1);
      head_high <= HIGH_COUNT'(1);
      credits <= CREDIT_BITS'(VERDICT_DEPTH);
      verdict_push <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (send && head_last) begin
        head_low <= next_low;
        head_high <= next_high;
      end else if (send) begin
        head_low <= skip_low;
        head_high <= skip_high;
      end
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(verdict_credit);
      verdict_push <= send;
      release_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    verdict_bits <= {next_keep & !head_last, head_keep};
    release_pair <= !head_last;
  end

  assign retired = release_valid ? (release_pair ? 2'd2 : 2'd1) : 2'd0;

  function automatic logic entry_bit(logic [ROB_ENTRIES-1:0] bits,
                                     logic [LOW_COUNT-1:0] low,
                                     logic [HIGH_COUNT-1:0] high);
    logic [HIGH_COUNT-1:0] group;
    for (int g = 0; g < HIGH_COUNT; g++) begin
      group[g] = high[g] & |(low & bits[g*LOW_COUNT +: LOW_COUNT]);
    end
    return |group;
  endfunction

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  for (genvar p = 0; p < LANES; p++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(write_valid[p] && done[write_tag[p]]));
  end

endmodule
