// Bank grant for the two probe ports
//
// Each row context owns one request slot, held here as a one-hot bank that is zero while the
// slot is empty. Every cycle a rotating pointer per bank picks one context for that bank, and a
// rotating pointer over the banks gives port 0 the first waiting bank at or after it and port 1
// the last one before it, so the two ports never share a bank. Granted slots are cleared in the
// same cycle, and a request marked urgent (the first one chosen under a new order) takes port 0.
// When the order changes, the requests of ordinary rows chosen under the old order are dropped
// without a grant, and their contexts choose again.
module bfp_lane_grant
  import bfp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from the row contexts
  input  logic [ROW_CONTEXTS-1:0] request,
  input  logic [ROW_CONTEXTS-1:0][BANKS-1:0] request_bank,
  input  logic [ROW_CONTEXTS-1:0] urgent,

  // requests dropped after an order change
  input  logic order_fresh,
  input  logic [ROW_CONTEXTS-1:0] sampled,
  output logic [ROW_CONTEXTS-1:0] dropped,

  // one granted probe per port
  output logic [1:0] port_valid,
  output logic [1:0][ROW_CONTEXTS-1:0] port_context,
  output logic [1:0][BANKS-1:0] port_bank
);

  logic [ROW_CONTEXTS-1:0][BANKS-1:0] slot;
  logic [BANKS-1:0][ROW_CONTEXTS-1:0] context_mask;
  logic [BANKS-1:0] bank_mask;
  logic urgent_valid;
  logic [ROW_CONTEXTS-1:0] urgent_context;
  logic dropping;

  // requests seen from each bank
  logic [BANKS-1:0][ROW_CONTEXTS-1:0] bank_request;
  logic [BANKS-1:0] bank_waiting;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < ROW_CONTEXTS; c++) begin
        bank_request[b][c] = slot[c][b];
      end
      bank_waiting[b] = |bank_request[b];
    end
  end

  // one context for each bank
  logic [BANKS-1:0][ROW_CONTEXTS-1:0] bank_winner;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pick
    bfp_lane_pick #(
      .WIDTH(ROW_CONTEXTS)
    ) u_context_pick (
      .request(bank_request[b]),
      .priority_mask(context_mask[b]),
      .pick(bank_winner[b])
    );
  end

  // first and last waiting bank in rotated order
  logic [BANKS-1:0] first_bank;
  logic [BANKS-1:0] reversed_waiting;
  logic [BANKS-1:0] reversed_mask;
  logic [BANKS-1:0] reversed_last;
  logic [BANKS-1:0] last_bank;

  bfp_lane_pick #(
    .WIDTH(BANKS)
  ) u_first_bank (
    .request(bank_waiting),
    .priority_mask(bank_mask),
    .pick(first_bank)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reversed_waiting[b] = bank_waiting[BANKS-1-b];
      reversed_mask[b] = !bank_mask[BANKS-1-b];
      last_bank[b] = reversed_last[BANKS-1-b];
    end
  end

  bfp_lane_pick #(
    .WIDTH(BANKS)
  ) u_last_bank (
    .request(reversed_waiting),
    .priority_mask(reversed_mask),
    .pick(reversed_last)
  );

  // port choice
  logic [BANKS-1:0] urgent_bank;
  logic [BANKS-1:0] bank0;
  logic [BANKS-1:0] bank1;
  logic [ROW_CONTEXTS-1:0] context0;
  logic [ROW_CONTEXTS-1:0] context1;
  logic [ROW_CONTEXTS-1:0] granted;

  always_comb begin
    urgent_bank = '0;
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      urgent_bank = urgent_bank | (slot[c] & {BANKS{urgent_context[c]}});
    end
  end

  // While requests are dropped, the ports take only an urgent request. The hold comes from
  // registers alone, so it settles well before the picks.
  assign bank0 = urgent_valid ? urgent_bank : first_bank & {BANKS{!dropping}};
  assign bank1 = last_bank & ~bank0 & {BANKS{!dropping}};

  always_comb begin
    context0 = '0;
    context1 = '0;
    for (int b = 0; b < BANKS; b++) begin
      context0 = context0 | (bank_winner[b] & {ROW_CONTEXTS{first_bank[b]}});
      context1 = context1 | (bank_winner[b] & {ROW_CONTEXTS{bank1[b]}});
    end
    if (urgent_valid) begin
      context0 = urgent_context;
    end else if (dropping) begin
      context0 = '0;
    end
  end

  assign granted = context0 | context1;

  // requests chosen under the old order
  // Until the first request under a new order, every waiting request of an ordinary row is
  // dropped, because a grant would issue a probe of the old order. A sampled row keeps its
  // request, since it probes every pushed filter whatever the order.
  logic [ROW_CONTEXTS-1:0] slot_full;
  logic [ROW_CONTEXTS-1:0] urgent_granted;

  always_comb begin
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      slot_full[c] = |slot[c];
    end
  end

  assign urgent_granted = urgent_context & {ROW_CONTEXTS{urgent_valid}};
  assign dropped = slot_full & ~sampled & ~urgent_granted & {ROW_CONTEXTS{order_fresh}};
  assign dropping = |dropped;

  // request slots
  always_ff @(posedge clk) begin
    for (int c = 0; c < ROW_CONTEXTS; c++) begin
      if (!rst_n) begin
        slot[c] <= '0;
      end else if (request[c]) begin
        slot[c] <= request_bank[c];
      end else if (granted[c] || dropped[c]) begin
        slot[c] <= '0;
      end
    end
  end

  // urgent request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_valid <= 1'b0;
    end else begin
      urgent_valid <= |urgent;
    end
  end

  always_ff @(posedge clk) begin
    urgent_context <= urgent;
  end

  // pointers move past the granted bank and context
  logic [BANKS-1:0] bank_above;
  logic [BANKS-1:0][ROW_CONTEXTS-1:0] winner_above;

  always_comb begin
    logic bank_seen;
    bank_seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_above[b] = bank_seen;
      bank_seen = bank_seen | first_bank[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic context_seen;
      context_seen = 1'b0;
      for (int c = 0; c < ROW_CONTEXTS; c++) begin
        winner_above[b][c] = context_seen;
        context_seen = context_seen | bank_winner[b][c];
      end
    end
  end

  // An urgent grant or a drop leaves both pointers alone, so the rotation resumes where it stood.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_mask <= '1;
    end else if (!urgent_valid && !dropping && |bank_waiting) begin
      bank_mask <= bank_above;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        context_mask[b] <= '1;
      end else if ((bank0[b] && !urgent_valid) || bank1[b]) begin
        context_mask[b] <= winner_above[b];
      end
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid[0] <= urgent_valid || (!dropping && |bank_waiting);
      port_valid[1] <= |bank1;
    end
  end

  always_ff @(posedge clk) begin
    port_context[0] <= context0;
    port_context[1] <= context1;
    port_bank[0] <= bank0;
    port_bank[1] <= bank1;
  end

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // grant checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(port_valid[0] && port_valid[1] && |(port_bank[0] & port_bank[1])));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(request & slot_full)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(urgent_valid && !(|(urgent_context & slot_full))));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(|(granted & dropped)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !($past(order_fresh) && |(slot_full & ~sampled & ~$past(request))));

endmodule
