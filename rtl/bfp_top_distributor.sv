// Row distributor
// Beats from the west port wait in a short queue. Each cycle the head beat's rows
// get their tags, sample flags and enable vectors and go to the two lanes with the
// fewest rows outstanding among those holding a row credit, or the beat waits as a
// whole. The lane ranking is registered a cycle ahead, and the distributor also keeps
// the scheduled enable vector and holds the due row until that vector is ready.
module bfp_top_distributor
  import bfp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  localparam int BEAT_USED_BITS = BEAT_OPCODE_LSB + OPCODE_BITS,
  localparam int SAMPLE_INDEX_BITS = $clog2(ROB_ENTRIES / SAMPLE_INTERVAL)
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // beats from the west port
  input  logic                         beat_valid,
  input  logic [BEAT_USED_BITS-1:0]    beat_data,
  output logic                         beat_taken,

  // head beat
  output logic                         head_config,
  output logic [OPCODE_BITS-1:0]       head_opcode,
  output logic [4*KEY_BITS-1:0]        head_keys,

  // configuration decode
  input  logic                         config_pop,
  input  logic                         cfg_home,
  input  logic                         restart,
  input  logic                         mask_change,
  input  logic [FILTER_SLOTS-1:0]      pushed_next,
  input  logic [COUNT_BITS-1:0]        window_last,
  output logic                         lanes_empty,

  // lane ports
  input  logic [LANES-1:0]             row_credit,
  input  logic [LANES-1:0]             result_valid,
  output logic [LANES-1:0]             deal,
  output logic [LANES-1:0]             take_row1,
  output logic [1:0][TAG_BITS-1:0]     row_tags,
  output logic [1:0]                   row_sampled,
  output logic [1:0][FILTER_SLOTS-1:0] row_enables,

  // reorder buffer
  input  logic [1:0]                   retired,
  output logic                         pair_dealt,

  // statistics
  output logic                         sample_write,
  output logic [SAMPLE_INDEX_BITS-1:0] sample_index,
  output logic                         sample_parity,
  input  logic                         vector_valid,
  input  logic [FILTER_SLOTS-1:0]      vector
);

  localparam int CREDIT_BITS = $clog2(ROW_QUEUE_DEPTH + 1);
  localparam int ROWS_BITS = TAG_BITS + 1;
  localparam int SAMPLE_BITS = $clog2(SAMPLE_INTERVAL);

  // Row numbers are kept modulo twice the due distance, which is enough for the due
  // row compare, because the distributor never gets more than the due distance ahead.
  localparam int ROW_NUMBER_BITS = $clog2(2 * DUE_DISTANCE);

  // beat queue
  logic [QUEUE_DEPTH-1:0]      write_select;
  logic [QUEUE_DEPTH-1:0]      read_select;
  logic [QUEUE_DEPTH-1:0]      entry_valid;
  logic [QUEUE_DEPTH-1:0]      entry_clk;
  logic [QUEUE_DEPTH-1:0][BEAT_USED_BITS-1:0] entry_read;
  logic [BEAT_USED_BITS-1:0]   head_data;
  logic                        head_valid;
  logic                        head_rows;
  logic                        head_pair;
  logic                        head_empty;
  logic                        pop;

  // lane choice
  logic [LANES-1:0][ROWS_BITS-1:0]   outstanding;
  logic [LANES-1:0][CREDIT_BITS-1:0] credits;
  logic [LANES-1:0][LANES-1:0]       lighter;
  logic [LANES-1:0][LANES-1:0]       precedes;
  logic [LANES-1:0]                  eligible;
  logic [LANES-1:0]                  first_choice;
  logic [LANES-1:0]                  second_choice;

  // rows and the reorder buffer
  logic [ROWS_BITS-1:0]       free_rows;
  logic [ROW_NUMBER_BITS-1:0] row_number;
  logic [ROW_NUMBER_BITS-1:0] row_number_plus1;
  logic [1:0]                 dealt_rows;
  logic                       rob_room;
  logic                       lane_room;
  logic                       dealing;

  // sampling and enable vectors
  logic [COUNT_BITS-1:0]      sample_count;
  logic                       window_parity;
  logic                       window_end;
  logic                       sampled_dealt;
  logic [ROW_NUMBER_BITS-1:0] sampled_row;
  logic [FILTER_SLOTS-1:0]    enable_vector;
  logic [FILTER_SLOTS-1:0]    next_vector;
  logic                       scheduled;
  logic                       vector_ready;
  logic [ROW_NUMBER_BITS-1:SAMPLE_BITS] due_window;
  logic                       due_row0;
  logic                       due_row1;
  logic                       due_hit;

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    bfp_clock_gate u_gate (
      .clk        (clk),
      .rst_n      (!core_reset),
      .enable     (beat_valid & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [BEAT_USED_BITS-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= beat_data;
    end

    assign entry_read[i] = {BEAT_USED_BITS{read_select[i]}} & data;
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | entry_read[i];
    end
  end

  assign head_opcode = head_data[BEAT_OPCODE_LSB +: OPCODE_BITS];
  assign head_keys = head_data[4*KEY_BITS-1:0];
  assign head_valid = |(read_select & entry_valid);
  assign head_config = head_valid & head_data[BEAT_CONFIG];
  assign head_rows = head_valid & !head_data[BEAT_CONFIG] & head_data[BEAT_ROW0_PRESENT];
  assign head_pair = head_rows & head_data[BEAT_ROW1_PRESENT];
  assign head_empty = head_valid & !head_data[BEAT_CONFIG] & !head_data[BEAT_ROW0_PRESENT];
  assign pop = dealing | head_empty | config_pop;

  // queue pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select <= QUEUE_DEPTH'(1);
      entry_valid <= '0;
      beat_taken <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      entry_valid <= (entry_valid & ~(pop ? read_select : '0)) | (beat_valid ? write_select : '0);
      beat_taken <= pop;
    end
  end

  // lane ranking, a cycle behind the counts
  always_comb begin
    lighter = '0;
    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        lighter[a][b] = outstanding[a] <= outstanding[b];
        lighter[b][a] = !lighter[a][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    precedes <= lighter;
  end

  // first and second lane holding a credit
  always_comb begin
    logic [LANES-1:0] ahead;
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = credits[l] != '0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        ahead[m] = eligible[m] & precedes[m][l];
      end
      first_choice[l] = eligible[l] && ahead == '0;
      second_choice[l] = eligible[l] && ahead != '0 && (ahead & (ahead - 1'b1)) == '0;
    end
  end

  assign take_row1 = second_choice;

  // deal decision
  assign due_row0 = scheduled && row_number == {due_window, SAMPLE_BITS'(0)};
  assign due_row1 = scheduled && row_number_plus1 == {due_window, SAMPLE_BITS'(0)};
  assign due_hit = due_row0 | (head_pair & due_row1);

  assign rob_room = head_pair ? free_rows[ROWS_BITS-1:1] != '0 : free_rows != '0;
  assign lane_room = head_pair ? |second_choice : |eligible;
  assign dealing = head_rows & cfg_home & rob_room & lane_room & !(due_hit & !vector_ready);

  assign deal = dealing ? (first_choice | (head_pair ? second_choice : '0)) : '0;
  assign dealt_rows = dealing ? (head_pair ? 2'd2 : 2'd1) : 2'd0;
  assign pair_dealt = dealing & head_pair;

  // row fields
  assign row_tags[0] = row_number[TAG_BITS-1:0];
  assign row_tags[1] = row_number_plus1[TAG_BITS-1:0];
  assign row_sampled[0] = row_number[SAMPLE_BITS-1:0] == '0;
  assign row_sampled[1] = row_number_plus1[SAMPLE_BITS-1:0] == '0;
  assign row_enables[0] = due_row0 ? next_vector : enable_vector;
  assign row_enables[1] = due_row0 | due_row1 ? next_vector : enable_vector;

  // outstanding rows and row credits
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (core_reset) begin
        outstanding[l] <= '0;
        credits[l] <= CREDIT_BITS'(ROW_QUEUE_DEPTH);
      end else begin
        outstanding[l] <= outstanding[l] + ROWS_BITS'(deal[l]) - ROWS_BITS'(result_valid[l]);
        credits[l] <= credits[l] - CREDIT_BITS'(deal[l]) + CREDIT_BITS'(row_credit[l]);
      end
    end
  end

  assign lanes_empty = outstanding == '0;

  // row numbers and reorder buffer room
  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_number <= '0;
      row_number_plus1 <= ROW_NUMBER_BITS'(1);
      free_rows <= ROWS_BITS'(ROB_ENTRIES);
    end else begin
      row_number <= row_number + ROW_NUMBER_BITS'(dealt_rows);
      row_number_plus1 <= row_number_plus1 + ROW_NUMBER_BITS'(dealt_rows);
      free_rows <= free_rows - ROWS_BITS'(dealt_rows) + ROWS_BITS'(retired);
    end
  end

  // samples and windows
  assign sampled_dealt = dealing & (row_sampled[0] | (head_pair & row_sampled[1]));
  assign sampled_row = row_sampled[0] ? row_number : row_number_plus1;
  assign window_end = sample_count == window_last;

  assign sample_write = sampled_dealt;
  assign sample_index = sampled_row[TAG_BITS-1 -: SAMPLE_INDEX_BITS];
  assign sample_parity = window_parity;

  always_ff @(posedge clk) begin
    if (core_reset || restart) begin
      sample_count <= '0;
      window_parity <= 1'b0;
    end else if (sampled_dealt) begin
      if (window_end) begin
        sample_count <= '0;
        window_parity <= !window_parity;
      end else begin
        sample_count <= sample_count + 1'b1;
      end
    end
  end

  // The vector is applied at its due row before a new one is scheduled, because the
  // next window's last sampled row can be that same row when W is 8.
  always_ff @(posedge clk) begin
    if (core_reset || restart) begin
      scheduled <= 1'b0;
    end else if (sampled_dealt && window_end) begin
      scheduled <= 1'b1;
    end else if (dealing && due_hit) begin
      scheduled <= 1'b0;
    end
  end

  // The due row is a sampled row, whose low SAMPLE_BITS are zero, plus the due distance, a
  // whole number of sample intervals: only its window number is stored, and the compare
  // supplies the zero bits.
  always_ff @(posedge clk) begin
    if (sampled_dealt && window_end) begin
      due_window <= sampled_row[ROW_NUMBER_BITS-1:SAMPLE_BITS] + (ROW_NUMBER_BITS - SAMPLE_BITS)'(DUE_DISTANCE / SAMPLE_INTERVAL);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || restart) begin
      vector_ready <= 1'b0;
    end else if (vector_valid) begin
      vector_ready <= 1'b1;
    end else if (dealing && due_hit) begin
      vector_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_valid) begin
      next_vector <= vector;
    end
  end

  // enable vector in force
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_vector <= '0;
    end else if (mask_change) begin
      enable_vector <= pushed_next;
    end else if (dealing && due_hit) begin
      enable_vector <= next_vector;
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
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(deal[l] && credits[l] == '0));
  end
  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(dealing && free_rows < ROWS_BITS'(dealt_rows)));
  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(vector_valid && (!scheduled || vector_ready)));
  assert property (@(posedge clk) disable iff (core_reset || !reset_seen) !(sampled_dealt && sampled_row[SAMPLE_BITS-1:0] != '0));
  assert property (@(posedge clk) DUE_DISTANCE % SAMPLE_INTERVAL == 0);

endmodule
