// Finished rows to the result port
//
// Finished rows wait in their contexts, which together form the result queue, and one leaves
// each cycle through the output register. A finished sampled row always goes first, because the
// statistics window closes on its result; ordinary rows take turns by rotating priority.
module bfp_lane_result
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // finished rows in the contexts
  input  logic [ROW_CONTEXTS-1:0] done,
  input  logic [ROW_CONTEXTS-1:0] sampled,
  input  logic [ROW_CONTEXTS-1:0][TAG_BITS-1:0] tag,
  input  logic [ROW_CONTEXTS-1:0] pass,
  input  logic [ROW_CONTEXTS-1:0][FILTER_SLOTS-1:0] filter_pass,
  output logic [ROW_CONTEXTS-1:0] retire,

  // output register
  output logic result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic result_pass,
  output logic result_sampled,
  output logic [FILTER_SLOTS-1:0] result_filter_pass
);

  // sampled rows first
  logic [ROW_CONTEXTS-1:0] sampled_done;
  logic [ROW_CONTEXTS-1:0] candidate;
  logic [ROW_CONTEXTS-1:0] priority_mask;

  assign sampled_done = done & sampled;
  assign candidate = (|sampled_done) ? sampled_done : done;

  bfp_lane_pick #(
    .WIDTH(ROW_CONTEXTS)
  ) u_pick (
    .request(candidate),
    .priority_mask(priority_mask),
    .pick(retire)
  );

  // rotating pointer
  logic [ROW_CONTEXTS-1:0] retire_above;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      retire_above[c] = seen;
      seen = seen | retire[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|done) begin
      priority_mask <= retire_above;
    end
  end

  // output register
  logic [TAG_BITS-1:0] picked_tag;
  logic [FILTER_SLOTS-1:0] picked_filter_pass;

  always_comb begin
    picked_tag = '0;
    picked_filter_pass = '0;
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      picked_tag = picked_tag | (tag[c] & {TAG_BITS{retire[c]}});
      picked_filter_pass = picked_filter_pass | (filter_pass[c] & {FILTER_SLOTS{retire[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |done;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= picked_tag;
    result_pass <= |(pass & retire);
    result_sampled <= |(sampled & retire);
    result_filter_pass <= picked_filter_pass;
  end

endmodule
