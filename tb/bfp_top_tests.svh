// Runs of the top-level testbench, included in bfp_top_tb

  // rst_n minimum, four core cycles
  localparam real RST_MIN_NS = 3.556;

  // waits
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk_out);
  endtask

  task automatic ref_wait(int cycles);
    repeat (cycles) @(negedge ref_clk);
  endtask

  function automatic real watchdog_ns();
    case (test_name)
      "resets", "pll": return 120000.0;
      default: return 60000.0;
    endcase
  endfunction

  task automatic finish();
    if (model.unwritten_probes > 0) begin
      fail($sformatf("%0d probes read filter words that the bench never wrote", model.unwritten_probes));
    end
    if (control_checks == 0) fail("the PLL control pins were never checked");
    if (lock_checks == 0) fail("no rise of core_rst_n_out was checked against the PLL lock");
    $display("bench: %0d core cycles, %0d beats and %0d rows in, %0d verdict beats out, %0d bus beats checked, %0d PLL pin checks",
             core_cycles, beats_accepted, rows_accepted, verdicts_taken, bus_beats_checked, control_checks);
    $display("bench: %0d rises of core_rst_n_out checked against the PLL lock, the earliest %0d core cycles after lock rose",
             lock_checks, lock_release_earliest);
    if (first_accesses > 0) begin
      $display("bench: %0d core resets, %0d beats taken in the first cycle of row_ready, at most %0d core cycles after core_rst_n_out rose",
               core_resets, first_accesses, first_ready_latest);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // stream helpers
  task automatic send(logic [BEAT_BITS-1:0] beat);
    logic [1:0] verdict;
    beat_queue.push_back(beat);
    void'(planner.beat(beat, verdict));
  endtask

  task automatic send_limited(logic [BEAT_BITS-1:0] beat, int depth = 16);
    while (beat_queue.size() >= depth) @(negedge core_clk_out);
    send(beat);
  endtask

  function automatic int random_rows();
    int pick;
    pick = random_below(100);
    return (pick < 8) ? 0 : (pick < 40) ? 1 : 2;
  endfunction

  task automatic wait_sent();
    while (beat_queue.size() > 0 || row_valid) @(negedge core_clk_out);
  endtask

  task automatic drain(int limit = 20000);
    int cycles;
    if (ready_percent == 0) ready_percent = 100;
    if (offer_percent == 0) offer_percent = 100;
    wait_sent();
    cycles = 0;
    while (expected.size() > 0 && cycles < limit) begin
      @(negedge core_clk_out);
      cycles++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d verdict beats still owed %0d core cycles after the last beat was sent",
                     expected.size(), limit));
    end

    // a late extra beat is caught by the monitor
    core_wait(40);
  endtask

  // configuration
  logic [63:0] filter_seed [SLOTS];
  logic [7:0] filter_base [SLOTS];
  logic [3:0] filter_size [SLOTS];
  bit filter_column [SLOTS];
  logic [SLOTS-1:0] filter_pushed = '0;

  task automatic write_region(int base, int size, int density);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < (1 << size); index++) begin
        send(config_beat(OP_WRITE_WORD, 4'd0, 3'(bank), 8'(base + index), random_word(density)));
      end
    end
  endtask

  task automatic set_filter(int slot, int base, int size, bit column);
    filter_seed[slot] = next_random();
    filter_base[slot] = 8'(base);
    filter_size[slot] = 4'(size);
    filter_column[slot] = column;
    send(config_beat(OP_SET_SEED, 4'(slot), 3'd0, 8'd0, filter_seed[slot]));
    send(config_beat(OP_SET_FILTER, 4'(slot), 3'd0, 8'd0, {51'd0, column, 4'(size), 8'(base)}));
  endtask

  task automatic push(int slot);
    filter_pushed[slot] = 1'b1;
    send(config_beat(OP_PUSH, 4'(slot)));
  endtask

  task automatic clear_filters();
    filter_pushed = '0;
    send(config_beat(OP_CLEAR));
  endtask

  task automatic set_window(int length);
    send(config_beat(OP_SET_WINDOW, 4'd0, 3'd0, 8'd0, 64'(length)));
  endtask

  task automatic set_threshold(int limit);
    send(config_beat(OP_SET_THRESHOLD, 4'd0, 3'd0, 8'd0, 64'(limit)));
  endtask

  // a core reset loses every register but the filter words
  task automatic restore_filters();
    for (int slot = 0; slot < SLOTS; slot++) begin
      send(config_beat(OP_SET_SEED, 4'(slot), 3'd0, 8'd0, filter_seed[slot]));
      send(config_beat(OP_SET_FILTER, 4'(slot), 3'd0, 8'd0,
                       {51'd0, filter_column[slot], filter_size[slot], filter_base[slot]}));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (filter_pushed[slot]) send(config_beat(OP_PUSH, 4'(slot)));
    end
  endtask

  // resets and lock
  task automatic wait_locked();
    int cycles;
    cycles = 0;
    while (pll_locked !== 1'b1 && cycles < 40) begin
      @(negedge ref_clk);
      cycles++;
    end
    if (pll_locked !== 1'b1) fail("pll_locked did not rise within 40 reference cycles");
  endtask

  task automatic wait_core_reset(int resets_before);
    realtime start;
    start = $realtime;
    while (core_resets == resets_before && $realtime - start < 60.0 * ref_period) #(core_period);
    if (core_resets == resets_before) fail("the core domain did not go into reset");
  endtask

  task automatic wait_core_release(int releases_before);
    realtime start;
    start = $realtime;
    while (core_releases == releases_before && $realtime - start < 80.0 * ref_period) #(core_period);
    if (core_releases == releases_before) fail("core_rst_n_out did not rise again");
  endtask

  task automatic power_up();
    core_disturbed = 1'b1;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pll_enable = 1'b0;
    #(4.0 * ref_period);
    fab_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    ref_wait(3);
    pll_enable = 1'b1;
    wait_locked();
    core_wait(12);
    rst_n = 1'b1;
    wait_core_release(0);
    core_wait(4);
    core_disturbed = 1'b0;
  endtask

  // causes of a core reset
  localparam int CAUSE_RST = 0;
  localparam int CAUSE_REF = 1;
  localparam int CAUSE_PLL = 2;

  task automatic apply_cause(int cause, real extra_ns);
    realtime stopped;
    case (cause)
      CAUSE_RST: begin
        rst_n = 1'b0;
        #(RST_MIN_NS + extra_ns);
        rst_n = 1'b1;
      end
      CAUSE_REF: begin
        ref_rst_n = 1'b0;
        #(3.0 * ref_period + extra_ns);
        ref_rst_n = 1'b1;
      end
      default: begin
        @(negedge ref_clk);
        pll_enable = 1'b0;

        // the enable reaches the PLL a reference cycle and a half later
        ref_wait(3);
        stopped = last_core_posedge;
        ref_wait(2);
        if (last_core_posedge != stopped) fail("core clock still runs three reference cycles after pll_enable fell");
        ref_wait(6 + random_below(6));
        pll_enable = 1'b1;
      end
    endcase
  endtask

  task automatic core_reset_episode(int cause, real extra_ns, bit first_is_row);
    int resets_before;
    int releases_before;
    resets_before = core_resets;
    releases_before = core_releases;
    core_disturbed = 1'b1;
    apply_cause(cause, extra_ns);
    wait_core_reset(resets_before);

    // beats waiting in reset go in the first cycle row_ready can be 1
    if (first_is_row) send(row_beat(2));
    restore_filters();
    send(row_beat(1));
    wait_core_release(releases_before);
    core_wait(4);
    core_disturbed = 1'b0;
    wait_sent();
  endtask

  task automatic traffic(int beats, bit noisy = 1'b0);
    for (int index = 0; index < beats; index++) send_limited(row_beat(random_rows(), noisy));
  endtask

  // rows offered for a time, whether or not they are taken
  task automatic offer_rows(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      while (beat_queue.size() < 4) send(row_beat(random_rows()));
      @(negedge core_clk_out);
    end
  endtask

  // the run named workload, which also gives the activity for power
  task automatic test_workload();
    longint rows_start;
    longint cycles_start;
    real rate;
    int fill_cycles;
    int window_cycles;

    // Words with 203 of every 256 bits set pass a three-bit probe about half the time.
    power_up();
    for (int slot = 0; slot < 4; slot++) begin
      write_region(16 * slot, 4, 203);
      set_filter(slot, 16 * slot, 4, slot[0]);
    end
    for (int slot = 0; slot < 4; slot++) push(slot);
    offer_percent = 100;
    ready_percent = 100;
    wait_sent();

    // two rows offered every cycle
    fill_cycles = 600;
    window_cycles = 5000;
    rows_start = 0;
    cycles_start = 0;
    for (int cycle = 0; cycle < fill_cycles + window_cycles; cycle++) begin
      while (beat_queue.size() < 8) send(row_beat(2));
      if (cycle == fill_cycles) begin
        rows_start = rows_accepted;
        cycles_start = core_cycles;
      end
      @(negedge core_clk_out);
    end
    rate = real'(rows_accepted - rows_start) / real'(core_cycles - cycles_start);
    $display("FIGURE rows_per_cycle %0.4f", rate);
    if (rate < 2.0) fail($sformatf("sustained rate %0.4f rows a core cycle is below 2.0", rate));
    $display("bench: %0d rows over %0d core cycles, keep rate %0.4f, %0d windows closed",
             rows_accepted - rows_start, core_cycles - cycles_start,
             real'(keeps_seen) / real'(rows_accepted), model.windows_closed);
    drain();
  endtask

  // DR-1: one- and two-row beats, empty beats and gaps
  task automatic test_mixed();
    int densities [6] = '{203, 180, 230, 203, 245, 160};
    int offers [3] = '{25, 60, 100};
    int readies [3] = '{15, 60, 100};

    power_up();
    for (int slot = 0; slot < 6; slot++) begin
      int size;
      size = 1 + random_below(3);
      write_region(32 * slot, size, densities[slot]);
      set_filter(slot, 32 * slot, size, chance(50));
      push(slot);
    end
    for (int beat = 0; beat < 2400; beat++) begin
      if (beat % 200 == 0) begin
        offer_percent = offers[random_below(3)];
        ready_percent = readies[random_below(3)];
      end
      send_limited(row_beat(random_rows(), chance(30)));
    end
    drain();
  endtask

  // keys drawn until the planner's filters give the wanted results for the slots in mask
  function automatic logic [127:0] key_pair(logic [SLOTS-1:0] mask, logic [SLOTS-1:0] want);
    logic [63:0] key0;
    logic [63:0] key1;
    logic [SLOTS-1:0] got;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      key0 = next_random();
      key1 = next_random();
      for (int slot = 0; slot < SLOTS; slot++) got[slot] = mask[slot] && planner.probe(slot, key0, key1, 1'b0);
      if (got == (want & mask)) return {key1, key0};
    end
    fail($sformatf("no key found for filter results %b under mask %b", want, mask));
    return {key1, key0};
  endfunction

  // DR-2: keys that pass every filter, at full rate
  // The words are dense but not full, so a probe of the wrong bank or word would fail some rows.
  task automatic test_all_pass();
    longint rows_start;
    longint cycles_start;
    logic [BEAT_BITS-1:0] beat;

    power_up();
    write_region(0, 2, 240);
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_filter(slot, 0, 2, slot[0]);
      push(slot);
    end
    offer_percent = 100;
    ready_percent = 100;
    wait_sent();
    rows_start = rows_accepted;
    cycles_start = core_cycles;
    for (int number = 0; number < 1600; number++) begin

      // every slot takes its other key column for the second half
      if (number == 800) begin
        for (int slot = 0; slot < SLOTS; slot++) set_filter(slot, 0, 2, !slot[0]);
      end
      if (number == 1200) ready_percent = 50;
      beat = row_beat(2);
      beat[127:0] = key_pair('1, '1);
      beat[255:128] = key_pair('1, '1);
      send_limited(beat);
    end
    drain();
    $display("bench: all-pass rows at %0.3f a core cycle with %0d filters",
             real'(rows_accepted - rows_start) / real'(core_cycles - cycles_start), SLOTS);
    if (keeps_seen != rows_accepted) fail("not every all-pass row was kept");
  endtask

  // configuration between row runs
  task automatic test_config();
    int densities [4] = '{203, 160, 230, 256};

    power_up();
    write_region(0, 5, 203);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int size;
      size = random_below(5);
      set_filter(slot, random_below(33 - (1 << size)), size, chance(50));
    end
    set_window(8);
    set_threshold(5);
    for (int slot = 0; slot < 4; slot++) push(slot);
    offer_percent = 90;
    ready_percent = 85;

    // statistics restarts only in every fourth phase, so that some windows close
    for (int phase = 0; phase < 16; phase++) begin
      int restarts [3] = '{3, 4, 7};
      int others [6] = '{0, 1, 2, 5, 6, 8};
      traffic(60 + random_below(120), 1'b1);
      repeat (1 + random_below(4)) begin
        int slot;
        int size;
        logic [BEAT_BITS-1:0] beat;
        slot = random_below(SLOTS);
        case ((phase % 4 == 3 && chance(50)) ? restarts[random_below(3)] : others[random_below(6)])
          0: send(config_beat(OP_WRITE_WORD, 4'd0, 3'(random_below(8)), 8'(random_below(32)),
                              random_word(densities[random_below(4)])));
          1: begin
            filter_seed[slot] = next_random();
            send(config_beat(OP_SET_SEED, 4'(slot), 3'd0, 8'd0, filter_seed[slot]));
          end
          2: begin
            size = random_below(5);
            set_filter(slot, random_below(33 - (1 << size)), size, chance(50));
          end
          3: push(slot);
          4: begin
            clear_filters();
            push(random_below(SLOTS));
            push(random_below(SLOTS));
          end
          5: begin
            beat = config_beat(5'(8 + random_below(24)), 4'(random_below(16)), 3'(random_below(8)),
                               8'(random_below(256)), next_random());
            send(chance(50) ? config_beat(OP_NOP, 4'(slot), 3'd1, 8'd7, next_random()) : beat);
          end
          6: begin
            send(config_beat(OP_SET_SEED, 4'(SLOTS + random_below(16 - SLOTS)), 3'd0, 8'd0, next_random()));
            send(config_beat(OP_PUSH, 4'(SLOTS + random_below(16 - SLOTS))));
          end
          7: begin
            set_threshold(2 + random_below(5));
            set_window(8 + random_below(5));
          end
          default: begin

            // ignored payload and presence bits set
            filter_seed[slot] = next_random();
            beat = config_beat(OP_SET_SEED, 4'(slot), 3'(random_below(8)), 8'(random_below(256)), filter_seed[slot]);
            beat[255:84] = {next_random(), next_random(), 44'(next_random())};
            beat[79:75] = 5'(random_below(32));
            beat[BEAT_ROW0_PRESENT] = chance(50);
            beat[BEAT_ROW1_PRESENT] = chance(50);
            send(beat);
          end
        endcase
      end
    end
    drain();
    $display("bench: %0d windows closed", model.windows_closed);
  endtask

  // DR-7: window length 8 under random verdict backpressure
  task automatic test_backpressure();
    int densities [5] = '{203, 203, 180, 230, 245};

    power_up();
    for (int slot = 0; slot < 5; slot++) begin
      write_region(8 * slot, 3, densities[slot]);
      set_filter(slot, 8 * slot, 3, chance(50));
    end
    set_window(8);
    set_threshold(4);
    for (int slot = 0; slot < 5; slot++) push(slot);
    offer_percent = 100;
    ready_percent = 40;

    for (int beat = 0; beat < 2600; beat++) begin
      if (beat == 1000) begin

        // each of these is below 8 and must be ignored
        set_window(3);
        set_window(7);
        set_window(0);
      end
      if (beat == 1800) ready_percent = 10;
      if (beat == 2000) ready_percent = 90;
      send_limited(row_beat(chance(85) ? 2 : 1));
    end
    drain();
    $display("bench: %0d windows closed, %0d enable vectors changed, %0d filters re-enabled",
             model.windows_closed, model.enable_changes, model.reenables);
    if (model.windows_closed < 6 || model.reenables == 0) fail("the run did not close windows that disable and re-enable filters");
  endtask

  // DR-6: clear and push between a window close and its due row
  task automatic rows_until_close();
    longint closed;
    closed = planner.windows_closed;
    while (planner.windows_closed == closed) send_limited(row_beat(2));
  endtask

  task automatic rows_until_sample(int number);
    while (planner.sample_number < number) send_limited(row_beat(2));
  endtask

  task automatic test_window();
    power_up();
    write_region(0, 1, 0);
    write_region(2, 1, 256);
    write_region(4, 3, 203);
    write_region(12, 3, 245);
    set_filter(0, 0, 1, 0);
    set_filter(1, 12, 3, 1);
    set_filter(2, 4, 3, 0);
    set_filter(3, 4, 3, 1);
    set_filter(4, 2, 1, 0);
    set_window(8);
    set_threshold(4);
    push(0);
    push(1);
    push(2);
    offer_percent = 100;
    ready_percent = 70;

    // slot 0 never passes and stays enabled, so a stale vector shows at once
    rows_until_close();
    traffic(60);
    clear_filters();
    traffic(500);
    push(0);
    push(1);
    push(2);
    rows_until_close();
    traffic(60);
    clear_filters();
    push(2);
    traffic(500);

    // a push alone cancels the scheduled vector
    push(1);
    rows_until_close();
    traffic(40);
    push(3);
    traffic(500);

    // a threshold write cancels it and keeps the enable vector
    rows_until_close();
    traffic(40);
    set_threshold(4);
    traffic(500);

    // window and threshold writes in mid-window
    rows_until_sample(3);
    set_window(12);
    rows_until_sample(5);
    set_threshold(2);
    push(4);
    repeat (3) rows_until_close();
    traffic(400);
    drain();
    $display("bench: %0d windows closed, %0d enable vectors changed", model.windows_closed, model.enable_changes);
  endtask

  // DR-4: each reset alone in mid-traffic with verdict_ready low
  task automatic test_resets_alone();
    int resets_before;

    power_up();
    for (int slot = 0; slot < 4; slot++) begin
      write_region(16 * slot, 3, 203);
      set_filter(slot, 16 * slot, 3, slot[0]);
      push(slot);
    end
    offer_percent = 100;
    ready_percent = 100;
    wait_sent();
    traffic(100);

    for (int round = 0; round < 2; round++) begin
      for (int cause = CAUSE_RST; cause <= CAUSE_REF; cause++) begin
        ready_percent = 0;
        offer_rows(250 + random_below(100));
        core_reset_episode(cause, real'(random_below(3000)) / 1000.0, round == cause);
        ready_percent = 100;
        traffic(150);
        drain();
      end

      // the fabric reset leaves the core alone
      resets_before = core_resets;
      ready_percent = 0;
      offer_rows(150);
      @(posedge fab_clk);
      #(fab_period * real'(random_below(1000)) / 1000.0);
      fab_rst_n = 1'b0;
      #(3.0 * fab_period + real'(random_below(2000)) / 1000.0);
      fab_rst_n = 1'b1;
      core_wait(20);
      ready_percent = 100;
      traffic(60);
      drain();
      if (core_resets != resets_before) fail("a fabric reset reset the core domain");
    end
  endtask

  // resets at their minimum lengths, and swept across each clock
  task automatic test_resets();
    real offset;

    // from the start state, all three together
    pll_enable = 1'b1;
    fork
      begin
        #(3.0 * fab_period);
        fab_rst_n = 1'b1;
      end
      begin
        #RST_MIN_NS;
        rst_n = 1'b1;
      end
      begin
        #(3.0 * ref_period);
        ref_rst_n = 1'b1;
      end
    join
    wait_locked();
    wait_core_release(0);
    core_wait(4);
    core_disturbed = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      write_region(16 * slot, 2, 203);
      set_filter(slot, 16 * slot, 2, slot[0]);
      push(slot);
    end
    offer_percent = 100;
    ready_percent = 80;
    wait_sent();
    traffic(60);
    drain();

    // the reference reset across a reference period
    for (int step = 0; step < 8; step++) begin
      traffic(30);
      @(posedge ref_clk);
      #(ref_period * real'(step) / 8.0);
      core_reset_episode(CAUSE_REF, 0.0, step[0]);
      traffic(30);
      drain();
    end

    // the fabric reset across a fabric period
    for (int step = 0; step < 8; step++) begin
      @(posedge fab_clk);
      #(fab_period * real'(step) / 8.0);
      fab_rst_n = 1'b0;
      #(3.0 * fab_period);
      fab_rst_n = 1'b1;
      #(10.0 * fab_period);
    end

    // the core reset across a core period
    for (int step = 0; step < 8; step++) begin
      traffic(20);
      @(posedge core_clk_out);
      #(core_period * real'(step) / 8.0);
      core_reset_episode(CAUSE_RST, 0.0, step[0]);
      traffic(20);
      drain();
    end

    // the core reset on each cycle of the lock's way into the core domain
    for (int step = 0; step < 8; step++) begin
      int resets_before;
      int releases_before;
      resets_before = core_resets;
      releases_before = core_releases;
      core_disturbed = 1'b1;
      apply_cause(CAUSE_REF, 0.0);
      wait_core_reset(resets_before);
      while (posedges_since_return < 136 + 4 * step) @(posedge core_clk_out);
      rst_n = 1'b0;
      #RST_MIN_NS;
      rst_n = 1'b1;
      restore_filters();
      wait_core_release(releases_before);
      core_wait(4);
      core_disturbed = 1'b0;
      traffic(20);
      drain();
    end

    // the PLL stopped on each core edge of a release: its enable falls 10.5 to 19.5 ns after rst_n rises
    for (int step = 0; step < 20; step++) begin
      int resets_before;
      int releases_before;
      real lead;
      traffic(20);
      drain();
      resets_before = core_resets;
      releases_before = core_releases;
      core_disturbed = 1'b1;
      lead = 10.5 + 0.45 * real'(step) + real'(random_below(450)) / 1000.0;
      @(negedge ref_clk);
      fork
        begin
          // taken on the next rising edge, on the PLL's pin at the falling edge after
          ref_wait(2);
          pll_enable = 1'b0;
        end
        begin
          #(3.0 * ref_period - lead - RST_MIN_NS);
          rst_n = 1'b0;
          #RST_MIN_NS;
          rst_n = 1'b1;
        end
      join
      wait_core_reset(resets_before);
      ref_wait(1 + random_below(3));
      pll_enable = 1'b1;

      // released only after the PLL locks again
      wait (bfp_pll_pins::lock_pin === 1'b1);
      releases_before = core_releases;
      restore_filters();
      wait_core_release(releases_before);
      core_wait(4);
      core_disturbed = 1'b0;
      traffic(20);
      drain();
    end

    // all three together at their minimum lengths
    for (int step = 0; step < 3; step++) begin
      int resets_before;
      int releases_before;
      traffic(30);
      resets_before = core_resets;
      releases_before = core_releases;
      core_disturbed = 1'b1;
      offset = real'(random_below(8000)) / 1000.0;
      #(offset);
      fork
        begin
          fab_rst_n = 1'b0;
          #(3.0 * fab_period);
          fab_rst_n = 1'b1;
        end
        begin
          rst_n = 1'b0;
          #RST_MIN_NS;
          rst_n = 1'b1;
        end
        begin
          ref_rst_n = 1'b0;
          #(3.0 * ref_period);
          ref_rst_n = 1'b1;
        end
      join
      wait_core_reset(resets_before);
      restore_filters();
      wait_core_release(releases_before);
      core_wait(4);
      core_disturbed = 1'b0;
      traffic(30);
      drain();
    end
  endtask

  // scan_mode raised during a core reset: the core clock follows scan_clk, then the PLL again
  // The PLL is stopped around both switches of the bypass, so that neither cuts a short pulse
  // into the core clock.
  task automatic scan_bypass_episode();
    int resets_before;
    int releases_before;
    longint posedges_before;
    longint scan_posedges;
    int mismatches;
    realtime start;
    real measured;

    resets_before = core_resets;
    releases_before = core_releases;
    core_disturbed = 1'b1;
    rst_n = 1'b0;
    wait_core_reset(resets_before);
    @(negedge ref_clk);
    pll_enable = 1'b0;
    ref_wait(3);
    scan_mode = 1'b1;
    #1.0;

    // scan_clk at 10 ns, compared a nanosecond before each of its edges
    posedges_before = core_posedges;
    mismatches = 0;
    repeat (24) begin
      #4.0;
      if (core_clk_out !== scan_clk) mismatches++;
      #1.0 scan_clk = 1'b1;
      #4.0;
      if (core_clk_out !== scan_clk) mismatches++;
      #1.0 scan_clk = 1'b0;
    end
    scan_posedges = core_posedges - posedges_before;
    if (mismatches > 0 || scan_posedges != 24) begin
      fail($sformatf("with scan_mode at 1, core_clk_out differed from scan_clk at %0d of 48 samples and rose %0d times in 24 scan cycles",
                     mismatches, scan_posedges));
    end

    // back on the PLL clock before the reset ends
    scan_mode = 1'b0;
    @(negedge ref_clk);
    pll_enable = 1'b1;
    wait_locked();
    @(posedge core_clk_out);
    start = $realtime;
    repeat (18) @(posedge core_clk_out);
    measured = ($realtime - start) / 18.0;
    if (measured < 0.98 * core_period || measured > 1.02 * core_period) begin
      fail($sformatf("after scan_mode fell, the core clock period is %0.4f ns", measured));
    end
    $display("bench: scan bypass, %0d core clock edges in 24 scan cycles, then a %0.4f ns period",
             scan_posedges, measured);
    rst_n = 1'b1;
    restore_filters();
    send(row_beat(2));
    wait_core_release(releases_before);
    core_wait(4);
    core_disturbed = 1'b0;
    wait_sent();
  endtask

  // DR-8: the PLL enable dropped and restored in mid-traffic
  task automatic test_pll();
    power_up();
    for (int slot = 0; slot < 4; slot++) begin
      write_region(16 * slot, 3, 203);
      set_filter(slot, 16 * slot, 3, slot[0]);
      push(slot);
    end
    offer_percent = 100;
    ready_percent = 100;
    wait_sent();
    for (int round = 0; round < 3; round++) begin
      ready_percent = (round == 1) ? 0 : 60;
      offer_rows(100 + random_below(200));
      core_reset_episode(CAUSE_PLL, 0.0, round != 2);
      ready_percent = 100;
      traffic(200);
      drain();
    end
    ready_percent = 60;
    offer_rows(150);
    scan_bypass_episode();
    ready_percent = 100;
    traffic(200);
    drain();
  endtask

  // the learned order decides throughput
  // Filters 4 and up read zero words and never pass. Ordinary rows pass filters 0 to 3, so
  // they need five probes in slot order and one under the learned order. Sampled rows give
  // filters 2 and 3 a count of 16 in a window of 20, with filter 0 at 10 between them and
  // the zero counts, so a compare that lost count bit 4 of either would break the order.
  function automatic logic [BEAT_BITS-1:0] order_beat();
    logic [BEAT_BITS-1:0] beat;
    longint number;
    longint index;
    logic [SLOTS-1:0] want;
    beat = row_beat(2);
    for (int row = 0; row < 2; row++) begin
      number = planner.row_number + row;
      want = '1;
      if (number % SAMPLE_INTERVAL == 0) begin
        index = planner.sample_number % 20;
        want[0] = (index % 2 == 0);
        want[2] = (index % 5 != 4);
        want[3] = (index % 5 != 0);
      end
      beat[128*row +: 128] = key_pair(SLOTS'(15), want);
    end
    return beat;
  endfunction

  task automatic test_order();
    longint rows_start;
    longint cycles_start;
    real slot_rate;
    real learned_rate;

    power_up();
    write_region(0, 3, 203);
    write_region(8, 0, 0);
    for (int slot = 0; slot < SLOTS; slot++) set_filter(slot, (slot < 4) ? 0 : 8, (slot < 4) ? 3 : 0, slot >= 4);
    set_window(20);
    for (int slot = 0; slot < SLOTS; slot++) push(slot);
    offer_percent = 100;
    ready_percent = 100;
    wait_sent();

    // slot order until the first window closes
    rows_start = rows_accepted;
    cycles_start = core_cycles;
    while (planner.windows_closed == 0) send_limited(order_beat(), 8);
    wait_sent();
    slot_rate = real'(rows_accepted - rows_start) / real'(core_cycles - cycles_start);
    repeat (300) send_limited(order_beat(), 8);

    // learned order
    rows_start = rows_accepted;
    cycles_start = core_cycles;
    for (int cycle = 0; cycle < 1500; cycle++) begin
      while (beat_queue.size() < 8) send(order_beat());
      @(negedge core_clk_out);
    end
    learned_rate = real'(rows_accepted - rows_start) / real'(core_cycles - cycles_start);
    $display("bench: %0.4f rows a core cycle in slot order, %0.4f under the learned order, %0d windows closed",
             slot_rate, learned_rate, planner.windows_closed);
    if (learned_rate < 2.0) fail($sformatf("%0.4f rows a core cycle under the learned order, below 2.0", learned_rate));
    drain();
    order_change_waits();
  endtask

  // the shared cases, against the case files and the bench's own model
  task automatic load_case(string path_in, string path_out);
    int file;
    int lines;
    string line;
    logic [BEAT_BITS-1:0] beat;
    logic [3:0] digit;

    file = $fopen(path_in, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path_in));
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      lines++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || line[0] == "#") continue;
      if (line.len() != BEAT_BITS / 4 || $sscanf(line, "%h", beat) != 1) begin
        fail($sformatf("%s line %0d is not a beat of 72 hex digits", path_in, lines));
        continue;
      end
      send(beat);
    end
    $fclose(file);

    file = $fopen(path_out, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path_out));
      return;
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      lines++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() != 1 || $sscanf(line, "%h", digit) != 1 || digit > 3) begin
        fail($sformatf("%s line %0d is not a verdict digit", path_out, lines));
        continue;
      end
      case_expected.push_back(digit[1:0]);
    end
    $fclose(file);
  endtask

  task automatic test_cases();
    string directory;
    string list;
    string names [$];
    int start;

    if (!$value$plusargs("case_dir=%s", directory)) directory = "tests/cases";
    if (!$value$plusargs("cases=%s", list)) begin
      fail("no +cases list given");
      return;
    end
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end

    power_up();
    foreach (names[number]) begin
      int resets_before;
      int releases_before;
      int owed;

      // every case starts from a core reset
      resets_before = core_resets;
      releases_before = core_releases;
      core_disturbed = 1'b1;
      rst_n = 1'b0;
      #(10.0 * core_period);
      rst_n = 1'b1;
      wait_core_reset(resets_before);
      case_expected.delete();
      load_case({directory, "/", names[number], ".in"}, {directory, "/", names[number], ".out"});
      owed = case_expected.size();
      replaying = 1'b1;
      wait_core_release(releases_before);
      core_wait(4);
      core_disturbed = 1'b0;
      offer_percent = 60 + random_below(41);
      ready_percent = 60 + random_below(41);
      drain();
      if (case_expected.size() > 0) fail($sformatf("%s: %0d of %0d verdict beats never came", names[number],
                                                   case_expected.size(), owed));
      replaying = 1'b0;
      $display("bench: case %s, %0d verdict beats checked", names[number], owed - case_expected.size());
    end
  endtask

  // keys steered filter by filter, on the planner's configuration
  // H3 is linear, so a key's hash is the XOR of one table entry for each of its eight bytes.
  logic [31:0] h3_bytes [8][256];
  bit h3_bytes_ready = 1'b0;

  function automatic logic [31:0] fast_h3(logic [63:0] key);
    logic [31:0] result;
    if (!h3_bytes_ready) begin
      for (int position = 0; position < 8; position++) begin
        for (int value = 0; value < 256; value++) begin
          h3_bytes[position][value] = bfp_ref_model::h3(64'(value) << (8 * position));
        end
      end
      h3_bytes_ready = 1'b1;
    end
    result = '0;
    for (int position = 0; position < 8; position++) result ^= h3_bytes[position][key[8*position +: 8]];
    return result;
  endfunction

  function automatic logic [SLOTS-1:0] filter_results(logic [63:0] key0, logic [63:0] key1);
    logic [31:0] column_hash [2];
    logic [31:0] hash;
    logic [7:0] mask;
    logic [63:0] word;
    logic [SLOTS-1:0] results;
    column_hash[0] = fast_h3(key0);
    column_hash[1] = fast_h3(key1);
    for (int slot = 0; slot < SLOTS; slot++) begin
      hash = column_hash[planner.column[slot]] ^ planner.seed_hash[slot];
      mask = (planner.size_code[slot] >= 8) ? 8'hff : 8'((9'd1 << planner.size_code[slot]) - 9'd1);
      word = planner.words[hash[2:0]][8'(planner.base[slot] + (hash[10:3] & mask))];
      results[slot] = word[hash[16:11]] & word[hash[22:17]] & word[hash[28:23]];
    end
    return results;
  endfunction

  function automatic logic [127:0] steered_keys(logic [SLOTS-1:0] want);
    logic [63:0] key0;
    logic [63:0] key1;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      key0 = next_random();
      key1 = next_random();
      if (filter_results(key0, key1) == want) return {key1, key0};
    end
    fail($sformatf("no key found for filter results %b", want));
    return {key1, key0};
  endfunction

  // every slot pushed and sized apart, window counts at the threshold, then banks crowded
  // Each window gives every filter a count of exactly T or T + 1, so one wrong per-filter result
  // of a sampled row flips that filter's enable. Half the ordinary rows fail exactly one filter,
  // so the flip shows in their verdicts.
  int slot_sizes [7] = '{3, 12, 0, 7, 1, 6, 5};
  logic [SLOTS-1:0] window_plan [8];

  task automatic plan_window(longint window_number);
    for (int sample = 0; sample < 8; sample++) window_plan[sample] = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int passes;
      int order [8];
      passes = ((slot + window_number) % 2 == 0) ? 4 : 5;
      foreach (order[index]) order[index] = index;
      for (int index = 7; index > 0; index--) begin
        int other;
        int held;
        other = random_below(index + 1);
        held = order[index];
        order[index] = order[other];
        order[other] = held;
      end
      for (int index = 0; index < passes; index++) window_plan[order[index]][slot] = 1'b1;
    end
  endtask

  function automatic logic [BEAT_BITS-1:0] threshold_beat();
    logic [BEAT_BITS-1:0] beat;
    longint number;
    logic [SLOTS-1:0] want;
    beat = row_beat(2);
    for (int row = 0; row < 2; row++) begin
      number = planner.row_number + row;
      want = '1;
      if (number % SAMPLE_INTERVAL == 0) begin
        want = window_plan[planner.sample_number % 8];
      end else if (chance(50)) begin
        want[random_below(SLOTS)] = 1'b0;
      end
      beat[128*row +: 128] = steered_keys(want);
    end
    return beat;
  endfunction

  task automatic set_banked_filter(int slot, int base = 0, bit column = 1'b0);
    logic [63:0] seed;
    logic [31:0] hash;
    do begin
      seed = next_random();
      hash = fast_h3(seed);
    end while (hash[2:0] != 3'd0);
    filter_seed[slot] = seed;
    filter_base[slot] = 8'(base);
    filter_size[slot] = 4'd0;
    filter_column[slot] = column;
    send(config_beat(OP_SET_SEED, 4'(slot), 3'd0, 8'd0, seed));
    send(config_beat(OP_SET_FILTER, 4'(slot), 3'd0, 8'd0, {51'd0, column, 4'd0, 8'(base)}));
  endtask

  function automatic logic [63:0] key_in_bank(int bank);
    logic [63:0] key;
    logic [31:0] hash;
    do begin
      key = next_random();
      hash = fast_h3(key);
    end while (hash[2:0] != 3'(bank));
    return key;
  endfunction

  // rows whose probes all go to bank 4: ordinary rows fail slot 1 alone, sampled rows pass all
  localparam int EXIT_CYCLES = 3300;
  localparam real EXIT_SHARE = 0.995;

  function automatic logic [BEAT_BITS-1:0] early_exit_beat();
    logic [BEAT_BITS-1:0] beat;
    logic [SLOTS-1:0] want;
    logic [63:0] key;
    beat = row_beat(2);
    for (int row = 0; row < 2; row++) begin
      want = '1;
      if ((planner.row_number + row) % SAMPLE_INTERVAL != 0) want[1] = 1'b0;
      key = key_in_bank(4);
      for (int attempt = 0; attempt < 100000 && filter_results(key, 64'd0) != want; attempt++) key = key_in_bank(4);
      if (filter_results(key, 64'd0) != want) fail($sformatf("no key in bank 4 found for filter results %b", want));
      beat[128*row +: 64] = key;
    end
    return beat;
  endfunction

  task automatic test_slots();
    longint rows_start;
    longint cycles_start;
    longint window_number;
    real rate;
    real port_limit;
    logic [63:0] exit_word;
    longint first_row;
    longint first_verdict;
    longint rows_end;
    longint sampled_rows;
    longint probes;
    logic [BEAT_BITS-1:0] beat;

    power_up();
    write_region(0, 8, 230);
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_filter(slot, random_below(256), slot_sizes[slot % 7], chance(50));
    end
    set_window(8);
    set_threshold(4);
    for (int slot = SLOTS - 1; slot >= 0; slot--) push(slot);
    offer_percent = 100;
    ready_percent = 100;

    // counts on the threshold for 32 windows
    window_number = -1;
    while (planner.windows_closed < 32) begin
      if (planner.sample_number / 8 != window_number) begin
        window_number = planner.sample_number / 8;
        plan_window(window_number);
      end
      send_limited(threshold_beat(), 8);
    end
    traffic(300);
    wait_sent();
    $display("bench: %0d windows closed on the threshold, %0d enable vectors changed",
             planner.windows_closed, planner.enable_changes);

    // Every filter reads word 0 on column 0 with a seed hash that keeps the key's bank, so each
    // row probes one bank seven times. Rows go to banks 5, 6 and 7 alike, so two of the three
    // nearly always have a probe waiting and both ports of a lane should be busy. A grant that
    // keeps favouring fixed banks leaves ports idle and falls below the bar.
    for (int bank = 0; bank < BANKS; bank++) send(config_beat(OP_WRITE_WORD, 4'd0, 3'(bank), 8'd0, '1));
    for (int slot = 0; slot < SLOTS; slot++) set_banked_filter(slot);
    set_threshold(16'hffff);
    push(0);
    wait_sent();
    for (int cycle = 0; cycle < 3300; cycle++) begin
      while (beat_queue.size() < 8) begin
        beat = row_beat(2);
        beat[63:0] = key_in_bank(5 + random_below(3));
        beat[191:128] = key_in_bank(5 + random_below(3));
        send(beat);
      end
      if (cycle == 300) begin
        rows_start = rows_accepted;
        cycles_start = core_cycles;
      end
      @(negedge core_clk_out);
    end
    rate = real'(rows_accepted - rows_start) / real'(core_cycles - cycles_start);
    port_limit = real'(2 * LANES) / real'(SLOTS);
    $display("bench: %0.4f rows a core cycle with three banks busy, %0.1f%% of the port limit of %0.4f",
             rate, 100.0 * rate / port_limit, port_limit);
    if (rate < 0.95 * port_limit) begin
      fail($sformatf("%0.4f rows a core cycle with three banks busy, below 95%% of the port limit", rate));
    end
    drain();

    // Every probe now goes to bank 4, whose word 0 has a few zeros. Ordinary rows fail slot 1 and
    // pass the rest, so under the slot order they need two probes, and sampled rows need seven. The
    // rows ask for a little more than bank 4 of each lane can read at one word a cycle, so a context
    // that kept probing after a failure would show as a rate below the bar.
    set_window(16'hffff);
    do exit_word = random_word(243); while ($countones(exit_word) > 60);
    send(config_beat(OP_WRITE_WORD, 4'd0, 3'd4, 8'd0, exit_word));
    push(0);
    wait_sent();

    // Rows are counted as their verdicts leave, because the queues ahead of the lanes fill slowly.
    first_row = model.row_number;
    first_verdict = verdicts_taken;
    for (int cycle = 0; cycle < EXIT_CYCLES; cycle++) begin
      while (beat_queue.size() < 8) send(early_exit_beat());
      if (cycle == 300) begin
        rows_start = first_row + 2 * (verdicts_taken - first_verdict);
        cycles_start = core_cycles;
      end
      @(negedge core_clk_out);
    end
    rows_end = first_row + 2 * (verdicts_taken - first_verdict);
    sampled_rows = (rows_end + SAMPLE_INTERVAL - 1) / SAMPLE_INTERVAL
                 - (rows_start + SAMPLE_INTERVAL - 1) / SAMPLE_INTERVAL;
    probes = 2 * (rows_end - rows_start - sampled_rows) + SLOTS * sampled_rows;
    rate = real'(probes) / real'(core_cycles - cycles_start);
    $display("bench: %0.4f probes a core cycle with bank 4 alone busy, %0.1f%% of the %0d reads a cycle of the lanes' bank 4",
             rate, 100.0 * rate / real'(LANES), LANES);
    if (rate < EXIT_SHARE * real'(LANES)) begin
      fail($sformatf("%0.4f probes a core cycle with bank 4 alone busy, below %0.1f%% of %0d",
                     rate, 100.0 * EXIT_SHARE, LANES));
    end
    drain();
  endtask

  // sampled rows whose probe waits across an order change
  // Every probe goes to bank 4, so requests wait there. Even windows put filter 6, the only one on
  // key column 1, first in the order, and odd windows restore the slot order. The first samples
  // of an odd window are in the lanes when the even window before it closes, and their column 1
  // keys fail filters 0 to 5, so a probe of those filters on the wrong column rejects the row.
  localparam int ORDER_CHANGES = 6;

  function automatic bit probe_key(int slot, logic [63:0] key);
    logic [31:0] hash;
    logic [7:0] mask;
    logic [63:0] word;
    hash = fast_h3(key) ^ planner.seed_hash[slot];
    mask = (planner.size_code[slot] >= 8) ? 8'hff : 8'((9'd1 << planner.size_code[slot]) - 9'd1);
    word = planner.words[hash[2:0]][8'(planner.base[slot] + (hash[10:3] & mask))];
    return word[hash[16:11]] & word[hash[22:17]] & word[hash[28:23]];
  endfunction

  function automatic logic [63:0] column_key(bit column, logic [SLOTS-1:0] care, logic [SLOTS-1:0] want,
                                             bit others_fail);
    logic [63:0] key;
    bit good;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      key = key_in_bank(4);
      good = 1'b1;
      for (int slot = 0; slot < SLOTS && good; slot++) begin
        if (planner.column[slot] == column) good = !care[slot] || probe_key(slot, key) == want[slot];
        else if (others_fail) good = !probe_key(slot, key);
      end
      if (good) return key;
    end
    fail($sformatf("no key in bank 4 found for results %b on key column %0d", want, column));
    return key;
  endfunction

  // Ordinary rows pass slots 0 and 6 and fail slot 1, so they take two or three probes.
  function automatic logic [127:0] order_change_keys(longint number, longint sample);
    logic [SLOTS-1:0] care;
    logic [SLOTS-1:0] want;
    bit odd_sample;
    care = '1;
    want = '1;
    odd_sample = 1'b0;
    if (number % SAMPLE_INTERVAL == 0) begin
      if ((sample / 8) % 2 == 0) want[SLOTS-1] = 1'b0;
      else odd_sample = 1'b1;
    end else begin
      care = SLOTS'(3) | (SLOTS'(1) << (SLOTS - 1));
      want[1] = 1'b0;
    end
    return {column_key(1'b1, care, want, odd_sample), column_key(1'b0, care, want, 1'b0)};
  endfunction

  task automatic order_change_waits();
    logic [BEAT_BITS-1:0] beat;
    longint closed;

    for (int slot = 0; slot < SLOTS; slot++) begin
      send(config_beat(OP_WRITE_WORD, 4'd0, 3'd4, 8'(100 + slot), random_word(203)));
      set_banked_filter(slot, 100 + slot, slot == SLOTS - 1);
    end
    set_window(8);
    set_threshold(16'hffff);
    for (int slot = 0; slot < SLOTS; slot++) push(slot);
    wait_sent();

    closed = planner.windows_closed;
    while (planner.windows_closed < closed + 2 * ORDER_CHANGES) begin
      longint number;
      longint sample;
      beat = row_beat(2);
      number = planner.row_number;
      sample = planner.sample_number;
      beat[127:0] = order_change_keys(number, sample);
      if (number % SAMPLE_INTERVAL == 0) sample++;
      beat[255:128] = order_change_keys(number + 1, sample);
      send_limited(beat, 8);
    end
    drain();
    $display("bench: %0d windows closed, %0d of them moving filter 6 to the front of the order",
             planner.windows_closed - closed, ORDER_CHANGES);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "all_pass": test_all_pass();
      "config": test_config();
      "backpressure": test_backpressure();
      "window": test_window();
      "resets_alone": test_resets_alone();
      "resets": test_resets();
      "pll": test_pll();
      "order": test_order();
      "cases": test_cases();
      "slots": test_slots();
      default: fail({"unknown test ", test_name});
    endcase
  endtask
