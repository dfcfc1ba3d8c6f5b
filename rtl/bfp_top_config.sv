// Configuration decode and drain
// A configuration beat at the head of the queue stops the dealing. Its opcode is
// decoded into a few flags, and it waits until every dealt row's result is back and
// the statistics are idle. Lane opcodes then go to all four lanes at once on their
// configuration credits, top opcodes take effect here, and the rows behind the beat
// wait until every lane has returned every configuration credit.
module bfp_top_config
  import bfp_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,

  // head beat
  input  logic                         head_config,
  input  logic [OPCODE_BITS-1:0]       head_opcode,
  input  logic [COUNT_BITS-1:0]        head_value,
  input  logic [LANE_ADDRESS_BITS-1:0] head_address,
  input  logic [SLOT_BITS-1:0]         head_slot,

  // drain
  input  logic                         lanes_empty,
  input  logic                         rob_busy,
  input  logic                         stats_busy,
  output logic                         config_pop,

  // lane configuration ports
  input  logic [LANES-1:0]             cfg_credit,
  output logic                         cfg_send,
  output logic [LANE_OPCODE_BITS-1:0]  cfg_opcode,
  output logic [LANE_ADDRESS_BITS-1:0] cfg_address,
  output logic                         cfg_home,

  // top registers and their events
  output logic                         restart,
  output logic                         mask_change,
  output logic [FILTER_SLOTS-1:0]      pushed_next,
  output logic [FILTER_SLOTS-1:0]      pushed,
  output logic [COUNT_BITS-1:0]        window_length,
  output logic [COUNT_BITS-1:0]        window_last,
  output logic [COUNT_BITS-1:0]        threshold
);

  localparam int CREDIT_BITS = $clog2(CFG_QUEUE_DEPTH + 1);

  logic slot_valid;

  logic pending;
  logic drained;
  logic op_lane;
  logic op_word;
  logic op_push;
  logic op_clear;
  logic op_window;
  logic op_threshold;

  logic [LANES-1:0][CREDIT_BITS-1:0] credits;
  logic                              credits_ready;

  assign slot_valid = head_slot < SLOT_BITS'(FILTER_SLOTS);

  // decode once the beat reaches the head
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else if (config_pop) begin
      pending <= 1'b0;
    end else if (head_config) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pending) begin
      op_word <= head_opcode == OP_WRITE_WORD;
      op_lane <= head_opcode == OP_WRITE_WORD
              || head_opcode == OP_CLEAR
              || (slot_valid && (head_opcode == OP_SET_SEED
                              || head_opcode == OP_SET_FILTER
                              || head_opcode == OP_PUSH));
      op_push <= head_opcode == OP_PUSH && slot_valid;
      op_clear <= head_opcode == OP_CLEAR;
      op_window <= head_opcode == OP_SET_WINDOW && head_value >= WINDOW_MIN;
      op_threshold <= head_opcode == OP_SET_THRESHOLD;
    end
  end

  // The drain flag lags by a cycle. The beat spends a cycle being decoded first, so
  // the flag already counts the last row dealt before it.
  always_ff @(posedge clk) begin
    drained <= lanes_empty & !rob_busy & !stats_busy;
  end

  assign config_pop = pending & drained & (!op_lane | credits_ready);

  // lane entry
  assign cfg_send = config_pop & op_lane;
  assign cfg_opcode = head_opcode[LANE_OPCODE_BITS-1:0];
  assign cfg_address = op_word ? head_address : LANE_ADDRESS_BITS'(head_slot);

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (core_reset) begin
        credits[l] <= CREDIT_BITS'(CFG_QUEUE_DEPTH);
      end else begin
        credits[l] <= credits[l] - CREDIT_BITS'(cfg_send) + CREDIT_BITS'(cfg_credit[l]);
      end
    end
  end

  always_comb begin
    credits_ready = 1'b1;
    cfg_home = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      credits_ready = credits_ready & (credits[l] != '0);
      cfg_home = cfg_home & (credits[l] == CREDIT_BITS'(CFG_QUEUE_DEPTH));
    end
  end

  // top opcodes
  assign restart = config_pop & (op_push | op_clear | op_window | op_threshold);
  assign mask_change = config_pop & (op_push | op_clear);
  assign pushed_next = op_clear ? '0 : pushed | (FILTER_SLOTS'(1) << head_slot);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pushed <= '0;
      window_length <= WINDOW_DEFAULT;
      window_last <= WINDOW_DEFAULT - 1'b1;
      threshold <= THRESHOLD_DEFAULT;
    end else if (config_pop) begin
      if (op_push || op_clear) begin
        pushed <= pushed_next;
      end
      if (op_window) begin
        window_length <= head_value;
        window_last <= head_value - 1'b1;
      end
      if (op_threshold) begin
        threshold <= head_value;
      end
    end
  end

  // The checks hold from the first reset on: before it the registers keep their power-up
  // values, and the reset reaches this block some cycles after the chip reset.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(cfg_send && !credits_ready));

endmodule
