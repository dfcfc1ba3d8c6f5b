// Ditchling-BFP top-level testbench
module bfp_top_tb;

  import bfp_pkg::*;

  `include "bfp_ref_model.svh"

  localparam int SLOTS = FILTER_SLOTS;

  // top ports
  logic ref_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic pll_enable = 1'b0;
  logic [1:0] pll_bandwidth = 2'd1;
  logic [3:0] pll_trim = 4'd8;
  logic pll_locked;
  logic row_valid = 1'b0;
  logic row_ready;
  logic [BEAT_BITS-1:0] row_data = '0;
  logic verdict_valid;
  logic verdict_ready = 1'b0;
  logic [1:0] verdict_data;
  logic core_clk_out;
  logic core_rst_n_out;
  logic [511:0] bus_in_data = '0;
  logic [31:0] bus_in_sideband = '0;
  logic [511:0] bus_out_data;
  logic [31:0] bus_out_sideband;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bfp_top dut (
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_data(row_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .verdict_data(verdict_data),
    .core_clk_out(core_clk_out),
    .core_rst_n_out(core_rst_n_out),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .bus_in_data(bus_in_data),
    .bus_in_sideband(bus_in_sideband),
    .bus_out_data(bus_out_data),
    .bus_out_sideband(bus_out_sideband),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .pll_enable(pll_enable),
    .pll_bandwidth(pll_bandwidth),
    .pll_trim(pll_trim),
    .pll_locked(pll_locked),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  longint unsigned seed = 1;
  real ref_period = 8.0;
  real fab_period = 1.0;
  real core_period = 8.0 / 9.0;
  int errors = 0;

  // random streams: test content, core handshakes, bus traffic, PLL settings
  localparam int STREAM_TEST = 0;
  localparam int STREAM_DRIVE = 1;
  localparam int STREAM_BUS = 2;
  localparam int STREAM_PLL = 3;
  longint unsigned random_state [4] = '{0, 0, 0, 0};

  function automatic logic [63:0] next_random(int stream = STREAM_TEST);
    logic [63:0] value;
    random_state[stream] = random_state[stream] + 64'h9E3779B97F4A7C15;
    value = random_state[stream];
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int random_below(int limit, int stream = STREAM_TEST);
    return int'(next_random(stream) % 64'(limit));
  endfunction

  function automatic bit chance(int percent, int stream = STREAM_TEST);
    return random_below(100, stream) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
  endfunction

  // reference model and the verdicts it owes
  // The planner copy sees beats when they are queued, so a run can place configuration beats by row number.
  bfp_ref_model model = new();
  bfp_ref_model planner = new();
  logic [1:0] expected [$];
  logic [1:0] case_expected [$];
  bit replaying = 1'b0;

  // core stream state
  logic [BEAT_BITS-1:0] beat_queue [$];
  int offer_percent = 100;
  int ready_percent = 100;
  bit core_armed = 1'b0;
  bit core_disturbed = 1'b1;
  bit in_core_reset = 1'b0;
  int core_low_run = 0;
  int core_resets = 0;
  int core_releases = 0;
  longint core_cycles = 0;
  longint rows_accepted = 0;
  longint beats_accepted = 0;
  longint verdicts_taken = 0;
  longint keeps_seen = 0;
  longint release_cycle = 0;
  bit awaiting_first_ready = 1'b0;
  int first_accesses = 0;
  longint first_ready_latest = 0;

  // outputs as sampled at the last falling core edge
  bit last_row_ready = 1'b0;
  bit last_verdict_valid = 1'b0;
  logic [1:0] last_verdict_data = 2'b00;

  // core edge counters for the reset rules
  int posedges_since_rst_fall = 0;
  int posedges_since_rst_rise = 0;
  bit rst_release_checked = 1'b0;
  int posedges_since_return = 0;
  bit return_pending = 1'b0;
  realtime last_core_posedge = 0.0;
  longint core_posedges = 0;

  // core edges since the PLL lock rose, and the releases held to it
  localparam int LOCK_RELEASE_CYCLES = 16;
  bit lock_at_posedge = 1'b0;
  int posedges_since_lock = 0;
  int lock_checks = 0;
  int lock_release_earliest = 0;

  // beat builders
  function automatic logic [BEAT_BITS-1:0] random_bits();
    logic [BEAT_BITS-1:0] bits;
    for (int index = 0; index < 5; index++) bits[64*index +: 64] = next_random(STREAM_DRIVE);
    return bits;
  endfunction

  function automatic logic [BEAT_BITS-1:0] row_beat(int rows, bit noisy = 1'b0);
    logic [BEAT_BITS-1:0] beat;
    beat = '0;
    for (int index = 0; index < 4; index++) beat[64*index +: 64] = next_random();
    beat[BEAT_ROW0_PRESENT] = (rows >= 1);
    beat[BEAT_ROW1_PRESENT] = (rows == 2);

    // ignored fields of a row beat
    if (noisy) begin
      beat[BEAT_OPCODE_LSB +: OPCODE_BITS] = OPCODE_BITS'(next_random());
      if (rows == 0) beat[BEAT_ROW1_PRESENT] = chance(50);
    end
    if (!noisy && rows < 2) beat[255:128] = '0;
    if (!noisy && rows == 0) beat[127:0] = '0;
    return beat;
  endfunction

  function automatic logic [BEAT_BITS-1:0] config_beat(logic [4:0] opcode, logic [3:0] slot = 4'd0,
                                                       logic [2:0] bank = 3'd0, logic [7:0] word = 8'd0,
                                                       logic [63:0] data = 64'd0);
    logic [BEAT_BITS-1:0] beat;
    beat = '0;
    beat[BEAT_CONFIG] = 1'b1;
    beat[BEAT_OPCODE_LSB +: OPCODE_BITS] = opcode;
    beat[CFG_DATA_LSB +: 64] = data;
    beat[CFG_WORD_LSB +: 8] = word;
    beat[CFG_BANK_LSB +: 3] = bank;
    beat[CFG_SLOT_LSB +: 4] = slot;
    return beat;
  endfunction

  function automatic logic [63:0] random_word(int density);
    logic [63:0] word;
    logic [63:0] bytes;
    for (int index = 0; index < 64; index++) begin
      if (index % 8 == 0) bytes = next_random();
      word[index] = int'(bytes[8*(index%8) +: 8]) < density;
    end
    return word;
  endfunction

  // accepted beats and delivered verdicts
  function automatic void accept_beat(logic [BEAT_BITS-1:0] beat);
    logic [1:0] verdict;
    beats_accepted++;
    if (!beat[BEAT_CONFIG] && beat[BEAT_ROW0_PRESENT]) rows_accepted += beat[BEAT_ROW1_PRESENT] ? 2 : 1;
    if (model.beat(beat, verdict)) expected.push_back(verdict);
  endfunction

  function automatic void take_verdict(logic [1:0] data);
    logic [1:0] want;
    verdicts_taken++;
    keeps_seen += data[0] + data[1];
    if (expected.size() == 0) begin
      fail($sformatf("verdict beat %0d (core cycle %0d) is %b with no row beat outstanding",
                     verdicts_taken, core_cycles, data));
      return;
    end
    want = expected.pop_front();
    if (data !== want) begin
      fail($sformatf("verdict beat %0d (core cycle %0d) expected %b, got %b",
                     verdicts_taken, core_cycles, want, data));
    end
    if (replaying) begin
      if (case_expected.size() == 0) begin
        fail($sformatf("verdict beat %0d has no line left in the case's .out file", verdicts_taken));
      end else begin
        want = case_expected.pop_front();
        if (data !== want) begin
          fail($sformatf("verdict beat %0d expected %b by the case file, got %b", verdicts_taken, want, data));
        end
      end
    end
  endfunction

  // core edge counters
  always @(posedge core_clk_out) begin
    core_posedges++;
    if (rst_n) begin
      if (posedges_since_rst_rise == 0) rst_release_checked = (posedges_since_rst_fall >= 4);
      posedges_since_rst_rise++;
      posedges_since_rst_fall = 0;
    end else begin
      posedges_since_rst_fall++;
      posedges_since_rst_rise = 0;
    end
    if (core_armed && $realtime - last_core_posedge > 3.0 * core_period) begin
      posedges_since_return = 0;
      return_pending = 1'b1;
    end
    posedges_since_return++;
    last_core_posedge = $realtime;

    // The lock is taken from the PLL model's package, because the bench must not reach inside dut.
    lock_at_posedge = (bfp_pll_pins::lock_pin === 1'b1);
    posedges_since_lock = lock_at_posedge ? posedges_since_lock + 1 : 0;
  end

  // row and verdict streams
  // Outputs are sampled and inputs driven on the falling edge of core_clk_out, so each transfer
  // is counted at the falling edge after the rising edge that made it.
  always @(negedge core_clk_out) begin : core_side
    bit row_transfer;
    bit verdict_transfer;
    bit now_ready;
    bit now_valid;
    logic [1:0] now_data;
    logic now_rst;

    core_cycles++;

    // transfers on the rising edge just past
    row_transfer = row_valid && last_row_ready;
    verdict_transfer = last_verdict_valid && verdict_ready;
    if (row_transfer) accept_beat(row_data);
    if (verdict_transfer) take_verdict(last_verdict_data);

    now_ready = row_ready;
    now_valid = verdict_valid;
    now_data = verdict_data;
    now_rst = core_rst_n_out;

    // Arm after eight low samples of core_rst_n_out, which a random start state cannot fake.
    core_low_run = (now_rst === 1'b0) ? core_low_run + 1 : 0;
    if (!core_armed && core_low_run >= 8) begin
      core_armed = 1'b1;
      in_core_reset = 1'b1;
      core_resets++;
    end

    if (core_armed) begin
      if ($isunknown({now_ready, now_valid, now_data, now_rst}) || $isunknown(scan_out)) begin
        fail("X on a core-side output");
      end

      // nothing moves while the core domain is in reset
      if (now_rst == 1'b0) begin
        if (now_ready) fail("row_ready is 1 while core_rst_n_out is 0");
        if (now_valid) fail("verdict_valid is 1 while core_rst_n_out is 0");
        if (!in_core_reset) begin
          in_core_reset = 1'b1;
          core_resets++;
          if (!core_disturbed) fail("core_rst_n_out fell with no core reset applied");
          beat_queue.delete();
          row_valid = 1'b0;
        end
        model.reset();
        expected.delete();
        return_pending = 1'b0;
      end else if (in_core_reset) begin
        in_core_reset = 1'b0;
        core_releases++;
        release_cycle = core_cycles;
        awaiting_first_ready = 1'b1;

        // the release waits for the PLL lock
        lock_checks++;
        if (!lock_at_posedge) begin
          fail("core_rst_n_out rose while the PLL lock was low");
        end else if (posedges_since_lock < LOCK_RELEASE_CYCLES) begin
          fail($sformatf("core_rst_n_out rose %0d core cycles after the PLL lock rose", posedges_since_lock));
        end
        if (lock_checks == 1 || posedges_since_lock < lock_release_earliest) begin
          lock_release_earliest = posedges_since_lock;
        end
      end

      // the rst_n rules
      if (!rst_n && posedges_since_rst_fall >= 4 && (now_ready || now_valid || now_rst)) begin
        fail($sformatf("%0d core cycles after rst_n fell, row_ready %b, verdict_valid %b, core_rst_n_out %b",
                       posedges_since_rst_fall, now_ready, now_valid, now_rst));
      end
      if (rst_n && rst_release_checked && posedges_since_rst_rise <= 15 && (now_ready || now_valid || now_rst)) begin
        fail($sformatf("%0d core cycles after rst_n rose, row_ready %b, verdict_valid %b, core_rst_n_out %b",
                       posedges_since_rst_rise, now_ready, now_valid, now_rst));
      end

      // the core reset follows a clock that stopped
      if (return_pending && posedges_since_return >= 3) begin
        fail("core_rst_n_out did not fall within three core cycles after the core clock returned");
        return_pending = 1'b0;
      end

      // a verdict beat holds until it is taken
      if (!core_disturbed && now_rst && last_verdict_valid && !verdict_ready) begin
        if (!now_valid || now_data !== last_verdict_data) fail("verdict beat changed before it was taken");
      end
    end

    last_row_ready = now_ready;
    last_verdict_valid = now_valid;
    last_verdict_data = now_data;

    // next beat and next ready
    if (!row_valid || row_transfer) begin
      row_valid = 1'b0;
      row_data = random_bits();
      if (core_armed && beat_queue.size() > 0 && chance(offer_percent, STREAM_DRIVE)) begin
        row_data = beat_queue.pop_front();
        row_valid = 1'b1;
      end
    end
    verdict_ready = core_armed && chance(ready_percent, STREAM_DRIVE);

    // the first beat that row_ready can take after a core reset
    if (awaiting_first_ready && now_ready) begin
      awaiting_first_ready = 1'b0;
      if (row_valid) begin
        first_accesses++;
        first_ready_latest = (core_cycles - release_cycle > first_ready_latest) ? core_cycles - release_cycle
                                                                                : first_ready_latest;
      end
    end
  end

  // fabric side: random bus beats and the two-cycle pass-through
  logic [543:0] bus_history [2];
  int bus_beats_driven = 0;
  int fab_edges_since_fall = 0;
  int fab_edges_since_rise = 0;
  bit fab_armed = 1'b0;
  bit fab_release_checked = 1'b0;
  longint bus_beats_checked = 0;

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      if (fab_edges_since_rise == 0) fab_release_checked = (fab_edges_since_fall >= 3);
      fab_edges_since_rise++;
      fab_edges_since_fall = 0;
    end else begin
      fab_edges_since_fall++;
      fab_edges_since_rise = 0;
    end
  end

  always @(negedge fab_clk) begin : fabric_side
    logic [543:0] want;
    logic [31:0] sideband;

    if (!fab_rst_n && fab_edges_since_fall >= 3) fab_armed = 1'b1;

    want = bus_history[1];
    sideband = bus_out_sideband;
    if (bus_beats_driven >= 3) begin
      if ($isunknown(bus_out_data) || bus_out_data !== want[511:0]) begin
        fail("bus_out_data is not bus_in_data of two fabric cycles earlier");
      end
      bus_beats_checked++;
    end
    if (fab_armed) begin
      if ($isunknown(sideband)) fail("X on bus_out_sideband");
      if (!fab_rst_n && fab_edges_since_fall >= 4) begin
        if (sideband != '0) fail("bus_out_sideband is not 0 four fabric edges into the fabric reset");
      end else if (fab_rst_n && fab_release_checked && fab_edges_since_rise <= 3) begin
        if (sideband != '0) fail($sformatf("bus_out_sideband left 0 %0d fabric edges after fab_rst_n rose",
                                           fab_edges_since_rise));
      end else if (fab_rst_n && fab_edges_since_rise >= 6) begin
        if (sideband !== want[543:512]) fail("bus_out_sideband is not bus_in_sideband of two fabric cycles earlier");
      end else if (sideband != '0 && sideband !== want[543:512]) begin
        fail("bus_out_sideband is neither 0 nor the delayed bus_in_sideband around a fabric reset");
      end
    end

    bus_history[1] = bus_history[0];
    for (int index = 0; index < 8; index++) bus_in_data[64*index +: 64] = next_random(STREAM_BUS);
    sideband = 32'(next_random(STREAM_BUS));
    bus_in_sideband = sideband;
    bus_history[0] = {bus_in_sideband, bus_in_data};
    bus_beats_driven++;
  end

  // reference side: lock, the PLL reset and the PLL control pins
  int ref_edges_since_reset = 0;
  int ref_edges_since_release = 0;
  int ref_edges_since_disable = 0;
  bit ref_armed = 1'b0;
  logic [6:0] pll_captured [2] = '{7'd0, 7'd0};
  realtime last_ref_posedge = 0.0;
  realtime control_checked = 0.0;
  longint control_checks = 0;

  always @(posedge ref_clk) begin
    ref_edges_since_reset = ref_rst_n ? 0 : ref_edges_since_reset + 1;
    ref_edges_since_release = ref_rst_n ? ref_edges_since_release + 1 : 0;
    ref_edges_since_disable = pll_enable ? 0 : ref_edges_since_disable + 1;
    pll_captured[1] = pll_captured[0];
    pll_captured[0] = {pll_enable, pll_bandwidth, pll_trim};
    last_ref_posedge = $realtime;
  end

  always @(negedge ref_clk) begin : reference_side
    logic [6:0] pins;

    if (ref_edges_since_reset >= 3) ref_armed = 1'b1;
    if (ref_armed) begin
      if ($isunknown(pll_locked)) fail("X on pll_locked");
      if (pll_locked && ref_edges_since_reset >= 8) fail("pll_locked is 1 eight reference cycles into ref_rst_n");
      if (pll_locked && ref_edges_since_disable >= 8) fail("pll_locked is 1 eight reference cycles after pll_enable fell");
    end

    // The PLL model keeps the pins it saw at the last rising edge, which must hold
    // the inputs captured one reference cycle before that edge.
    pins = {bfp_pll_pins::seen_enable, bfp_pll_pins::seen_bandwidth, bfp_pll_pins::seen_trim};
    if (ref_edges_since_release >= 5) begin
      control_checks++;
      if (pins !== pll_captured[1]) begin
        fail($sformatf("PLL pins enable, bandwidth, trim are %b, the inputs captured a cycle earlier were %b",
                       pins, pll_captured[1]));
      end
    end else if (ref_edges_since_reset >= 4 && pins !== 7'd0) begin
      fail($sformatf("PLL pins enable, bandwidth, trim are %b during ref_rst_n", pins));
    end
    if (bfp_pll_pins::control_changed > control_checked
        && bfp_pll_pins::control_changed - last_ref_posedge < 0.15
        && last_ref_posedge - bfp_pll_pins::control_changed < 0.15) begin
      fail("a PLL control pin changed within 150 ps of a rising reference edge");
    end
    control_checked = $realtime;

    // bandwidth and trim are free in every run
    if (chance(50, STREAM_PLL)) pll_bandwidth = 2'(random_below(4, STREAM_PLL));
    if (chance(50, STREAM_PLL)) pll_trim = 4'(random_below(16, STREAM_PLL));
  end

  `include "bfp_top_tests.svh"

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", ref_period)) ref_period = 8.0;

    // The lane's own sign-off passes its clock, which is the core clock, so the reference is nine times slower.
    if (ref_period < 2.0) ref_period = 9.0 * ref_period;
    if (!$value$plusargs("fab_period_ns=%f", fab_period)) fab_period = 1.0;
    core_period = ref_period / 9.0;
    foreach (test_name[index]) seed = seed * 131 + longint'(test_name[index]);
    random_state[STREAM_TEST] = seed;
    random_state[STREAM_DRIVE] = seed ^ 64'h5555_0000_aaaa_0001;
    random_state[STREAM_BUS] = seed ^ 64'h0123_4567_89ab_cdef;
    random_state[STREAM_PLL] = seed ^ 64'h0f1e_2d3c_4b5a_6978;

    fork
      begin
        #(ref_period * real'(random_below(1000)) / 1000.0);
        forever #(ref_period / 2.0) ref_clk = ~ref_clk;
      end
      begin
        #(fab_period * real'(random_below(1000)) / 1000.0);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  // test sequence and watchdog
  initial begin
    #0.001;
    $display("bench: test %s, seed %0d, reference period %0.3f ns, fabric period %0.3f ns",
             test_name, seed, ref_period, fab_period);
    fork
      begin
        #(watchdog_ns());
        fail($sformatf("watchdog after %0.0f ns: %0d beats queued, %0d verdict beats owed, core cycle %0d",
                       watchdog_ns(), beat_queue.size(), expected.size(), core_cycles));
        finish();
      end
    join_none
    run_test();
    finish();
  end

endmodule
