// Top-side registers beside one lane's pins
module bfp_top_lane_port
  import bfp_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             reset_hold,
  input  logic                             scan_en,

  // rows from the distributor
  input  logic                             deal,
  input  logic                             take_row1,
  input  logic [4*KEY_BITS-1:0]            head_keys,
  input  logic [1:0][TAG_BITS-1:0]         row_tags,
  input  logic [1:0]                       row_sampled,
  input  logic [1:0][FILTER_SLOTS-1:0]     row_enables,

  // configuration entries, data from the head beat
  input  logic                             cfg_send,
  input  logic [LANE_OPCODE_BITS-1:0]      cfg_opcode,
  input  logic [LANE_ADDRESS_BITS-1:0]     cfg_address,

  // filter order
  input  logic                             order_valid,
  input  logic [RANK_BITS*FILTER_SLOTS-1:0] order_rank,

  // registered returns
  output logic                             row_credit,
  output logic                             cfg_credit,
  output logic                             result_valid,
  output logic [TAG_BITS-1:0]              result_tag,
  output logic                             result_pass,
  output logic                             result_sampled,
  output logic [FILTER_SLOTS-1:0]          result_filter_pass,

  // lane pins
  output logic                             lane_rst_n,
  output logic                             lane_row_valid,
  output logic [KEY_BITS-1:0]              lane_row_key0,
  output logic [KEY_BITS-1:0]              lane_row_key1,
  output logic [TAG_BITS-1:0]              lane_row_tag,
  output logic                             lane_row_sampled,
  output logic [FILTER_SLOTS-1:0]          lane_row_enable,
  input  logic                             lane_row_credit,
  input  logic                             lane_result_valid,
  input  logic [TAG_BITS-1:0]              lane_result_tag,
  input  logic                             lane_result_pass,
  input  logic                             lane_result_sampled,
  input  logic [FILTER_SLOTS-1:0]          lane_result_filter_pass,
  output logic                             lane_cfg_valid,
  output logic [LANE_OPCODE_BITS-1:0]      lane_cfg_opcode,
  output logic [LANE_ADDRESS_BITS-1:0]     lane_cfg_address,
  output logic [WORD_BITS-1:0]             lane_cfg_data,
  input  logic                             lane_cfg_credit,
  output logic                             lane_order_valid,
  output logic [RANK_BITS*FILTER_SLOTS-1:0] lane_order_rank
);

  logic row_clk;
  logic cfg_clk;

  // lane reset copy
  // We keep the registers that all four ports load alike, because flat synthesis would
  // merge them into one register that drives every lane from one place.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_rst_n <= !reset_hold;
  end

  // row
  bfp_clock_gate u_row_gate (
    .clk        (clk),
    .rst_n      (!core_reset),
    .enable     (deal),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    lane_row_key0 <= take_row1 ? head_keys[2*KEY_BITS +: KEY_BITS] : head_keys[0 +: KEY_BITS];
    lane_row_key1 <= take_row1 ? head_keys[3*KEY_BITS +: KEY_BITS] : head_keys[KEY_BITS +: KEY_BITS];
    lane_row_tag <= row_tags[take_row1];
    lane_row_sampled <= row_sampled[take_row1];
    lane_row_enable <= row_enables[take_row1];
  end

  // configuration entry
  bfp_clock_gate u_cfg_gate (
    .clk        (clk),
    .rst_n      (!core_reset),
    .enable     (cfg_send),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    lane_cfg_opcode <= cfg_opcode;
    lane_cfg_address <= cfg_address;
    lane_cfg_data <= head_keys[CFG_DATA_LSB +: WORD_BITS];
  end

  // The order copy needs no enable, since its source holds between updates.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_order_rank <= order_rank;
  end

  // valids and returns
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_row_valid <= 1'b0;
      lane_cfg_valid <= 1'b0;
      lane_order_valid <= 1'b0;
      row_credit <= 1'b0;
      cfg_credit <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lane_row_valid <= deal;
      lane_cfg_valid <= cfg_send;
      lane_order_valid <= order_valid;
      row_credit <= lane_row_credit;
      cfg_credit <= lane_cfg_credit;
      result_valid <= lane_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_tag <= lane_result_tag;
    result_pass <= lane_result_pass;
    result_sampled <= lane_result_sampled;
    result_filter_pass <= lane_result_filter_pass;
  end

endmodule
