// West port registers for the row stream, the verdicts and the forwarded reset
// A row beat is registered at the pins and sent on to the distributor queue, whose
// free entries we count here as credits, so row_ready comes straight from a flop.
// Verdict beats arrive from the reorder buffer on credits and wait in a short shift
// queue whose first entry drives the pins.
module bfp_top_west_io
  import bfp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int VERDICT_DEPTH = 4,
  localparam int BEAT_USED_BITS = BEAT_OPCODE_LSB + OPCODE_BITS
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      west_reset,
  input  logic                      scan_en,

  // row stream pins
  input  logic                      row_valid,
  output logic                      row_ready,
  input  logic [BEAT_USED_BITS-1:0] row_data,

  // verdict pins
  output logic                      verdict_valid,
  input  logic                      verdict_ready,
  output logic [1:0]                verdict_data,

  output logic                      core_rst_n_out,

  // toward the distributor
  output logic                      beat_valid,
  output logic [BEAT_USED_BITS-1:0] beat_data,
  input  logic                      beat_taken,

  // from the reorder buffer
  input  logic                      verdict_push,
  input  logic [1:0]                verdict_bits,
  output logic                      verdict_credit
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                   accept;
  logic [CREDIT_BITS-1:0] credits;
  logic                   beat_clk;

  logic                          verdict_pop;
  logic [VERDICT_DEPTH-1:0]      held;
  logic [VERDICT_DEPTH-1:0][1:0] held_bits;
  logic [VERDICT_DEPTH-1:0]      kept;
  logic [VERDICT_DEPTH-1:0][1:0] kept_bits;
  logic [VERDICT_DEPTH-1:0]      open;

  assign accept = row_valid & row_ready;

  // queue credits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
    end else begin
      credits <= credits - CREDIT_BITS'(accept) + CREDIT_BITS'(beat_taken);
    end
  end

  // A ready cycle is counted as spent whether a beat comes or not. This keeps the
  // row_valid pin out of the path to row_ready at the cost of one queue entry.
  always_ff @(posedge clk) begin
    if (west_reset) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= credits + CREDIT_BITS'(beat_taken) > CREDIT_BITS'(row_ready);
    end
  end

  // row port register
  bfp_clock_gate u_beat_gate (
    .clk        (clk),
    .rst_n      (!core_reset),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= row_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // verdict shift queue
  assign verdict_pop = held[0] & verdict_ready;
  assign kept = verdict_pop ? held >> 1 : held;
  assign open = ~kept & {kept[VERDICT_DEPTH-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (!verdict_pop) begin
        kept_bits[i] = held_bits[i];
      end else if (i + 1 < VERDICT_DEPTH) begin
        kept_bits[i] = held_bits[i+1];
      end else begin
        kept_bits[i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (west_reset) begin
      held <= '0;
    end else if (verdict_push) begin
      held <= kept | open;
    end else begin
      held <= kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VERDICT_DEPTH; i++) begin
      if (verdict_push && open[i]) begin
        held_bits[i] <= verdict_bits;
      end else begin
        held_bits[i] <= kept_bits[i];
      end
    end
  end

  assign verdict_valid = held[0];
  assign verdict_data = held_bits[0];

  always_ff @(posedge clk) begin
    if (west_reset) begin
      verdict_credit <= 1'b0;
    end else begin
      verdict_credit <= verdict_pop;
    end
  end

  // forwarded reset
  always_ff @(posedge clk) begin
    core_rst_n_out <= !west_reset;
  end

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (west_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // the reorder buffer sends only on credits
  assert property (@(posedge clk) disable iff (west_reset || !reset_seen) !(verdict_push && kept[VERDICT_DEPTH-1]));

endmodule
