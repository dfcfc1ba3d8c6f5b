// Selectivity statistics and filter sort
// Each sampled result adds its per-filter passes to one of two counter sets, chosen
// by the parity of its window, and a window closes when all W of its results are in.
// The sort then takes three registered steps: pairwise compares with the threshold
// test, a rank count for every filter, and the rank to slot map that becomes the new
// order for the lanes and the new enable vector for the distributor.
module bfp_top_stats
  import bfp_pkg::*;
#(
  localparam int SAMPLE_INDEX_BITS = $clog2(ROB_ENTRIES / SAMPLE_INTERVAL)
) (
  input  logic                                 clk,
  input  logic                                 core_reset,

  // results from the lane ports
  input  logic [LANES-1:0]                     result_valid,
  input  logic [LANES-1:0]                     result_sampled,
  input  logic [LANES-1:0][SAMPLE_INDEX_BITS-1:0] result_index,
  input  logic [LANES-1:0][FILTER_SLOTS-1:0]   result_filter_pass,

  // window parity of each sampled row in flight
  input  logic                                 sample_write,
  input  logic [SAMPLE_INDEX_BITS-1:0]         sample_index,
  input  logic                                 sample_parity,

  // configuration
  input  logic                                 restart,
  input  logic                                 mask_change,
  input  logic [FILTER_SLOTS-1:0]              pushed,
  input  logic [COUNT_BITS-1:0]                window_length,
  input  logic [COUNT_BITS-1:0]                threshold,
  output logic                                 busy,

  // new enable vector and order
  output logic                                 vector_valid,
  output logic [FILTER_SLOTS-1:0]              vector,
  output logic                                 order_valid,
  output logic [RANK_BITS*FILTER_SLOTS-1:0]    order_rank
);

  localparam int SAMPLE_SLOTS = ROB_ENTRIES / SAMPLE_INTERVAL;
  localparam int ARRIVAL_BITS = $clog2(LANES + 1);

  logic [SAMPLE_SLOTS-1:0] parity_of_sample;
  logic                    restart_seen;
  logic                    mask_change_seen;

  // counters
  logic [1:0][LANES-1:0]                                arriving;
  logic [1:0][ARRIVAL_BITS-1:0]                         arrivals;
  logic [1:0][FILTER_SLOTS-1:0][ARRIVAL_BITS-1:0]       passes;
  logic [1:0][FILTER_SLOTS-1:0][COUNT_BITS-1:0]         counts;
  logic [1:0][COUNT_BITS-1:0]                           remaining;
  logic                                                 closing;
  logic                                                 close;
  logic                                                 closed;
  logic                                                 closed_parity;

  // sort
  logic [FILTER_SLOTS-1:0][COUNT_BITS-1:0]              closed_counts;
  logic [FILTER_SLOTS-1:0][FILTER_SLOTS-1:0]            behind;
  logic [FILTER_SLOTS-1:0]                              over;
  logic                                                 compared;
  logic [FILTER_SLOTS-1:0][FILTER_SLOTS-1:0]            compared_behind;
  logic [FILTER_SLOTS-1:0]                              compared_vector;
  logic [FILTER_SLOTS-1:0][RANK_BITS-1:0]               rank;
  logic                                                 ranked;
  logic [FILTER_SLOTS-1:0][RANK_BITS-1:0]               ranked_rank;
  logic [FILTER_SLOTS-1:0]                              ranked_vector;
  logic [RANK_BITS*FILTER_SLOTS-1:0]                    sorted;
  logic [RANK_BITS*FILTER_SLOTS-1:0]                    slot_order;

  // window parity table
  always_ff @(posedge clk) begin
    if (sample_write) begin
      parity_of_sample[sample_index] <= sample_parity;
    end
  end

  // The restart is taken a cycle late. No sampled result can arrive that soon,
  // because the lanes are empty when a configuration beat is applied.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_seen <= 1'b0;
      mask_change_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
      mask_change_seen <= mask_change;
    end
  end

  // arrivals by window parity
  always_comb begin
    arriving = '0;
    arrivals = '0;
    passes = '0;
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l] && result_sampled[l]) begin
        arriving[parity_of_sample[result_index[l]]][l] = 1'b1;
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LANES; l++) begin
        arrivals[p] = arrivals[p] + ARRIVAL_BITS'(arriving[p][l]);
        for (int f = 0; f < FILTER_SLOTS; f++) begin
          passes[p][f] = passes[p][f] + ARRIVAL_BITS'(arriving[p][l] & result_filter_pass[l][f]);
        end
      end
    end
  end

  // Windows close in order, so only the oldest open window is checked.
  assign close = arrivals[closing] != '0 && remaining[closing] == COUNT_BITS'(arrivals[closing]);

  always_ff @(posedge clk) begin
    if (core_reset || restart_seen) begin
      remaining <= {2{window_length}};
      closing <= 1'b0;
      closed <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (close && closing == p[0]) begin
          remaining[p] <= window_length;
        end else begin
          remaining[p] <= remaining[p] - COUNT_BITS'(arrivals[p]);
        end
      end
      closing <= closing ^ close;
      closed <= close;
    end
  end

  always_ff @(posedge clk) begin
    closed_parity <= closing;
  end

  // pass counters, cleared once the sort has read them
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int f = 0; f < FILTER_SLOTS; f++) begin
        if (core_reset || restart_seen) begin
          counts[p][f] <= '0;
        end else if (closed && closed_parity == p[0]) begin
          counts[p][f] <= COUNT_BITS'(passes[p][f]);
        end else begin
          counts[p][f] <= counts[p][f] + COUNT_BITS'(passes[p][f]);
        end
      end
    end
  end

  // sort step 1, pairwise compares and threshold
  assign closed_counts = counts[closed_parity];

  always_comb begin
    behind = '0;
    for (int i = 0; i < FILTER_SLOTS; i++) begin
      over[i] = closed_counts[i] > threshold;
      for (int j = i + 1; j < FILTER_SLOTS; j++) begin
        behind[i][j] = {!pushed[j], closed_counts[j]} < {!pushed[i], closed_counts[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || restart_seen) begin
      compared <= 1'b0;
    end else begin
      compared <= closed;
    end
  end

  always_ff @(posedge clk) begin
    compared_behind <= behind;
    compared_vector <= pushed & ~over;
  end

  // sort step 2, rank of each filter
  always_comb begin
    for (int i = 0; i < FILTER_SLOTS; i++) begin
      rank[i] = '0;
      for (int j = 0; j < FILTER_SLOTS; j++) begin
        if (j > i) begin
          rank[i] = rank[i] + RANK_BITS'(compared_behind[i][j]);
        end else if (j < i) begin
          rank[i] = rank[i] + RANK_BITS'(!compared_behind[j][i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || restart_seen) begin
      ranked <= 1'b0;
    end else begin
      ranked <= compared;
    end
  end

  always_ff @(posedge clk) begin
    ranked_rank <= rank;
    ranked_vector <= compared_vector;
  end

  // sort step 3, rank to slot
  always_comb begin
    sorted = '0;
    slot_order = '0;
    for (int r = 0; r < FILTER_SLOTS; r++) begin
      slot_order[r*RANK_BITS +: RANK_BITS] = RANK_BITS'(r);
      for (int i = 0; i < FILTER_SLOTS; i++) begin
        if (ranked_rank[i] == RANK_BITS'(r)) begin
          sorted[r*RANK_BITS +: RANK_BITS] = sorted[r*RANK_BITS +: RANK_BITS] | RANK_BITS'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_rank <= slot_order;
      order_valid <= 1'b0;
      vector_valid <= 1'b0;
    end else if (mask_change_seen) begin
      order_rank <= slot_order;
      order_valid <= 1'b1;
      vector_valid <= 1'b0;
    end else begin
      if (ranked) begin
        order_rank <= sorted;
      end
      order_valid <= ranked;
      vector_valid <= ranked;
    end
  end

  always_ff @(posedge clk) begin
    if (ranked) begin
      vector <= ranked_vector;
    end
  end

  assign busy = closed | compared | ranked;

endmodule
