// Probe lane
//
// Rows arrive on credits into a row queue, with both key columns already hashed, and each enters
// a free row context. Contexts request probes for their next filter in the current order, the
// grant gives two probes a cycle to different banks, and the bank units read the filter words and
// test the three probed bits. Finished rows leave one a cycle, sampled rows first; configuration
// entries arrive on their own credits while the lane holds no row.
module bfp_lane
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // row in
  input  logic row_valid,
  input  logic [KEY_BITS-1:0] row_key0,
  input  logic [KEY_BITS-1:0] row_key1,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic row_sampled,
  input  logic [FILTER_SLOTS-1:0] row_enable,
  output logic row_credit,

  // result out
  output logic result_valid,
  output logic [TAG_BITS-1:0] result_tag,
  output logic result_pass,
  output logic result_sampled,
  output logic [FILTER_SLOTS-1:0] result_filter_pass,

  // configuration in
  input  logic cfg_valid,
  input  logic [LANE_OPCODE_BITS-1:0] cfg_opcode,
  input  logic [LANE_ADDRESS_BITS-1:0] cfg_address,
  input  logic [WORD_BITS-1:0] cfg_data,
  output logic cfg_credit,

  // filter order in
  input  logic order_valid,
  input  logic [RANK_BITS*FILTER_SLOTS-1:0] order_rank,

  // test
  // scan_en holds the clock gates open here; it and scan_in reach the flops only once the chains
  // are stitched in the layout. scan_mode is read by nothing in the lane, before or after
  // stitching: the lane has no test-mode logic of its own, and the port exists so that the lane's
  // test ports follow the top's.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_INDEX_BITS = $clog2(FILTER_SLOTS);
  localparam int CONTEXT_BITS = $clog2(ROW_CONTEXTS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS = 2 * HASH_BITS + TAG_BITS + 1 + FILTER_SLOTS;

  function automatic logic [RANK_BITS*FILTER_SLOTS-1:0] slot_order();
    for (int r = 0; r < FILTER_SLOTS; r++) begin
      slot_order[r*RANK_BITS +: RANK_BITS] = RANK_BITS'(r);
    end
  endfunction

  // Chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

  // row input register
  logic row_input_clk;
  logic row_valid_q;
  logic [KEY_BITS-1:0] row_key0_q;
  logic [KEY_BITS-1:0] row_key1_q;
  logic [TAG_BITS-1:0] row_tag_q;
  logic row_sampled_q;
  logic [FILTER_SLOTS-1:0] row_enable_q;

  bfp_clock_gate u_row_input_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(row_input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= row_valid;
    end
  end

  always_ff @(posedge row_input_clk) begin
    row_key0_q <= row_key0;
    row_key1_q <= row_key1;
    row_tag_q <= row_tag;
    row_sampled_q <= row_sampled;
    row_enable_q <= row_enable;
  end

  // configuration input register
  logic cfg_input_clk;
  logic cfg_valid_q;
  logic [LANE_OPCODE_BITS-1:0] cfg_opcode_q;
  logic [LANE_ADDRESS_BITS-1:0] cfg_address_q;
  logic [WORD_BITS-1:0] cfg_data_q;

  bfp_clock_gate u_cfg_input_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(cfg_input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge cfg_input_clk) begin
    cfg_opcode_q <= cfg_opcode;
    cfg_address_q <= cfg_address;
    cfg_data_q <= cfg_data;
  end

  // order register, which is also the order input register
  logic order_clk;
  logic [RANK_BITS*FILTER_SLOTS-1:0] order;
  logic order_fresh;

  bfp_clock_gate u_order_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(order_valid),
    .test_enable(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      order <= slot_order();
    end else begin
      order <= order_rank;
    end
  end

  // configuration
  logic cfg_full;
  logic cfg_pending;
  logic [WORD_BITS-1:0] cfg_head_data;
  logic [HASH_BITS-1:0] hash0;
  logic [HASH_BITS-1:0] hash1;
  logic write_valid;
  logic [BANKS-1:0] write_bank;
  logic [7:0] write_word;
  logic [FILTER_SLOTS-1:0] pushed;
  logic [FILTER_SLOTS-1:0] filter_column;
  logic [FILTER_SLOTS-1:0][HASH_BITS-1:0] seed_hash;
  logic [FILTER_SLOTS-1:0][7:0] filter_base;
  logic [FILTER_SLOTS-1:0][7:0] filter_mask;

  bfp_lane_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .entry_valid(cfg_valid_q),
    .entry_opcode(cfg_opcode_q),
    .entry_address(cfg_address_q),
    .entry_data(cfg_data_q),
    .full(cfg_full),
    .pending(cfg_pending),
    .head_data(cfg_head_data),
    .head_hash(hash0),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_word(write_word),
    .pushed(pushed),
    .filter_column(filter_column),
    .seed_hash(seed_hash),
    .filter_base(filter_base),
    .filter_mask(filter_mask),
    .credit(cfg_credit)
  );

  // key hashes
  // The column 0 hash also serves SET_SEED, since rows and configuration entries are never in the lane together.
  logic [KEY_BITS-1:0] hash0_key;

  assign hash0_key = cfg_pending ? cfg_head_data : row_key0_q;

  bfp_lane_h3 u_hash0 (
    .key(hash0_key),
    .hash(hash0)
  );

  bfp_lane_h3 u_hash1 (
    .key(row_key1_q),
    .hash(hash1)
  );

  // row queue
  logic row_full;
  logic row_waiting;
  logic [ROW_BITS-1:0] row_head;
  logic row_pop;

  bfp_lane_queue #(
    .WIDTH(ROW_BITS),
    .DEPTH(ROW_QUEUE_DEPTH)
  ) u_row_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(row_valid_q),
    .push_data({hash1, hash0, row_tag_q, row_sampled_q, row_enable_q}),
    .full(row_full),
    .pop(row_pop),
    .head_valid(row_waiting),
    .head_data(row_head)
  );

  logic [HASH_BITS-1:0] head_hash0;
  logic [HASH_BITS-1:0] head_hash1;
  logic [TAG_BITS-1:0] head_tag;
  logic head_sampled;
  logic [FILTER_SLOTS-1:0] head_enable;

  assign {head_hash1, head_hash0, head_tag, head_sampled, head_enable} = row_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credit <= 1'b0;
    end else begin
      row_credit <= row_pop;
    end
  end

  // free context for the head row
  logic [ROW_CONTEXTS-1:0] busy;
  logic [ROW_CONTEXTS-1:0] free_first;
  logic [ROW_CONTEXTS-1:0] allocate;

  bfp_lane_pick #(
    .WIDTH(ROW_CONTEXTS)
  ) u_free_pick (
    .request(~busy),
    .priority_mask('1),
    .pick(free_first)
  );

  assign allocate = free_first & {ROW_CONTEXTS{row_waiting}};
  assign row_pop = |allocate;

  // probe results back to the contexts
  logic [1:0] result_hit_valid;
  logic [1:0][CONTEXT_BITS-1:0] result_hit_context;
  logic [1:0] result_hit_pass;
  logic [ROW_CONTEXTS-1:0] result_hit;
  logic [ROW_CONTEXTS-1:0] result_hit_port1;
  logic [ROW_CONTEXTS-1:0] result_bit;

  always_comb begin
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      result_hit_port1[c] = result_hit_valid[1] && result_hit_context[1] == CONTEXT_BITS'(c);
      result_hit[c] = (result_hit_valid[0] && result_hit_context[0] == CONTEXT_BITS'(c)) || result_hit_port1[c];
      result_bit[c] = result_hit_port1[c] ? result_hit_pass[1] : result_hit_pass[0];
    end
  end

  // row contexts
  logic [FILTER_SLOTS-1:0][BANK_BITS-1:0] seed_bank;
  logic [ROW_CONTEXTS-1:0] choosing;
  logic [ROW_CONTEXTS-1:0] request;
  logic [ROW_CONTEXTS-1:0][BANKS-1:0] request_bank;
  logic [ROW_CONTEXTS-1:0][SLOT_INDEX_BITS-1:0] probe_slot;
  logic [ROW_CONTEXTS-1:0][HASH_BITS-1:0] probe_hash;
  logic [ROW_CONTEXTS-1:0] dropped;
  logic [ROW_CONTEXTS-1:0] retire;
  logic [ROW_CONTEXTS-1:0] done;
  logic [ROW_CONTEXTS-1:0] sampled;
  logic [ROW_CONTEXTS-1:0][TAG_BITS-1:0] tag;
  logic [ROW_CONTEXTS-1:0] pass;
  logic [ROW_CONTEXTS-1:0][FILTER_SLOTS-1:0] filter_pass;

  always_comb begin
    for (int f = 0; f < FILTER_SLOTS; f++) begin
      seed_bank[f] = seed_hash[f][HASH_BANK_LSB +: BANK_BITS];
    end
  end

  for (genvar c = 0; c < ROW_CONTEXTS; c++) begin : g_context
    bfp_lane_context u_context (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .allocate(allocate[c]),
      .entry_tag(head_tag),
      .entry_hash0(head_hash0),
      .entry_hash1(head_hash1),
      .entry_sampled(head_sampled),
      .entry_enable(head_enable),
      .pushed(pushed),
      .order(order),
      .filter_column(filter_column),
      .seed_bank(seed_bank),
      .choosing(choosing[c]),
      .request(request[c]),
      .request_bank(request_bank[c]),
      .probe_slot(probe_slot[c]),
      .probe_hash(probe_hash[c]),
      .dropped(dropped[c]),
      .result_hit(result_hit[c]),
      .result_pass(result_bit[c]),
      .retire(retire[c]),
      .busy(busy[c]),
      .done(done[c]),
      .sampled(sampled[c]),
      .tag(tag[c]),
      .pass(pass[c]),
      .filter_pass(filter_pass[c])
    );
  end

  // first request under a new order
  // The first context to choose after an order change is marked urgent and takes port 0 in the
  // next grant. Requests already waiting were chosen under the old order and would otherwise
  // hold it back for many cycles when they all want one bank. The grant therefore drops the
  // waiting requests of ordinary rows until this first request, and their contexts choose again.
  logic [ROW_CONTEXTS-1:0] choosing_first;
  logic [ROW_CONTEXTS-1:0] urgent;

  bfp_lane_pick #(
    .WIDTH(ROW_CONTEXTS)
  ) u_urgent_pick (
    .request(choosing),
    .priority_mask('1),
    .pick(choosing_first)
  );

  assign urgent = choosing_first & request & {ROW_CONTEXTS{order_fresh}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_fresh <= 1'b0;
    end else if (order_valid) begin
      order_fresh <= 1'b1;
    end else if (|request) begin
      order_fresh <= 1'b0;
    end
  end

  // bank grant
  logic [1:0] port_valid;
  logic [1:0][ROW_CONTEXTS-1:0] port_context;
  logic [1:0][BANKS-1:0] port_bank;

  bfp_lane_grant u_grant (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .request_bank(request_bank),
    .urgent(urgent),
    .order_fresh(order_fresh),
    .sampled(sampled),
    .dropped(dropped),
    .port_valid(port_valid),
    .port_context(port_context),
    .port_bank(port_bank)
  );

  // probe ports
  logic [1:0][7:0] port_word;
  logic [1:0][2:0][5:0] port_bit_position;
  logic [BANKS-1:0] bank_test;

  for (genvar p = 0; p < 2; p++) begin : g_port
    bfp_lane_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .grant_valid(port_valid[p]),
      .grant_context(port_context[p]),
      .grant_bank(port_bank[p]),
      .context_hash(probe_hash),
      .context_slot(probe_slot),
      .seed_hash(seed_hash),
      .filter_base(filter_base),
      .filter_mask(filter_mask),
      .word(port_word[p]),
      .bit_position(port_bit_position[p]),
      .bank_test(bank_test),
      .result_valid(result_hit_valid[p]),
      .result_context(result_hit_context[p]),
      .result_pass(result_hit_pass[p])
    );
  end

  // bank units
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bfp_lane_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .port_load({port_valid[1] && port_bank[1][b], port_valid[0] && port_bank[0][b]}),
      .port_word(port_word),
      .port_bit_position(port_bit_position),
      .write_load(write_valid && write_bank[b]),
      .write_word(write_word),
      .write_data(cfg_head_data),
      .test(bank_test[b])
    );
  end

  // finished rows
  bfp_lane_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .done(done),
    .sampled(sampled),
    .tag(tag),
    .pass(pass),
    .filter_pass(filter_pass),
    .retire(retire),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_pass(result_pass),
    .result_sampled(result_sampled),
    .result_filter_pass(result_filter_pass)
  );

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // credit and ordering checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(row_valid_q && row_full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(cfg_valid_q && cfg_full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(cfg_valid_q && (row_valid_q || row_waiting || |busy)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(row_valid_q && cfg_pending));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_valid && |port_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(result_hit_valid[0] && result_hit_valid[1] && result_hit_context[0] == result_hit_context[1]));

endmodule
