// Selectivity loop and grant order checks on bfp_top, reaching into the lanes
module loop_tb;

  import bfp_pkg::*;

  int loop_limit = 14;
  localparam int WINDOW = 8;

  // top ports
  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic pll_enable = 1'b0;
  logic pll_locked;
  logic row_valid = 1'b0;
  logic row_ready;
  logic [BEAT_BITS-1:0] row_data = '0;
  logic verdict_valid;
  logic [1:0] verdict_data;
  logic core_clk_out;
  logic core_rst_n_out;
  logic [511:0] bus_out_data;
  logic [31:0] bus_out_sideband;
  logic [SCAN_CHAINS-1:0] scan_out;

  bfp_top dut (
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(1'b1),
    .verdict_data(verdict_data),
    .core_clk_out(core_clk_out),
    .core_rst_n_out(core_rst_n_out),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .bus_in_data('0),
    .bus_in_sideband('0),
    .bus_out_data(bus_out_data),
    .bus_out_sideband(bus_out_sideband),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .pll_enable(pll_enable),
    .pll_bandwidth(2'd1),
    .pll_trim(4'd8),
    .pll_locked(pll_locked),
    .rst_n(rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #4.0 ref_clk = ~ref_clk;
  always #0.5 fab_clk = ~fab_clk;

  // lane internals, lane 0 = NW, 1 = NE, 2 = SW, 3 = SE
  logic [LANES-1:0][ROW_CONTEXTS-1:0] done;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] sampled;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] busy;
  logic [LANES-1:0][ROW_CONTEXTS-1:0][TAG_BITS-1:0] tag;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] request;
  logic [LANES-1:0][1:0] port_valid;
  logic [LANES-1:0][1:0][ROW_CONTEXTS-1:0] port_context;
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_sampled;
  logic [LANES-1:0][TAG_BITS-1:0] result_tag;
  logic [LANES-1:0] order_valid;
  logic [LANES-1:0] lane_rst_n;
  logic [LANES-1:0][ROW_CONTEXTS-1:0][BANKS-1:0] slot;
  logic [LANES-1:0][1:0][BANKS-1:0] port_bank;

  `define LOOP_LANE(index, lane) \
    assign done[index] = dut.lane.done; \
    assign sampled[index] = dut.lane.sampled; \
    assign busy[index] = dut.lane.busy; \
    assign tag[index] = dut.lane.tag; \
    assign request[index] = dut.lane.request; \
    assign port_valid[index] = dut.lane.port_valid; \
    assign port_context[index] = dut.lane.port_context; \
    assign result_valid[index] = dut.lane.result_valid; \
    assign result_sampled[index] = dut.lane.result_sampled; \
    assign result_tag[index] = dut.lane.result_tag; \
    assign order_valid[index] = dut.lane.order_valid; \
    assign lane_rst_n[index] = dut.lane.rst_n; \
    assign slot[index] = dut.lane.u_grant.slot; \
    assign port_bank[index] = dut.lane.port_bank;

  `LOOP_LANE(0, u_lane_nw)
  `LOOP_LANE(1, u_lane_ne)
  `LOOP_LANE(2, u_lane_sw)
  `LOOP_LANE(3, u_lane_se)

  // The lanes have no stall on their result port, so we hold ordinary finished rows in their
  // contexts by forcing the result pick to see sampled rows only, which fills the result queue.
  task automatic hold_results(bit hold);
    if (hold) begin
      force dut.u_lane_nw.u_result.done = dut.u_lane_nw.done & dut.u_lane_nw.sampled;
      force dut.u_lane_ne.u_result.done = dut.u_lane_ne.done & dut.u_lane_ne.sampled;
      force dut.u_lane_sw.u_result.done = dut.u_lane_sw.done & dut.u_lane_sw.sampled;
      force dut.u_lane_se.u_result.done = dut.u_lane_se.done & dut.u_lane_se.sampled;
    end else begin
      release dut.u_lane_nw.u_result.done;
      release dut.u_lane_ne.u_result.done;
      release dut.u_lane_sw.u_result.done;
      release dut.u_lane_se.u_result.done;
    end
  endtask

  int errors = 0;
  longint random_state = 64'h1234_5678_9abc_def1;

  function automatic logic [63:0] next_random();
    logic [63:0] value;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    value = random_state;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [31:0] h3(logic [63:0] key);
    logic [31:0] result;
    result = '0;
    for (int index = 0; index < 64; index++) begin
      if (key[index]) result ^= bfp_h3_pkg::H3_MATRIX[index];
    end
    return result;
  endfunction

  // a value whose hash selects one of the given banks
  function automatic logic [63:0] key_for(logic [BANKS-1:0] banks);
    logic [63:0] key;
    logic [31:0] hash;
    key = next_random();
    hash = h3(key);
    while (!banks[hash[2:0]]) begin
      key = next_random();
      hash = h3(key);
    end
    return key;
  endfunction

  function automatic logic [BEAT_BITS-1:0] config_beat(logic [4:0] opcode, logic [3:0] slot,
                                                       logic [2:0] bank, logic [7:0] word, logic [63:0] data);
    logic [BEAT_BITS-1:0] beat;
    beat = '0;
    beat[BEAT_CONFIG] = 1'b1;
    beat[BEAT_OPCODE_LSB +: OPCODE_BITS] = opcode;
    beat[63:0] = data;
    beat[CFG_WORD_LSB +: 8] = word;
    beat[CFG_BANK_LSB +: 3] = bank;
    beat[CFG_SLOT_LSB +: 4] = slot;
    return beat;
  endfunction

  // row stream
  logic [BEAT_BITS-1:0] beats [$];
  longint rows_accepted = 0;
  logic row_ready_seen = 1'b0;

  always @(negedge core_clk_out) begin
    if (row_valid && row_ready_seen) begin
      if (!row_data[BEAT_CONFIG]) rows_accepted += row_data[BEAT_ROW1_PRESENT] ? 2 : 1;
      row_valid = 1'b0;
    end
    if (!row_valid && beats.size() > 0) begin
      row_data = beats.pop_front();
      row_valid = 1'b1;
    end
  end

  always @(negedge core_clk_out) row_ready_seen <= row_ready;

  // loop measurement
  longint cycle = 0;
  bit measuring = 1'b0;
  bit started = 1'b0;
  bit holding = 1'b0;
  bit hold_wanted = 1'b0;
  int samples_allocated = 0;
  int samples_done = 0;
  longint start_cycle = 0;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] busy_before;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] done_before;
  logic [LANES-1:0][ROW_CONTEXTS-1:0] window_sample;
  longint order_cycle [LANES];
  int chosen [LANES];
  longint chosen_cycle [LANES];
  longint issue_cycle [LANES];
  int queue_at_start [LANES];

  always @(negedge core_clk_out) begin
    cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int context_index = 0; context_index < ROW_CONTEXTS; context_index++) begin

        // the window's sampled rows as they enter their contexts
        if (measuring && busy[lane][context_index] && !busy_before[lane][context_index] && sampled[lane][context_index]
            && samples_allocated < WINDOW) begin
          samples_allocated++;
          window_sample[lane][context_index] = 1'b1;
        end

        // and as their results are registered
        if (window_sample[lane][context_index] && done[lane][context_index] && !done_before[lane][context_index]) begin
          window_sample[lane][context_index] = 1'b0;
          samples_done++;
          if (samples_done == WINDOW) begin
            started = 1'b1;
            start_cycle = cycle;
            $display("loop: last sampled result (tag %0d) registered in lane %0d at cycle %0d",
                     tag[lane][context_index], lane, cycle);
          end
        end
      end
    end
    busy_before = busy;
    done_before = done;
    check_grants();
    if (started && start_cycle == cycle) begin
      for (int lane = 0; lane < LANES; lane++) queue_at_start[lane] = $countones(done[lane] & ~sampled[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin

      // the order register takes the new order at the end of this cycle
      if (started && order_valid[lane] && order_cycle[lane] < 0) order_cycle[lane] = cycle + 1;

      // first request chosen under the new order, then its grant
      if (order_cycle[lane] >= 0 && cycle >= order_cycle[lane] && chosen[lane] < 0) begin
        for (int context_index = ROW_CONTEXTS - 1; context_index >= 0; context_index--) begin
          if (request[lane][context_index]) chosen[lane] = context_index;
        end
        if (chosen[lane] >= 0) chosen_cycle[lane] = cycle;
      end else if (chosen[lane] >= 0 && issue_cycle[lane] < 0) begin
        for (int port = 0; port < 2; port++) begin

          // the port register holds the grant, so the address register has it next cycle
          if (port_valid[lane][port] && port_context[lane][port][chosen[lane]]) issue_cycle[lane] = cycle + 1;
        end
      end
    end

    // hold ordinary results from the last sample's entry until the loop starts
    if (hold_wanted && !holding && !started && samples_allocated == WINDOW) begin
      hold_results(1'b1);
      holding = 1'b1;
    end
    if (holding && started) begin
      hold_results(1'b0);
      holding = 1'b0;
    end
  end

  // grant order
  // Grants are read from the port registers, so they belong to the slots of the cycle before.
  logic [LANES-1:0][ROW_CONTEXTS-1:0][BANKS-1:0] slot_before;
  logic [LANES-1:0][ROW_CONTEXTS-1:0][ROW_CONTEXTS-1:0] granted_while_waiting;
  longint first_grant_seen [LANES][ROW_CONTEXTS][ROW_CONTEXTS];
  bit new_order [LANES];
  longint new_order_cycle [LANES];
  logic [LANES-1:0][ROW_CONTEXTS-1:0] first_requests;
  longint first_request_cycle [LANES];
  int grant_errors = 0;
  longint contended_grants = 0;
  int first_grants = 0;
  int contended_first_grants = 0;

  function automatic int onehot_index(logic [ROW_CONTEXTS-1:0] value);
    for (int index = 0; index < ROW_CONTEXTS; index++) begin
      if (value[index]) return index;
    end
    return -1;
  endfunction

  task automatic grant_failure(string message);
    grant_errors++;
    if (grant_errors <= 10) $display("LOOP FAIL grant: %s", message);
  endtask

  task automatic check_grants();
    for (int lane = 0; lane < LANES; lane++) begin
      int granted_context [2];
      int granted_bank [2];
      bit exempt [2];

      if (!lane_rst_n[lane]) begin
        granted_while_waiting[lane] = '0;
        new_order[lane] = 1'b0;
        first_requests[lane] = '0;
        slot_before[lane] = slot[lane];
        continue;
      end

      // grants of the cycle before
      for (int port = 0; port < 2; port++) begin
        granted_context[port] = -1;
        granted_bank[port] = -1;
        exempt[port] = 1'b0;
        if (port_valid[lane][port]) begin
          granted_context[port] = onehot_index(port_context[lane][port]);
          granted_bank[port] = onehot_index(ROW_CONTEXTS'(port_bank[lane][port]));
          if (!$onehot(port_context[lane][port]) || !$onehot(port_bank[lane][port])
              || slot_before[lane][granted_context[port]] != port_bank[lane][port]) begin
            grant_failure($sformatf("lane %0d port %0d at cycle %0d granted context %b in bank %b, which had no such request",
                                    lane, port, cycle - 1, port_context[lane][port], port_bank[lane][port]));
            granted_context[port] = -1;
          end
        end
      end

      // the first request under a new order is the next grant
      if (first_requests[lane] != '0 && cycle - 1 > first_request_cycle[lane]
          && (granted_context[0] >= 0 || granted_context[1] >= 0)) begin
        for (int port = 0; port < 2; port++) begin
          if (granted_context[port] >= 0) exempt[port] = first_requests[lane][granted_context[port]];
        end
        first_grants++;
        for (int context_index = 0; context_index < ROW_CONTEXTS; context_index++) begin
          if (slot_before[lane][context_index] != '0 && !first_requests[lane][context_index]) begin
            contended_first_grants++;
            break;
          end
        end
        if (!exempt[0] && !exempt[1]) begin
          for (int port = 0; port < 2; port++) begin
            if (granted_context[port] >= 0) begin
              grant_failure($sformatf("lane %0d port %0d at cycle %0d granted context %0d in bank %0d ahead of the first request under the new order (contexts %h, chosen at cycle %0d)",
                                      lane, port, cycle - 1, granted_context[port], granted_bank[port],
                                      first_requests[lane], first_request_cycle[lane]));
            end
          end
        end
        first_requests[lane] = '0;
      end

      // rotating priority within a bank
      for (int port = 0; port < 2; port++) begin
        if (granted_context[port] < 0 || exempt[port]) continue;
        for (int waiting = 0; waiting < ROW_CONTEXTS; waiting++) begin
          if (waiting == granted_context[port] || !slot_before[lane][waiting][granted_bank[port]]) continue;
          contended_grants++;
          if (granted_while_waiting[lane][waiting][granted_context[port]]) begin
            grant_failure($sformatf("lane %0d bank %0d granted context %0d at cycles %0d and %0d while context %0d waited",
                                    lane, granted_bank[port], granted_context[port],
                                    first_grant_seen[lane][waiting][granted_context[port]], cycle - 1, waiting));
          end else begin
            granted_while_waiting[lane][waiting][granted_context[port]] = 1'b1;
            first_grant_seen[lane][waiting][granted_context[port]] = cycle - 1;
          end
        end
      end

      // a wait ends with its grant or drop
      for (int waiting = 0; waiting < ROW_CONTEXTS; waiting++) begin
        if (slot[lane][waiting] == '0) granted_while_waiting[lane][waiting] = '0;
      end

      // first requests chosen under a new order
      if (new_order[lane] && cycle >= new_order_cycle[lane] && request[lane] != '0) begin
        first_requests[lane] = request[lane];
        first_request_cycle[lane] = cycle;
        new_order[lane] = 1'b0;
      end

      // the order register takes a new order at the end of this cycle
      if (order_valid[lane]) begin
        new_order[lane] = 1'b1;
        new_order_cycle[lane] = cycle + 1;
        first_requests[lane] = '0;
      end

      slot_before[lane] = slot[lane];
    end
  endtask

  task automatic reset_core();
    rst_n = 1'b0;
    repeat (8) @(negedge core_clk_out);
    rst_n = 1'b1;
    wait (core_rst_n_out === 1'b1);
  endtask

  task automatic scenario(string name, logic [BANKS-1:0] banks, bit fill_queue, int rows, logic [15:0] threshold = '1);
    logic [63:0] seed;
    longint deadline;
    $display("loop: scenario %s", name);

    // Every filter reads word 0 of its bank, all zero for early exit or all one for every probe.
    // When the rows keep to some banks, the seeds hash to bank 0, so a probe takes its key's bank.
    for (int bank = 0; bank < BANKS; bank++) begin
      beats.push_back(config_beat(OP_WRITE_WORD, 4'd0, 3'(bank), 8'd0, banks != '1 ? '1 : '0));
    end
    for (int slot = 0; slot < FILTER_SLOTS; slot++) begin
      seed = key_for(banks != '1 ? BANKS'(1) : '1);
      beats.push_back(config_beat(OP_SET_SEED, 4'(slot), 3'd0, 8'd0, seed));
      beats.push_back(config_beat(OP_SET_FILTER, 4'(slot), 3'd0, 8'd0, {51'd0, slot[0], 4'd0, 8'd0}));
    end
    beats.push_back(config_beat(OP_SET_WINDOW, 4'd0, 3'd0, 8'd0, 64'(WINDOW)));
    if (threshold != '1) beats.push_back(config_beat(OP_SET_THRESHOLD, 4'd0, 3'd0, 8'd0, 64'(threshold)));
    for (int slot = 0; slot < FILTER_SLOTS; slot++) beats.push_back(config_beat(OP_PUSH, 4'(slot), 3'd0, 8'd0, '0));

    // rows up to the window's end, or on into the next window
    for (int row = 0; row < rows; row += 2) begin
      logic [BEAT_BITS-1:0] beat;
      beat = '0;
      for (int column = 0; column < 4; column++) beat[64*column +: 64] = key_for(banks);
      beat[BEAT_ROW0_PRESENT] = 1'b1;
      beat[BEAT_ROW1_PRESENT] = 1'b1;
      beats.push_back(beat);
    end

    started = 1'b0;
    samples_allocated = 0;
    samples_done = 0;
    window_sample = '0;
    hold_wanted = fill_queue;
    for (int lane = 0; lane < LANES; lane++) begin
      order_cycle[lane] = -1;
      chosen[lane] = -1;
      issue_cycle[lane] = -1;
      queue_at_start[lane] = 0;
    end
    measuring = 1'b1;

    deadline = cycle + 20000;
    while (cycle < deadline && !(started && issue_cycle[0] >= 0 && issue_cycle[1] >= 0 &&
                                 issue_cycle[2] >= 0 && issue_cycle[3] >= 0)) begin
      @(negedge core_clk_out);
    end
    if (holding) begin
      hold_results(1'b0);
      holding = 1'b0;
    end

    if (!started) begin
      $display("LOOP FAIL %s: the window never closed", name);
      errors++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (issue_cycle[lane] < 0) begin
        $display("LOOP FAIL %s: lane %0d issued no probe under the new order (order at cycle %0d)", name, lane,
                 order_cycle[lane]);
        errors++;
      end else begin
        $display("LOOP lane %0d cycles %0d", lane, issue_cycle[lane] - start_cycle);
        $display("loop: lane %0d order at cycle %0d, chosen at cycle %0d by context %0d, %0d finished rows waiting at the start",
                 lane, order_cycle[lane] - start_cycle, chosen_cycle[lane] - start_cycle, chosen[lane],
                 queue_at_start[lane]);
        if (issue_cycle[lane] - start_cycle > loop_limit) begin
          $display("LOOP FAIL %s: lane %0d took more than %0d cycles", name, lane, loop_limit);
          errors++;
        end
      end
    end
    measuring = 1'b0;

    // let the stream finish before the next scenario
    wait (beats.size() == 0 && !row_valid);
    repeat (3000) @(negedge core_clk_out);
  endtask

  initial begin
    if (!$value$plusargs("loop_limit=%d", loop_limit)) loop_limit = 14;
    busy_before = '0;
    done_before = '0;
    window_sample = '0;

    #40.0;
    fab_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    @(negedge ref_clk);
    pll_enable = 1'b1;
    wait (pll_locked === 1'b1);
    repeat (8) @(negedge core_clk_out);
    rst_n = 1'b1;
    wait (core_rst_n_out === 1'b1);

    scenario("result queue full", '1, 1'b1, 2 * WINDOW * SAMPLE_INTERVAL);
    reset_core();
    scenario("every context waiting on bank 0", BANKS'(1), 1'b0, 2 * WINDOW * SAMPLE_INTERVAL);
    reset_core();
    scenario("every context waiting on bank 0, rows ending with the window", BANKS'(1), 1'b0, WINDOW * SAMPLE_INTERVAL);
    reset_core();
    scenario("rows in banks 2, 5 and 7", BANKS'(8'b1010_0100), 1'b0, 2 * WINDOW * SAMPLE_INTERVAL);
    reset_core();
    scenario("every context waiting on bank 2, every filter disabled by the first window", BANKS'(8'b0000_0100), 1'b0,
             3 * WINDOW * SAMPLE_INTERVAL, 16'(WINDOW - 1));

    // grant order totals
    $display("loop: grant order checked on %0d grants against a waiting request, %0d first grants under a new order (%0d with other requests waiting)",
             contended_grants, first_grants, contended_first_grants);
    if (grant_errors > 0) begin
      $display("LOOP FAIL grant: %0d violations", grant_errors);
      errors += grant_errors;
    end
    if (contended_grants == 0 || contended_first_grants == 0) begin
      $display("LOOP FAIL grant: the scenarios gave the grant order check nothing to check");
      errors++;
    end

    if (errors == 0) $display("LOOP PASS");
    else $display("LOOP FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("LOOP FAIL: watchdog");
    $finish;
  end

endmodule
