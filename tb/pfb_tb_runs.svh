// Runs of the pfb testbench, one for each +test value

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "spread": run_spread();
      "refresh480": run_refresh(480);
      "refresh256": run_refresh(256);
      "latency": run_latency();
      "returns": run_returns();
      "guard": run_guard();
      "timing": run_timing();
      "core_reset": run_core_reset();
      "registers": run_registers();
      "random": run_random();
      "trace": run_trace();
      default: fail($sformatf("unknown test %s", test));
    endcase
    final_check();
    case (test)
      "refresh480": refresh_verdict(480);
      "refresh256": refresh_verdict(256);
      "returns": returns_verdict();
      "guard": guard_verdict();
      "timing": timing_verdict();
      default: ;
    endcase
  endtask

  // ------------------------------------------------------------------
  // register reads in the background of traffic

  bit background_on = 0;
  bit background_busy = 0;

  task automatic background_reads();
    logic [7:0] choice [$];
    int pick;
    int gap;
    choice = '{A_ID, A_STATUS, A_LATENCY, A_GUARD, A_T_RC, A_T_REFI, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
               8'h16, 8'h17, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h06, 8'h3F};
    while (background_on) begin
      background_busy = 1'b1;
      pick = rng_test.below(choice.size());
      check_read(choice[pick]);
      background_busy = 1'b0;
      gap = rng_test.range(1, 6);
      repeat (gap)
        @(negedge reg_clk);
    end
  endtask

  task automatic start_background();
    background_on = 1'b1;
    fork
      background_reads();
    join_none
  endtask

  task automatic stop_background();
    background_on = 1'b0;
    @(negedge reg_clk);
    while (background_busy)
      @(negedge reg_clk);
  endtask

  // ------------------------------------------------------------------
  // sustained load: one decision a cycle over the 64 banks, memory always ready

  longint sustained_from;
  longint sustained_to;

  task automatic sustained(int pattern);
    start_block();
    setup(480, 40, reset_timing());
    lat_min = 20;
    lat_max = 120;
    all_ready(R_HIGH, 1000);
    dec_pattern = pattern;
    set_enable(1'b1);
    dec_permille = 1000;
    sustained_from = t0 + 1024 + 256;
    sustained_to = sustained_from + 2 * timing.t_refi;
    wait_until(sustained_to + 4);
  endtask

  function automatic real cycles_per_fetch();
    int fetches;
    fetches = 0;
    foreach (transfer_edges[i])
      if (transfer_edges[i] >= sustained_from && transfer_edges[i] < sustained_to)
        fetches++;
    return real'(sustained_to - sustained_from) / real'(fetches > 0 ? fetches : 1);
  endfunction

  task automatic run_workload();
    int best;
    int head;
    sustained(P_ROTATE);
    best = 0;
    head = 0;
    for (int i = 0; i < cell_edges.size(); i++) begin
      while (cell_edges[i] - cell_edges[head] >= 256)
        head++;
      if (i - head + 1 > best)
        best = i - head + 1;
    end
    $display("FIGURE cycles_per_fetch %0.3f", cycles_per_fetch());
    $display("FIGURE peak_cells_per_cycle %0.3f", real'(best) / 256.0);
  endtask

  // the same load with each decision's channel, bank group and bank drawn at random from the seed
  task automatic run_spread();
    sustained(P_RANDOM);
    $display("FIGURE spread_cycles_per_fetch %0.3f", cycles_per_fetch());
  endtask

  // ------------------------------------------------------------------
  // refresh gaps under a load below the fetch rate, fast memory

  task automatic run_refresh(int new_latency);
    longint from_edge;
    start_block();
    wait_edges(20);
    setup(new_latency, 40, reset_timing());
    lat_min = 4;
    lat_max = 20;
    all_ready(R_HIGH, 1000);
    dec_pattern = P_ROTATE;
    set_enable(1'b1);
    wait_until(t0 + 1024);
    from_edge = edge_n + 1;
    dec_every = 2;
    dec_phase = 0;
    dec_permille = 1000;
    wait_until(from_edge + (new_latency >= 480 ? 2 : 1) * timing.t_refi + 600);
    measure_from = from_edge;
  endtask

  longint measure_from = 0;

  function automatic void refresh_verdict(int new_latency);
    int errors;
    int exposed;
    int margin;
    int channel;
    longint t;
    bit near_gap;

    // A decision can miss its fetch only when its channel's gap covers the time it may be fetched in.
    margin = 24;
    errors = 0;
    exposed = 0;
    for (int i = 0; i < taken_edge_list.size(); i++) begin
      t = taken_edge_list[i];
      if (t < measure_from)
        continue;
      channel = taken_channel_list[i];
      near_gap = 1'b0;
      foreach (rise_list[channel][k])
        if (t >= rise_list[channel][k] - timing.t_rc - margin
            && t <= rise_list[channel][k] + timing.t_rfc - (latency - guard) + margin)
          near_gap = 1'b1;
      if (near_gap)
        exposed++;
      if (taken_error_list[i]) begin
        errors++;
        if (new_latency >= 480)
          fail($sformatf("LATENCY %0d: error cell for the decision of edge %0d on channel %0d", new_latency, t,
                         channel));
        else if (!near_gap)
          fail($sformatf("LATENCY %0d: error cell for the decision of edge %0d on channel %0d, away from its gaps",
                         new_latency, t, channel));
      end
    end
    if (errors > exposed)
      fail($sformatf("%0d error cells against a bound of %0d", errors, exposed));
    $display("NOTE LATENCY %0d: %0d error cells after the fetch hold, bound %0d (decisions near a gap)",
             new_latency, errors, exposed);
    for (int c = 0; c < 4; c++)
      if (rise_list[c].size() < (new_latency >= 480 ? 2 : 1))
        fail($sformatf("coverage: channel %0d saw %0d refresh gaps", c, rise_list[c].size()));
  endfunction

  // ------------------------------------------------------------------
  // LATENCY 256, 257 and 480 with a decision every cycle

  task automatic run_latency();
    int values [3];
    values = '{256, 257, 480};
    start_block();
    wait_edges(20);
    lat_min = 10;
    lat_max = 200;
    dec_pattern = P_RANDOM;
    foreach (values[k]) begin
      setup(values[k], 40, reset_timing());
      if (k == 0)
        wait_until(t0 + 1000);
      all_ready(R_RANDOM, 850);
      inject_permille = 15;
      set_enable(1'b1);
      dec_permille = 1000;
      wait_edges(1500);
      stop_and_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // return queue: banks stepping by two, returns near the deadline, one bank's returns, overflow

  task automatic run_probe(int k, int ahead);
    int best;
    longint best_edge;
    longint r;
    longint start;
    if (ahead > 0) begin
      fill_start = 64'h7FFF_FFFF_FFFF;
      scenario = S_FILL;
      wait_edges(latency - 100);
    end
    start = edge_n;
    best = -1;
    best_edge = 0;
    while (best < 0) begin
      foreach (memory.pending[id]) begin
        if (ahead > 0 && int'(memory.pending[id].tag[2:0]) != (fill_bank + 4) % 8)
          continue;
        r = exit_of(memory.pending[id].tag) + 1 - k;
        if (r < edge_n + (ahead > 0 ? 90 : 30))
          continue;
        if (best < 0 || r < best_edge) begin
          best = id;
          best_edge = r;
        end
      end
      if (best < 0) begin
        @(posedge clk);
        if (edge_n - start > 2000) begin
          fail($sformatf("coverage: no request to time a return at LATENCY-%0d", k));
          return;
        end
      end
    end
    probe_id = best;
    probe_tag = memory.pending[best].tag;
    probe_edge = best_edge;
    probe_k = k;
    probe_ahead = ahead;
    probe_sent = 1'b0;
    if (ahead > 0)
      $display("NOTE return at LATENCY-%0d due at edge %0d, %0d requests of bank %0d held", k, best_edge,
               pending_of_bank(fill_bank), fill_bank);
    // The queue grows by one every eighth edge while one bank's returns arrive back to back.
    fill_target = ahead > 0 ? 99 : 0;
    fill_start = best_edge - 56;
    scenario = S_PROBE;
    wait_until(best_edge + 3);
    scenario = S_NONE;
    probe_id = -1;
  endtask

  function automatic int pending_of_bank(int b);
    int count;
    count = 0;
    foreach (memory.pending[id])
      if (int'(memory.pending[id].tag[2:0]) == b && exit_of(memory.pending[id].tag) > edge_n + 16)
        count++;
    return count;
  endfunction

  task automatic run_returns();
    start_block();
    wait_edges(20);
    setup(256, 40, reset_timing());
    all_ready(R_HIGH, 1000);
    dec_pattern = P_ROTATE;
    mem_directed = 1'b1;
    wait_until(t0 + 1000);
    set_enable(1'b1);
    dec_permille = 1000;
    wait_edges(400);

    scenario = S_HOLD;
    wait_edges(200);
    scenario_bank = 0;
    scenario = S_STEP2;
    wait_edges(300);
    scenario = S_NONE;
    $display("NOTE banks stepping by two: %0d returns, %0d edges without a candidate, longest run %0d", step_hits,
             step_misses, step_longest);
    if (step_longest < 24)
      fail("coverage: no run of 24 back-to-back returns stepping by two banks");

    fill_bank = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int k = 6; k >= 2; k--)
        run_probe(k, 0);
    dec_pin_phase = 0;
    dec_permille = 400;
    for (int k = 6; k >= 2; k--)
      run_probe(k, 5);
    dec_pin_phase = -1;
    dec_permille = 1000;

    inject_permille = 150;
    wait_edges(500);
    inject_permille = 0;
    stop_and_idle();

    // Every slot of buffer bank 0 is fetched and its return held, then they all come back to back.
    setup(480, 40, reset_timing());
    mem_directed = 1'b1;
    all_ready(R_HIGH, 1000);
    dec_pattern = P_ROTATE;
    dec_pin_phase = 0;
    dec_every = 1;
    dec_permille = 400;
    fill_bank = 0;
    fill_target = 99;
    fill_start = edge_n + 600;
    scenario = S_FILL;
    set_enable(1'b1);
    while (sb.overflow < 3 && edge_n < fill_start + 1500)
      @(posedge clk);
    scenario = S_NONE;

    for (int k = 6; k >= 2; k--)
      run_probe(k, 5);

    // the queue length at the probe's edge varies with the exit bank; try again where it fell short
    for (int attempt = 0; attempt < 6; attempt++)
      for (int k = 6; k >= 2; k--)
        if (probe_cover[k][1] == 0)
          run_probe(k, 5);
    dec_pin_phase = -1;
  endtask

  function automatic void returns_verdict();
    for (int k = 2; k <= 6; k++) begin
      $display("NOTE return at LATENCY-%0d: %0d with an empty queue, %0d behind five or more, at most %0d ahead", k,
               probe_cover[k][0], probe_cover[k][1], probe_most[k]);
      if (probe_cover[k][0] == 0 || probe_cover[k][1] == 0)
        fail($sformatf("coverage: return at LATENCY-%0d not seen with 0 and 5 queued ahead", k));
    end
    if (sb.younger_first == 0)
      fail("coverage: no younger return was written ahead of an older one");
    if (sb.overflow == 0)
      fail("coverage: the return queue never overflowed");
  endfunction

  // ------------------------------------------------------------------
  // fetch guard: entries that become eligible right at their guard edge

  int guard_fetched [2];
  int guard_dropped [2];

  function automatic logic [63:0] bank_word(int channel, int bank);
    return make_word(channel, bank & 3, bank >> 2);
  endfunction

  function automatic longint free_edge(longint e);
    longint x;
    x = e;
    while (dec_script.exists(x))
      x++;
    return x;
  endfunction

  // The bank's T_RC after the first fetch ends close to the second decision's guard edge.
  task automatic guard_batch_trc();
    longint first_edge [52];
    longint second_edge [52];
    bit scheduled [52];
    int pending_count;
    longint base;
    longint last;
    int i;
    wait_edges(timing.t_rc + 20);
    base = edge_n + 8;
    for (int x = 0; x < 52; x++) begin
      first_edge[x] = base + 2 * x;
      dec_script[first_edge[x]] = bank_word(x % 4, x / 4);
      scheduled[x] = 1'b0;
    end
    pending_count = 52;
    last = 0;
    while (pending_count > 0 && edge_n < base + 600) begin
      @(posedge clk);
      for (int x = 0; x < 52; x++) begin
        i = index_of(first_edge[x]);
        if (scheduled[x] || edge_n <= first_edge[x] || !dec_moved[i] || dec_edge[i] != first_edge[x])
          continue;
        second_edge[x] = free_edge(dec_moved_edge[i] + timing.t_rc - (latency - guard) + (x / 4) - 6);
        if (second_edge[x] <= edge_n + 1)
          second_edge[x] = free_edge(edge_n + 2);
        dec_script[second_edge[x]] = bank_word(x % 4, x / 4);
        scheduled[x] = 1'b1;
        pending_count--;
        if (second_edge[x] > last)
          last = second_edge[x];
      end
    end
    // a first decision dropped by its own guard leaves its experiment out
    if (pending_count > 4)
      fail($sformatf("bench: %0d of 52 guard experiments lost their first fetch", pending_count));
    wait_until(last + latency + 8);
    for (int x = 0; x < 52; x++) begin
      if (!scheduled[x])
        continue;
      i = index_of(second_edge[x]);
      if (dec_presented[i])
        guard_fetched[0]++;
      else
        guard_dropped[0]++;
    end
  endtask

  // The port holds the first request until just before the second decision's guard edge.
  task automatic guard_batch_ready(int batch);
    longint first_edge [4];
    longint second_edge [4];
    longint base;
    int i;
    int offset;
    wait_edges(timing.t_rc + 20);
    base = edge_n + 8;
    for (int c = 0; c < 4; c++) begin
      ready_mode[c] = R_LOW;
      ready_release[c] = 64'h7FFF_FFFF_FFFF;
      first_edge[c] = base + c;
      second_edge[c] = base + 12 + c;
      dec_script[first_edge[c]] = bank_word(c, 0);
      dec_script[second_edge[c]] = bank_word(c, 5);
    end
    wait_until(base + 16);
    for (int c = 0; c < 4; c++) begin
      offset = 10 - (batch * 4 + c);
      ready_release[c] = second_edge[c] + latency - guard - offset;
    end
    wait_until(base + 16 + latency + 8);
    for (int c = 0; c < 4; c++) begin
      i = index_of(second_edge[c]);
      if (dec_presented[i])
        guard_fetched[1]++;
      else
        guard_dropped[1]++;
      ready_mode[c] = R_HIGH;
    end
  endtask

  task automatic run_guard();
    timing_t t;
    int guards [2];
    guards = '{140, 200};
    start_block();
    wait_edges(20);
    lat_min = 4;
    lat_max = 16;
    all_ready(R_HIGH, 1000);
    // long refresh interval, so that no gap falls into an experiment
    t = reset_timing();
    t.t_rc = 127;
    t.t_refi = 16000;
    t.t_rfc = 100;
    foreach (guards[g]) begin
      setup(256, guards[g], t);
      if (g == 0)
        wait_until(t0 + 1000);
      set_enable(1'b1);
      guard_batch_trc();
      stop_and_idle();
    end

    setup(256, 40, reset_timing());
    set_enable(1'b1);
    for (int batch = 0; batch < 4; batch++)
      guard_batch_ready(batch);
  endtask

  function automatic void guard_verdict();
    $display("NOTE guard edge after T_RC: %0d fetched, %0d dropped; behind a held port: %0d fetched, %0d dropped",
             guard_fetched[0], guard_dropped[0], guard_fetched[1], guard_dropped[1]);
    for (int f = 0; f < 2; f++)
      if (guard_fetched[f] == 0 || guard_dropped[f] == 0)
        fail($sformatf("coverage: guard boundary not reached in experiment %0d", f));
  endfunction

  // ------------------------------------------------------------------
  // random timing registers and activate streams

  task automatic run_timing();
    timing_t t;
    int new_latency;
    int new_guard;
    int pattern;
    int mode;
    int permille;
    start_block();
    wait_edges(20);
    lat_min = 4;
    lat_max = 60;
    for (int phase = 0; phase < 6; phase++) begin
      t = reset_timing();
      new_latency = 480;
      if (phase >= 2) begin
        t.t_rrd_s = rng_test.range(1, 5);
        t.t_rrd_l = rng_test.range(2 * t.t_rrd_s + 1, 15);
        t.t_rc = rng_test.range(t.t_rrd_l, 127);
        t.t_faw = rng_test.range(t.t_rrd_l, 63);
        t.t_rfc = rng_test.range(16, 300);
        t.t_refi = rng_test.range(t.t_rfc + t.t_rc + 80, 2000);
        new_latency = rng_test.range(256, 480);
      end
      new_guard = rng_test.range(8, 60);
      setup(new_latency, new_guard, t);
      if (phase == 0)
        wait_until(t0 + 1000);
      for (int c = 0; c < 4; c++)
        hot_bank[c] = rng_test.below(16);
      dec_channel = rng_test.below(4);
      case (phase)
        0: begin
          pattern = P_SAMEBANK;
          dec_channel = -1;
          mode = R_HIGH;
        end
        1: begin
          pattern = P_ONECHANNEL;
          mode = R_RANDOM;
        end
        2: begin
          pattern = P_GROUPS;
          mode = R_HIGH;
        end
        3: begin
          pattern = P_GROUPS;
          mode = R_RANDOM;
        end
        4: begin
          pattern = P_ONECHANNEL;
          mode = R_HIGH;
        end
        5: begin
          pattern = P_SAMEBANK;
          dec_channel = -1;
          mode = R_STALLS;
        end
        default: begin
          pattern = P_HOTSPOT;
          mode = R_RANDOM;
        end
      endcase
      dec_pattern = pattern;
      permille = rng_test.range(300, 900);
      all_ready(mode, permille);
      stall_min = 20;
      stall_max = 200;
      stall_permille = 5;
      $display("NOTE timing phase %0d: T_RC %0d T_RRD_S %0d T_RRD_L %0d T_FAW %0d T_REFI %0d T_RFC %0d LATENCY %0d",
               phase, timing.t_rc, timing.t_rrd_s, timing.t_rrd_l, timing.t_faw, timing.t_refi, timing.t_rfc,
               latency);
      set_enable(1'b1);
      dec_permille = 1000;
      wait_edges(1000);
      stop_and_idle();
    end
    short_spacings();
    for (int c = 0; c < 3; c++)
      start_past_stop(c);
  endtask

  // Spacing values of 4 or less act as 4. Every bank of every channel in turn gets a burst of decisions
  // with no other bank waiting, so the channel must activate that bank at every fourth edge.
  localparam int BURST = 6;
  int spacing_pairs [4][16];

  task automatic short_spacings();
    timing_t t;
    longint start;
    int previous;
    int fewest;
    t = reset_timing();
    t.t_rc = rng_test.range(1, 4);
    t.t_rrd_s = rng_test.range(1, 4);
    t.t_rrd_l = rng_test.range(1, 4);
    t.t_faw = rng_test.range(1, 4);
    // a new T_REFI restarts the gaps, and the first one falls well after this phase
    t.t_refi = 16000;
    t.t_rfc = rng_test.range(100, 300);
    setup(480, 40, t);
    all_ready(R_HIGH, 1000);
    dec_pattern = P_SAMEBANK;
    $display("NOTE short spacings: T_RC %0d T_RRD_S %0d T_RRD_L %0d T_FAW %0d", timing.t_rc, timing.t_rrd_s,
             timing.t_rrd_l, timing.t_faw);
    set_enable(1'b1);
    for (int c = 0; c < 4; c++) begin
      dec_channel = c;
      for (int b = 0; b < 16; b++) begin
        hot_bank[c] = b;
        start = edge_n;
        dec_permille = 1000;
        wait_edges(BURST);
        dec_permille = 0;
        wait_edges(4 * BURST + 16);
        previous = -1;
        foreach (channel_transfers[c][i]) begin
          if (channel_transfers[c][i] <= start)
            continue;
          if (previous >= 0) begin
            spacing_pairs[c][b]++;
            if (channel_transfers[c][i] - channel_transfers[c][previous] != 4)
              fail($sformatf("channel %0d bank %0d: activates at edges %0d and %0d with entries waiting, spacing registers at 4 or less",
                             c, b, channel_transfers[c][previous], channel_transfers[c][i]));
          end
          previous = i;
        end
        foreach (rise_list[c][k])
          if (rise_list[c][k] > start)
            fail("bench: a refresh gap fell into the short spacing phase");
      end
      fewest = spacing_pairs[c][0];
      foreach (spacing_pairs[c][b])
        if (spacing_pairs[c][b] < fewest)
          fewest = spacing_pairs[c][b];
      $display("NOTE short spacings: channel %0d, at least %0d activate pairs checked in each bank", c, fewest);
      if (fewest < BURST - 2)
        fail($sformatf("coverage: a bank of channel %0d had fewer than %0d activate pairs at short spacings", c,
                       BURST - 2));
    end
    stop_and_idle();
  endtask

  // A refresh phase that restarts between the pick stop and its gap: the channel may not transfer in the
  // T_RC edges before the gap, so it stays closed from the enable to the end of the gap. Channel 3 never
  // starts there, since T_REFI must exceed T_RFC + T_RC + 8.
  int past_stop_trials [3];

  task automatic start_past_stop(int c);
    timing_t t;
    int start;
    int block;
    int offset;
    int span;
    int rfc;
    bit found;
    t = reset_timing();
    found = 1'b0;
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      // the phase starts with bit 7 set, span edges before its gap
      block = rng_test.range(2, 7);
      offset = rng_test.below(128);
      start = 256 * block + 128 + offset;
      t.t_rc = rng_test.range(30, 120);
      span = rng_test.range(12, t.t_rc + 2);
      t.t_refi = start + span;
      rfc = (start - (3 - c) * (t.t_refi / 4)) % t.t_refi;
      if (rfc < 0)
        rfc += t.t_refi;
      t.t_rfc = rfc;
      found = rfc >= 16 && rfc <= 1023 && t.t_refi > t.t_rfc + t.t_rc + 8 && t.t_refi != timing.t_refi;
    end
    if (!found) begin
      fail($sformatf("bench: no refresh setting found that starts channel %0d past its pick stop", c));
      return;
    end
    setup(480, 40, t);
    past_stop_trials[c]++;
    $display("NOTE refresh start past the pick stop: channel %0d T_REFI %0d T_RFC %0d T_RC %0d, gap %0d edges after the enable",
             c, timing.t_refi, timing.t_rfc, timing.t_rc, span);
    dec_pattern = P_ONECHANNEL;
    dec_channel = c;
    all_ready(R_HIGH, 1000);
    set_enable(1'b1);
    dec_permille = 1000;
    wait_edges(t.t_rc + t.t_rfc + 200);
    stop_and_idle();
  endtask

  function automatic void timing_verdict();
    for (int c = 0; c < 4; c++)
      $display("NOTE channel %0d: %0d transfers checked", c, jedec[c].transfers);
    for (int c = 0; c < 3; c++)
      if (past_stop_trials[c] == 0)
        fail($sformatf("coverage: channel %0d never started its refresh phase past the pick stop", c));
  endfunction

  // ------------------------------------------------------------------
  // core reset alone in mid-traffic

  task automatic run_core_reset();
    longint reset_end;
    start_block();
    wait_edges(20);
    setup(300, 40, reset_timing());
    lat_min = 50;
    lat_max = 900;
    dec_pattern = P_RANDOM;
    all_ready(R_STALLS, 800);
    stall_min = 100;
    stall_max = 480;
    stall_permille = 2;
    inject_permille = 10;
    wait_until(t0 + 900);
    set_enable(1'b1);
    dec_permille = 800;
    wait_edges(2000);

    // reset in the middle of a read of LATENCY, which reads 300 before and 480 after
    fork
      host(K_RAW, A_LATENCY, '0);
      begin
        wait (reg_req === 1'b1);
        #4;
        dec_force = 1'b1;
        core_reset(25);
        dec_force = 1'b0;
      end
    join
    $display("NOTE read of LATENCY across a core reset gave %0d", raw_value);
    if (!raw_done || (raw_value != 300 && raw_value != 480))
      fail($sformatf("read of LATENCY across a core reset gave 0x%08h", raw_value));
    check_read(A_ID);
    check_read(A_LATENCY);
    check_read(A_CONTROL);

    // Returns for requests taken before the reset still arrive, into reused slots.
    setup(300, 40, reset_timing());
    set_enable(1'b1);
    wait_edges(1000);
    for (logic [7:0] a = A_CNT_FIRST; a <= A_CNT_LAST; a++)
      check_read(a);
    wait_edges(500);

    // a read that starts while the core is in reset, with no decision offered around it
    dec_permille = 0;
    fork
      core_reset(120);
      begin
        wait (rst_n === 1'b0);
        #20;
        host(K_RAW, A_LATENCY, '0);
        reset_end = t0;
        if (!raw_done || raw_value != 480)
          fail($sformatf("read of LATENCY started in the core reset gave 0x%08h, expected 480", raw_value));
        if (raw_ack_edge <= reset_end)
          fail("read started in the core reset acknowledged before the reset ended");
      end
    join
    check_read(A_ID);

    // Returns of requests taken before the reset are still arriving; the block is idle all the same.
    repeat (6) begin
      check_read(A_STATUS);
      wait_edges(60);
    end
    setup(480, 40, reset_timing());
    set_enable(1'b1);
    dec_permille = 800;
    wait_edges(1500);

    // a one-edge reset
    core_reset(1);
    wait_edges(20);
    check_read(A_STATUS);
    setup(300, 40, reset_timing());
    set_enable(1'b1);
    dec_permille = 800;
    wait_edges(1000);

    recovery_sweep();
  endtask

  // ------------------------------------------------------------------
  // core reset swept across the register port's acknowledge

  // The front end raises its request level at R1, the second reg_clk edge after reg_req rises. The clk side
  // sets its acknowledge three clk edges later, and the front end samples it at R2, sees it at R3 and raises
  // reg_ack at R4. A reset that reaches the clk side before R2 clears that acknowledge unseen, and the read
  // is repeated after the reset; a later one finds it answered. The swept read is of CNT_DISABLED_DROPS, which
  // a decision offered while disabled makes nonzero, so its value tells the two cases apart.
  localparam int SWEEP_POINTS = 20;
  int sweep_after [2];
  int sweep_before [2];
  longint sweep_first;
  longint sweep_last;
  string sweep_map;

  task automatic recovery_point(int offset, int length);
    longint r1;
    longint reset_edge;
    int count_before;
    dec_script[free_edge(edge_n + 4)] = make_word(0, 0, 0);
    wait_edges(12);
    count_before = cnt_disabled;
    fork
      host(K_RAW, 8'h1B, '0);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        @(posedge reg_clk);
        r1 = edge_n;
        repeat (offset)
          @(posedge clk);
        core_reset(length);
      end
    join
    reset_edge = t0 - length;
    // the next access starts in the reg_clk cycle after reg_ack falls
    host_push(K_CHECK, A_ID, '0, 1'b1);
    host_wait();
    if (offset == 0)
      sweep_first = reset_edge - r1;
    sweep_last = reset_edge - r1;
    if (!raw_done || (raw_value != 0 && raw_value != count_before))
      fail($sformatf("read of CNT_DISABLED_DROPS with the core reset from edge %0d after R1 gave 0x%08h, expected 0 or %0d",
                     reset_edge - r1, raw_value, count_before));
    else if (raw_value == 0) begin
      sweep_after[length > 8]++;
      sweep_map = {sweep_map, "r"};
    end else begin
      sweep_before[length > 8]++;
      sweep_map = {sweep_map, "a"};
    end
  endtask

  // four phases of reg_clk against clk, each swept over the clk edges from R1 to R3
  task automatic recovery_sweep();
    int length;
    dec_permille = 0;
    for (int phase = 0; phase < 4; phase++) begin
      reg_clk_shift = period_ns / 4.0;
      length = phase % 2 == 0 ? 2 : 30;
      sweep_map = "";
      for (int offset = 0; offset < SWEEP_POINTS; offset++)
        recovery_point(offset, length);
      $display("NOTE reset sweep, phase %0d, reset of %0d edges starting at clk edges %0d to %0d after R1: %s (r repeated, a answered first)",
               phase, length, sweep_first, sweep_last, sweep_map);
    end
    for (int k = 0; k < 2; k++)
      if (sweep_after[k] == 0 || sweep_before[k] == 0)
        fail($sformatf("coverage: %s core resets in the sweep never %s", k ? "long" : "short",
                       sweep_after[k] == 0 ? "repeated a read" : "found a read answered"));
  endtask

  // ------------------------------------------------------------------
  // register port: back-to-back accesses, its own reset, static writes, disabled decisions

  // each access starts in the reg_clk cycle after the previous one ends
  task automatic back_to_back();
    logic [7:0] order [$];
    order = '{A_ID, A_LATENCY, A_GUARD, A_T_RC, A_T_RRD_S, A_T_RRD_L, A_T_FAW, A_T_REFI, A_T_RFC, 8'h03, 8'h1C,
              A_ID, A_CONTROL, 8'hFF, A_T_RC, A_STATUS, 8'h11, 8'h10};
    foreach (order[k])
      host_push(K_CHECK, order[k], '0, k > 0);
    host_wait();
  endtask

  task automatic run_registers();
    start_block();
    wait_edges(20);
    back_to_back();
    setup(256, 40, reset_timing());
    lat_min = 10;
    lat_max = 300;
    dec_pattern = P_RANDOM;
    all_ready(R_RANDOM, 800);
    inject_permille = 10;
    wait_until(t0 + 1000);
    set_enable(1'b1);
    dec_permille = 600;
    wait_edges(300);

    back_to_back();
    read_all_registers();

    // static registers are ignored while enabled
    reg_wr(A_LATENCY, 300);
    reg_wr(A_GUARD, 77);
    reg_wr(A_T_RC, 60);
    check_read(A_LATENCY);
    check_read(A_GUARD);
    check_read(A_T_RC);

    // register port reset during an access, with traffic going on
    fork
      host(K_RAW, A_ID, '0);
      begin
        wait (reg_req === 1'b1);
        @(negedge reg_clk);
        reg_reset(3);
      end
    join
    if (raw_done && raw_value !== ID_VALUE)
      fail($sformatf("read of ID before the port reset gave 0x%08h", raw_value));

    // an access in the first cycle after the port reset
    host(K_PORT_RESET, A_ID, 32'd4);
    if (!raw_done || raw_value !== ID_VALUE)
      fail($sformatf("read in the first cycle after the port reset gave 0x%08h", raw_value));
    reg_wr(A_CONTROL, 32'h1);
    start_background();
    wait_edges(1000);
    stop_background();

    // disabled with decisions still offered, then a static write before the block is idle
    set_enable(1'b0);
    wait_edges(40);
    reg_wr(A_LATENCY, 300);
    check_read(A_LATENCY);
    wait_edges(200);
    drain();

    // decisions offered while disabled are dropped and leave the block idle
    dec_permille = 500;
    wait_edges(40);
    check_read(A_STATUS);
    reg_wr(A_LATENCY, 300);
    check_read(A_LATENCY);
    check_read(A_STATUS);
    dec_permille = 0;
    wait_edges(40);

    // range and field checks while disabled and idle
    reg_wr(A_LATENCY, 255);
    reg_wr(A_LATENCY, 481);
    reg_wr(A_LATENCY, 511);
    reg_wr(A_LATENCY, 0);
    check_read(A_LATENCY);
    reg_wr(A_LATENCY, 480);
    check_read(A_LATENCY);
    reg_wr(A_LATENCY, 256);
    check_read(A_LATENCY);
    reg_wr(A_GUARD, 32'h1FF);
    check_read(A_GUARD);
    reg_wr(A_GUARD, 32'hFFFF_FF28);
    check_read(A_GUARD);
    reg_wr(A_T_RC, 32'hFFFF_FFB3);
    check_read(A_T_RC);
    reg_wr(A_T_RC, 51);
    reg_wr(A_ID, 32'h0);
    reg_wr(A_STATUS, 32'h3);
    reg_wr(8'h11, 32'h0);
    reg_wr(8'h03, 32'hFFFF_FFFF);
    reg_wr(8'h1C, 32'hFFFF_FFFF);
    for (logic [7:0] a = 8'h00; a < 8'h20; a++)
      if (!is_counter(a))
        check_read(a);
    check_read(8'h80);
    check_read(8'hFF);

    // a write issued entirely near_gap the port reset is not carried out
    fork
      reg_reset(6);
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_write = 1'b1;
        reg_addr = A_GUARD;
        reg_wdata = 32'd77;
        reg_req = 1'b1;
        repeat (2)
          @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join
    wait_edges(40);
    check_read(A_GUARD);

    reg_wr(A_CONTROL, 32'hFFFF_FFFF);
    check_read(A_CONTROL);
    dec_permille = 600;
    all_ready(R_STALLS, 800);
    start_background();
    wait_edges(1000);
    stop_background();
  endtask

  // ------------------------------------------------------------------
  // random traffic, ready and return behaviour

  task automatic run_random();
    timing_t t;
    int patterns [6];
    bit new_timing;
    int new_latency;
    int new_guard;
    int pick;
    int edges;
    int reset_edges;
    patterns = '{P_ROTATE, P_RANDOM, P_SAMEBANK, P_ONECHANNEL, P_GROUPS, P_HOTSPOT};
    start_block();
    wait_edges(20);
    for (int phase = 0; phase < 3; phase++) begin
      t = reset_timing();
      new_timing = rng_test.chance(500);
      if (new_timing) begin
        t.t_rc = rng_test.range(30, 90);
        t.t_rrd_s = rng_test.range(1, 4);
        t.t_rrd_l = rng_test.range(2 * t.t_rrd_s + 1, 12);
        t.t_faw = rng_test.range(t.t_rrd_l, 40);
        t.t_rfc = rng_test.range(50, 400);
        t.t_refi = rng_test.range(t.t_rfc + t.t_rc + 80, 3000);
      end
      // The guard is drawn before LATENCY to keep the stimulus that Verilator gave each seed.
      new_guard = rng_test.range(10, 80);
      new_latency = rng_test.range(256, 480);
      setup(new_latency, new_guard, t);
      if (phase == 0)
        wait_until(t0 + 1000);
      pick = rng_test.below(6);
      dec_pattern = patterns[pick];
      dec_channel = rng_test.below(4);
      for (int c = 0; c < 4; c++) begin
        hot_bank[c] = rng_test.below(16);
        ready_mode[c] = rng_test.range(R_HIGH, R_STALLS);
        ready_permille[c] = rng_test.range(200, 950);
      end
      stall_min = 50;
      stall_max = 480;
      stall_permille = rng_test.range(1, 6);
      lat_min = rng_test.range(2, 40);
      lat_max = rng_test.range(lat_min + 10, 900);
      inject_permille = rng_test.range(0, 40);
      $display("NOTE random phase %0d: pattern %0d LATENCY %0d guard %0d return latency %0d to %0d", phase,
               dec_pattern, latency, guard, lat_min, lat_max);
      set_enable(1'b1);
      dec_permille = rng_test.range(200, 1000);
      start_background();
      wait_edges(1200);
      stop_background();
      set_enable(1'b0);
      edges = rng_test.range(50, 300);
      wait_edges(edges);
      set_enable(1'b1);
      if (seed % 2 == 0 && phase == 1) begin
        edges = rng_test.range(200, 600);
        wait_edges(edges);
        reset_edges = rng_test.range(2, 40);
        core_reset(reset_edges);
        wait_edges(20);
        new_guard = rng_test.range(10, 80);
        new_latency = rng_test.range(256, 480);
        setup(new_latency, new_guard, reset_timing());
        set_enable(1'b1);
      end
      wait_edges(900);
      stop_and_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // short traced run for the reference model

  task automatic run_trace();
    start_block();
    wait_edges(20);
    setup(480, 40, reset_timing());
    lat_min = 8;
    lat_max = 300;
    all_ready(R_HIGH, 1000);
    dec_pattern = P_ROTATE;
    dec_pin_phase = 0;
    mem_directed = 1'b1;
    fill_bank = 0;
    wait_until(t0 + 1000);
    set_enable(1'b1);
    dec_permille = 400;
    wait_edges(300);

    // returns timed against their exit, with an empty queue and behind one bank's returns
    for (int k = 6; k >= 2; k--)
      run_probe(k, 0);
    run_probe(5, 5);
    run_probe(3, 5);

    // one bank's returns back to back until the queue overflows
    fill_target = 99;
    fill_start = edge_n + latency;
    scenario = S_FILL;
    while (sb.overflow < 2 && edge_n < fill_start + 600)
      @(posedge clk);
    scenario = S_NONE;

    // stale, duplicate and unexpected returns, and a port that stalls
    dec_pin_phase = -1;
    dec_pattern = P_HOTSPOT;
    inject_permille = 100;
    all_ready(R_STALLS, 850);
    stall_min = 30;
    stall_max = 300;
    stall_permille = 4;
    wait_edges(800);
  endtask
