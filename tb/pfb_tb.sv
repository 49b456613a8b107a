// Self-checking top-level testbench of pfb
`timescale 1ns/1ps

module pfb_tb;
  import pfb_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5046_4201;
  localparam int SMALLEST_WINDOW = 48;
  localparam int RETURN_BOUND = 1023;
  localparam int READY_BOUND = 500;
  localparam longint WATCHDOG_EDGES = 60000;

  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_LATENCY = 8'h04;
  localparam logic [7:0] A_GUARD = 8'h05;
  localparam logic [7:0] A_T_RC = 8'h08;
  localparam logic [7:0] A_T_RRD_S = 8'h09;
  localparam logic [7:0] A_T_RRD_L = 8'h0A;
  localparam logic [7:0] A_T_FAW = 8'h0B;
  localparam logic [7:0] A_T_REFI = 8'h0C;
  localparam logic [7:0] A_T_RFC = 8'h0D;
  localparam logic [7:0] A_CNT_FIRST = 8'h10;
  localparam logic [7:0] A_CNT_LAST = 8'h1B;

  // decision patterns
  localparam int P_ROTATE = 0;
  localparam int P_RANDOM = 1;
  localparam int P_SAMEBANK = 2;
  localparam int P_ONECHANNEL = 3;
  localparam int P_GROUPS = 4;
  localparam int P_HOTSPOT = 5;

  // ready behaviours
  localparam int R_HIGH = 0;
  localparam int R_RANDOM = 1;
  localparam int R_STALLS = 2;
  localparam int R_LOW = 3;

  // directed return scenarios
  localparam int S_NONE = 0;
  localparam int S_STEP2 = 1;
  localparam int S_FILL = 2;
  localparam int S_PROBE = 3;
  localparam int S_HOLD = 4;

  // ------------------------------------------------------------------
  // ports and clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic dec_valid = 1'b0;
  logic [63:0] dec_data = '0;
  logic [3:0] mem_valid;
  logic [3:0] mem_ready = '0;
  logic [3:0] mem_refresh;
  logic [26:0] mem_addr [4];
  logic [10:0] mem_tag [4];
  logic mem_ret_valid = 1'b0;
  logic [10:0] mem_ret_tag = '0;
  logic [511:0] mem_ret_data = '0;
  logic cell_valid;
  logic cell_error;
  logic [63:0] cell_desc;
  logic [511:0] cell_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pfb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .mem0_valid   (mem_valid[0]),
    .mem0_ready   (mem_ready[0]),
    .mem0_addr    (mem_addr[0]),
    .mem0_tag     (mem_tag[0]),
    .mem0_refresh (mem_refresh[0]),
    .mem1_valid   (mem_valid[1]),
    .mem1_ready   (mem_ready[1]),
    .mem1_addr    (mem_addr[1]),
    .mem1_tag     (mem_tag[1]),
    .mem1_refresh (mem_refresh[1]),
    .mem2_valid   (mem_valid[2]),
    .mem2_ready   (mem_ready[2]),
    .mem2_addr    (mem_addr[2]),
    .mem2_tag     (mem_tag[2]),
    .mem2_refresh (mem_refresh[2]),
    .mem3_valid   (mem_valid[3]),
    .mem3_ready   (mem_ready[3]),
    .mem3_addr    (mem_addr[3]),
    .mem3_tag     (mem_tag[3]),
    .mem3_refresh (mem_refresh[3]),
    .mem_ret_valid(mem_ret_valid),
    .mem_ret_tag  (mem_ret_tag),
    .mem_ret_data (mem_ret_data),
    .cell_valid   (cell_valid),
    .cell_error   (cell_error),
    .cell_desc    (cell_desc),
    .cell_data    (cell_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  string test;
  longint unsigned seed;
  bit trace = 0;
  real period_ns;

  // The register clock runs at 10 ns from a 3.3 ns offset, so its phase against clk drifts.
  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  // A test may stretch one low phase of reg_clk to move it against clk.
  real reg_clk_shift = 0.0;

  initial begin
    #3.3;
    forever begin
      reg_clk = ~reg_clk;
      if (reg_clk) begin
        #5.0;
      end else begin
        #(5.0 + reg_clk_shift);
        reg_clk_shift = 0.0;
      end
    end
  end

  longint edge_n = 0;
  always @(posedge clk)
    edge_n = edge_n + 1;

  // ------------------------------------------------------------------
  // bench state

  Random rng_dec;
  Random rng_ready;
  Random rng_mem;
  Random rng_test;
  Memory memory;
  ReturnPath sb;
  JedecChecker jedec [4];

  // register mirror
  int latency = 0;
  int guard = 0;
  timing_t timing;
  bit enable_now = 0;

  // enable switch windows: decisions between the request and the acknowledge are resolved from the cells
  typedef struct {
    bit to_value;
    longint req_edge;
    longint ack_edge;
    bit acked;
    longint last_old;
    longint first_new;
    int unresolved;
    int epoch;
  } switch_t;
  switch_t switches [$];
  int open_switch = -1;

  // epoch bookkeeping (one epoch per core reset)
  int epoch = 0;
  bit epoch_live = 0;
  longint t0;
  bit reset_before = 1'b1;
  longint first_check_edge = 3;

  typedef struct {
    longint t0;
    longint last_edge;
    int first_switch;
    bit [3:0] level [$];
    int group_start [$];
    timing_t group_timing [$];
  } epoch_record_t;
  epoch_record_t record;

  // decisions by tag index
  longint dec_edge [2048];
  logic [63:0] dec_word [2048];
  int dec_state [2048];
  int dec_switch [2048];
  bit dec_presented [2048];
  bit dec_moved [2048];
  longint dec_moved_edge [2048];

  // per-epoch counts
  int cnt_decisions = 0;
  int cnt_cells = 0;
  int cnt_errors = 0;
  int cnt_fetches = 0;
  int cnt_late_accepts = 0;
  int cnt_disabled = 0;
  int cnt_presented = 0;
  int unsure_open = 0;
  int occupancy = 0;
  int occupancy_peak = 0;

  // request port outputs at the edge before
  logic [3:0] last_valid;
  logic [26:0] last_addr [4];
  logic [10:0] last_tag [4];
  longint shown_edge [4];
  longint last_busy_edge = 0;

  bit return_before_valid = 0;
  logic [10:0] return_before_tag;
  logic [511:0] return_before_data;

  cell_expect_t cell_next;
  cell_expect_t cell_now;

  // run-wide figures
  longint taken_edge_list [$];
  int taken_channel_list [$];
  bit taken_error_list [$];
  longint rise_list [4][$];
  longint transfer_edges [$];
  longint channel_transfers [4][$];
  longint cell_edges [$];

  // ------------------------------------------------------------------
  // knobs set by the tests

  int dec_permille = 0;
  int dec_every = 1;
  int dec_phase = 0;
  int dec_pattern = P_ROTATE;
  int dec_channel = 0;
  bit dec_force = 1'b0;
  int dec_pin_phase = -1;
  logic [63:0] dec_script [longint];
  longint dec_counter = 0;
  int hot_bank [4];
  longint dec_last_offer = 0;

  int ready_mode [4];
  int ready_permille [4];
  int stall_left [4];
  int stall_min = 50;
  int stall_max = 480;
  int stall_permille = 3;
  longint ready_release [4];

  int lat_min = 8;
  int lat_max = 64;
  bit mem_directed = 1'b0;
  int inject_permille = 0;
  int core_reset_left = 0;
  bit bound_reported = 0;

  int scenario = S_NONE;
  int scenario_bank = 0;
  int fill_target = 0;
  int fill_bank = 0;
  longint fill_start = 0;
  int step_hits = 0;
  int step_misses = 0;
  int step_run = 0;
  int step_longest = 0;
  int probe_id = -1;
  logic [10:0] probe_tag;
  longint probe_edge = 0;
  int probe_k = 0;
  int probe_ahead = 0;
  bit probe_sent = 0;
  int probe_cover [2:6][2];
  int probe_most [2:6];
  logic [10:0] sent_tags [$];
  logic [511:0] sent_data [$];

  // ------------------------------------------------------------------
  // helpers

  function automatic int slot_of(longint e);
    longint d;
    d = (e - t0) % 512;
    if (d < 0)
      d += 512;
    return int'(d);
  endfunction

  function automatic int index_of(longint e);
    longint d;
    d = (e - t0) % 2048;
    if (d < 0)
      d += 2048;
    return int'(d);
  endfunction

  function automatic timing_t reset_timing();
    timing_t t;
    t.t_rc = 51;
    t.t_rrd_s = 3;
    t.t_rrd_l = 6;
    t.t_faw = 24;
    t.t_refi = 8580;
    t.t_rfc = 385;
    return t;
  endfunction

  function automatic logic [63:0] make_word(int channel, int group, int bank);
    logic [63:0] w;
    w = rng_dec.next();
    w[1:0] = 2'(channel);
    w[3:2] = 2'(group);
    w[5:4] = 2'(bank);
    w[42:36] = 7'(rng_dec.range(1, 64));
    return w;
  endfunction

  function automatic logic [63:0] next_word();
    longint i;
    int channel;
    int group;
    int bank;
    bit hot;
    i = dec_counter;
    dec_counter++;
    case (dec_pattern)
      P_RANDOM: begin
        channel = rng_dec.below(4);
        group = rng_dec.below(4);
        bank = rng_dec.below(4);
      end
      P_SAMEBANK: begin
        channel = dec_channel < 0 ? int'(i % 4) : dec_channel;
        group = hot_bank[channel] & 3;
        bank = hot_bank[channel] >> 2;
      end
      P_ONECHANNEL: begin
        channel = dec_channel;
        group = int'(i % 4);
        bank = int'((i / 4) % 4);
      end
      P_GROUPS: begin
        channel = dec_channel;
        group = int'(i % 2);
        bank = int'((i / 2) % 4);
      end
      P_HOTSPOT: begin
        channel = rng_dec.below(4);
        hot = rng_dec.chance(600);
        if (hot) begin
          group = hot_bank[channel] & 3;
          bank = hot_bank[channel] >> 2;
        end else begin
          group = rng_dec.below(4);
          bank = rng_dec.below(4);
        end
      end
      default: begin
        channel = int'(i % 4);
        group = int'((i / 4) % 4);
        bank = int'((i / 16) % 4);
      end
    endcase
    return make_word(channel, group, bank);
  endfunction

  // ------------------------------------------------------------------
  // core reset and epochs

  function automatic void close_epoch(longint last);
    record.last_edge = last;
    analyze_refresh();
  endfunction

  function automatic void open_epoch(longint n);
    epoch++;
    t0 = n;
    epoch_live = 1'b1;
    sb.reset();
    foreach (jedec[c])
      jedec[c].clear();
    foreach (dec_state[i]) begin
      dec_state[i] = 0;
      dec_presented[i] = 0;
      dec_moved[i] = 0;
    end
    last_counter_value.delete();
    cnt_decisions = 0;
    cnt_cells = 0;
    cnt_errors = 0;
    cnt_fetches = 0;
    cnt_late_accepts = 0;
    cnt_disabled = 0;
    cnt_presented = 0;
    unsure_open = 0;
    occupancy = 0;
    occupancy_peak = 0;
    sb.written = 0;
    sb.late = 0;
    sb.stale = 0;
    sb.overflow = 0;
    last_valid = '0;
    foreach (shown_edge[c])
      shown_edge[c] = -1;
    return_before_valid = 1'b0;
    cell_now.kind = CELL_NONE;
    cell_next.kind = CELL_NONE;
    last_busy_edge = n;
    record.t0 = n;
    record.first_switch = switches.size();
    record.level.delete();
    record.group_start.delete();
    record.group_timing.delete();
    record.group_start.push_back(0);
    record.group_timing.push_back(timing);
    if (trace)
      $display("TRACE reset_end %0d", n);
  endfunction

  // mirror of the registers after a core reset
  function automatic void reset_registers();
    latency = 480;
    guard = 32;
    timing = reset_timing();
    enable_now = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // decisions

  function automatic bit switch_unsure(longint n, output int which);
    which = -1;
    if (open_switch < 0)
      return 0;
    if (n <= switches[open_switch].req_edge)
      return 0;
    if (switches[open_switch].acked && n > switches[open_switch].ack_edge)
      return 0;
    which = open_switch;
    return 1;
  endfunction

  function automatic void resolve_decision(int i, bit taken);
    int w;
    longint t;
    if (dec_state[i] != 2)
      return;
    sb.unsure[i & 511] = 1'b0;
    w = dec_switch[i];
    t = dec_edge[i];
    dec_state[i] = taken ? 1 : 3;
    unsure_open--;
    switches[w].unresolved--;
    if (taken == switches[w].to_value) begin
      if (t < switches[w].first_new)
        switches[w].first_new = t;
    end else begin
      if (t > switches[w].last_old)
        switches[w].last_old = t;
    end
    if (switches[w].last_old > switches[w].first_new)
      fail($sformatf("enable switch not monotonic: edge %0d %s, edge %0d %s", switches[w].first_new,
                     switches[w].to_value ? "taken" : "dropped", switches[w].last_old,
                     switches[w].to_value ? "dropped" : "taken"));
    sb.resolve(i, taken);
    if (taken) begin
      cnt_decisions++;
      if (trace)
        $display("TRACE dec %0d 0x%016h", t, dec_word[i]);
    end else begin
      cnt_disabled++;
      occupancy--;
      if (trace)
        $display("TRACE disabled %0d", t);
    end
  endfunction

  function automatic void intake(longint n);
    int w;
    bit unsure;
    int i;
    int s;
    if (!dec_valid)
      return;
    unsure = switch_unsure(n, w);
    if (!unsure && !enable_now) begin
      cnt_disabled++;
      if (trace)
        $display("TRACE disabled %0d", n);
      return;
    end
    i = index_of(n);
    s = i & 511;
    dec_edge[i] = n;
    dec_word[i] = dec_data;
    dec_presented[i] = 1'b0;
    dec_moved[i] = 1'b0;
    dec_switch[i] = w;
    if (unsure) begin
      dec_state[i] = 2;
      unsure_open++;
      switches[w].unresolved++;
    end else begin
      dec_state[i] = 1;
      cnt_decisions++;
      if (trace)
        $display("TRACE dec %0d 0x%016h", n, dec_data);
    end
    sb.intake(s, 2'(i >> 9), i, unsure);
    occupancy++;
    if (occupancy > occupancy_peak)
      occupancy_peak = occupancy;
  endfunction

  // ------------------------------------------------------------------
  // transfers, presentations and refresh at the request ports

  function automatic int decision_of(logic [10:0] tag, longint n);
    int i;
    i = int'(tag);
    if (dec_state[i] == 0 || dec_state[i] == 3)
      return -1;
    if (dec_edge[i] >= n || n - dec_edge[i] >= 2048)
      return -1;
    return i;
  endfunction

  function automatic void on_transfer(int c, longint a);
    int i;
    longint exit_edge;
    longint release_edge;
    int return_latency;
    bit unwaited;
    int id;
    cnt_fetches++;
    transfer_edges.push_back(a);
    channel_transfers[c].push_back(a);
    i = decision_of(last_tag[c], a);
    unwaited = (shown_edge[c] == a - 1);
    jedec[c].transfer(a, last_addr[c], unwaited, timing);
    if (trace)
      $display("TRACE xfer %0d %0d 0x%03h", a, c, last_tag[c]);
    if (i < 0) begin
      fail($sformatf("edge %0d channel %0d: transfer of tag 0x%03h with no decision", a, c, last_tag[c]));
    end else begin
      if (dec_moved[i])
        fail($sformatf("edge %0d channel %0d: second transfer for tag 0x%03h", a, c, last_tag[c]));
      dec_moved[i] = 1'b1;
      dec_moved_edge[i] = a;
      exit_edge = dec_edge[i] + latency - 1;
      if (a >= exit_edge)
        cnt_late_accepts++;
      else
        sb.request(i & 511, 2'(i >> 9));
    end
    if (mem_directed) begin
      release_edge = -1;
    end else begin
      return_latency = rng_mem.range(lat_min, lat_max);
      release_edge = a + return_latency;
    end
    id = memory.accept(c, last_tag[c], last_addr[c], a, release_edge, !mem_directed);
  endfunction

  function automatic void on_presentation(int c, longint n);
    int i;
    i = decision_of(mem_tag[c], n + 1);
    shown_edge[c] = n;
    if (n <= t0 + 1023)
      fail($sformatf("edge %0d channel %0d: request within the 1,024 edges after the core reset (t0 %0d)", n, c,
                     t0));
    if (mem_refresh[c])
      fail($sformatf("edge %0d channel %0d: request presented while memN_refresh is high", n, c));
    if (i < 0) begin
      fail($sformatf("edge %0d channel %0d: request tag 0x%03h matches no decision", n, c, mem_tag[c]));
      return;
    end
    if (dec_state[i] == 2)
      resolve_decision(i, 1'b1);
    if (dec_presented[i])
      fail($sformatf("edge %0d channel %0d: second request for tag 0x%03h", n, c, mem_tag[c]));
    dec_presented[i] = 1'b1;
    cnt_presented++;
    occupancy--;
    if (int'(dec_word[i][1:0]) != c)
      fail($sformatf("edge %0d: tag 0x%03h on channel %0d, decision channel %0d", n, mem_tag[c], c,
                     dec_word[i][1:0]));
    if (mem_addr[c] !== dec_word[i][28:2])
      fail($sformatf("edge %0d channel %0d: address 0x%07h, decision gives 0x%07h", n, c, mem_addr[c],
                     dec_word[i][28:2]));
    if (n > dec_edge[i] + latency - guard)
      fail($sformatf("edge %0d channel %0d: request for the decision of edge %0d after the fetch guard (%0d)", n,
                     c, dec_edge[i], dec_edge[i] + latency - guard));
  endfunction

  function automatic void port_edge(longint n, bit [3:0] transferred);
    bit [3:0] level;
    for (int c = 0; c < 4; c++) begin
      if (last_valid[c] && !transferred[c]) begin
        if (mem_valid[c] !== 1'b1 || mem_addr[c] !== last_addr[c] || mem_tag[c] !== last_tag[c])
          fail($sformatf("edge %0d channel %0d: request withdrawn or changed before its transfer", n, c));
      end
      if (mem_valid[c] === 1'b1 && (!last_valid[c] || transferred[c]))
        on_presentation(c, n);
      jedec[c].refresh_level(n, mem_refresh[c], timing);
      if (mem_refresh[c] && record.level.size() > 0 && !record.level[record.level.size() - 1][c])
        rise_list[c].push_back(n);
      level[c] = mem_refresh[c];
    end
    record.level.push_back(level);
    last_valid = mem_valid;
    for (int c = 0; c < 4; c++) begin
      last_addr[c] = mem_addr[c];
      last_tag[c] = mem_tag[c];
    end
  endfunction

  // ------------------------------------------------------------------
  // cells

  function automatic void check_cell(longint n);
    cell_expect_t e;
    bit taken;
    e = cell_now;
    if (trace && cell_valid === 1'b1)
      $display("TRACE cell %0d %0d 0x%016h 0x%0128h", n, cell_error, cell_desc, cell_data);
    if (e.kind == CELL_UNSURE) begin
      if (dec_state[e.index] == 2) begin
        taken = (cell_valid === 1'b1);
        resolve_decision(e.index, taken);
      end else
        taken = (dec_state[e.index] == 1);
      if (!taken)
        e.kind = CELL_NONE;
    end
    if (e.kind == CELL_NONE) begin
      if (cell_valid !== 1'b0 || cell_error !== 1'b0 || cell_desc !== '0 || cell_data !== '0)
        fail($sformatf("edge %0d: cell outputs not all zero with no cell due (valid %b error %b)", n, cell_valid,
                       cell_error));
      return;
    end
    cnt_cells++;
    cell_edges.push_back(n);
    if (!e.filled)
      cnt_errors++;
    if (!dec_presented[e.index])
      occupancy--;
    taken_edge_list.push_back(n - latency);
    taken_channel_list.push_back(int'(e.word[1:0]));
    taken_error_list.push_back(!e.filled);
    if (cell_valid !== 1'b1) begin
      fail($sformatf("edge %0d: no cell for the decision of edge %0d", n, n - latency));
      return;
    end
    if (cell_desc !== e.word)
      fail($sformatf("edge %0d: cell_desc 0x%016h, decision word 0x%016h", n, cell_desc, e.word));
    if (cell_error !== !e.filled)
      fail($sformatf("edge %0d: cell_error %b, expected %b (decision of edge %0d)", n, cell_error, !e.filled,
                     n - latency));
    else if (cell_data !== e.data)
      fail($sformatf("edge %0d: cell_data differs from the return written (decision of edge %0d)", n,
                     n - latency));
  endfunction

  // ------------------------------------------------------------------
  // one edge of the block as the ports show it

  function automatic void step(longint n);
    bit [3:0] transferred;
    int exit_slot;
    int exit_bank;
    int i;

    // The returns are checked against the slot table after this edge's exit read, write and intake,
    // and the cell read out now is seen at the next edge.
    exit_slot = slot_of(n + 1 - latency);
    exit_bank = exit_slot & 7;
    i = index_of(n + 1 - latency);
    cell_next = sb.exit_read(exit_slot, dec_word[i]);
    if (cell_next.kind != CELL_NONE && (cell_next.index != i || dec_edge[i] != n + 1 - latency))
      fail($sformatf("bench: slot table out of step at edge %0d", n));
    sb.write(exit_bank);
    intake(n);

    // A return counts as requested only if its transfer came no later than the
    // edge at which the return was sampled, so this edge's transfers follow the check.
    sb.check_all(return_before_valid, return_before_tag, return_before_data, n);

    transferred = '0;
    for (int c = 0; c < 4; c++)
      if (last_valid[c] && mem_ready[c] === 1'b1) begin
        transferred[c] = 1'b1;
        on_transfer(c, n);
      end

    note_probe(n);
    return_before_valid = (mem_ret_valid === 1'b1);
    return_before_tag = mem_ret_tag;
    return_before_data = mem_ret_data;
    if (return_before_valid && trace)
      $display("TRACE ret %0d 0x%03h 0x%0128h", n, mem_ret_tag, mem_ret_data);

    check_cell(n);
    cell_now = cell_next;

    port_edge(n, transferred);

    if (!sb.idle() || mem_valid != 0)
      last_busy_edge = n;
  endfunction

  function automatic void check_reset_outputs(longint n);
    if (n < first_check_edge)
      return;
    if (mem_valid !== 4'b0 || mem_refresh !== 4'b0)
      fail($sformatf("edge %0d: memN_valid or memN_refresh high in reset", n));
    if (cell_valid !== 1'b0 || cell_error !== 1'b0 || cell_desc !== '0 || cell_data !== '0)
      fail($sformatf("edge %0d: cell outputs not zero in reset", n));
  endfunction

  // ------------------------------------------------------------------
  // stimulus for the next edge

  function automatic void drive_decision(longint n);
    bit offer;
    offer = 1'b0;
    if (dec_script.exists(n + 1)) begin
      dec_valid = 1'b1;
      dec_data = dec_script[n + 1];
      dec_script.delete(n + 1);
      dec_last_offer = n + 1;
      return;
    end
    if (dec_force)
      offer = 1'b1;
    else if (dec_pin_phase >= 0 && ((n + 1 - t0) % 8) == dec_pin_phase)
      offer = 1'b1;
    else if (dec_permille > 0 && ((n + 1 - t0) % dec_every) == dec_phase)
      offer = rng_dec.chance(dec_permille);
    dec_valid = offer;
    if (offer) begin
      dec_data = next_word();
      dec_last_offer = n + 1;
    end else
      dec_data = make_word(0, 0, 0) & 64'hFFFF_0000_0000_0000;
  endfunction

  function automatic void drive_ready(longint n);
    bit r;
    bit stall;
    for (int c = 0; c < 4; c++) begin
      case (ready_mode[c])
        R_HIGH: r = 1'b1;
        R_RANDOM: r = rng_ready.chance(ready_permille[c]);
        R_STALLS: begin
          if (stall_left[c] > 0) begin
            stall_left[c]--;
            r = 1'b0;
          end else begin
            stall = rng_ready.chance(stall_permille);
            if (stall) begin
              stall_left[c] = rng_ready.range(stall_min, stall_max);
              r = 1'b0;
            end else
              r = rng_ready.chance(ready_permille[c]);
          end
        end
        default: r = (n + 1 >= ready_release[c]);
      endcase
      // the controller answers within 512 cycles of memN_valid
      if (mem_valid[c] === 1'b1 && shown_edge[c] >= 0 && n - shown_edge[c] >= READY_BOUND)
        r = 1'b1;
      mem_ready[c] = r;
    end
  endfunction

  function automatic longint exit_of(logic [10:0] tag);
    int i;
    i = int'(tag);
    if (dec_state[i] == 0)
      return -1;
    return dec_edge[i] + latency - 1;
  endfunction

  // pending return of buffer bank b whose exit is at least margin edges away, soonest exit first
  function automatic int fresh_of_bank(int b, longint n, int margin);
    int best;
    longint best_exit;
    longint x;
    best = -1;
    best_exit = 0;
    foreach (memory.pending[id]) begin
      if ((int'(memory.pending[id].tag[2:0])) != b || id == probe_id)
        continue;
      x = exit_of(memory.pending[id].tag);
      if (x < n + margin)
        continue;
      if (best < 0 || x < best_exit) begin
        best = id;
        best_exit = x;
      end
    end
    return best;
  endfunction

  function automatic int overdue(longint n);
    foreach (memory.pending[id])
      if (n + 1 - memory.pending[id].transfer_edge >= 900)
        return id;
    return -1;
  endfunction

  // a queued return of bank b that cannot be written before a copy sent now is checked
  function automatic int duplicate_of_bank(int b);
    for (int i = sb.queue.size() - 1; i >= 2; i--)
      if (int'(sb.queue[i].tag[2:0]) == b)
        return i;
    return -1;
  endfunction

  function automatic bit fill_step(longint n, output logic [10:0] tag, output logic [511:0] data);
    int id;
    int position;
    pending_t p;
    if (sb.queue.size() >= fill_target)
      return 1'b0;
    id = fresh_of_bank(fill_bank, n, 16);
    if (id >= 0) begin
      p = memory.take(id, n + 1);
      tag = p.tag;
      data = p.data;
      return 1'b1;
    end
    // Copies of a queued return hold a place only until the original is written.
    position = duplicate_of_bank(fill_bank);
    if (position < 0)
      return 1'b0;
    tag = sb.queue[position].tag;
    data = ~sb.queue[position].data;
    return 1'b1;
  endfunction

  function automatic bit background_return(longint n, bit [7:0] skip_banks, output logic [10:0] tag,
                                           output logic [511:0] data);
    int best;
    longint best_exit;
    longint x;
    pending_t p;
    best = -1;
    best_exit = 0;

    // returns that can only be late go first, so that they do not fall due later inside a burst
    foreach (memory.pending[id])
      if (id != probe_id && exit_of(memory.pending[id].tag) < n) begin
        p = memory.take(id, n + 1);
        tag = p.tag;
        data = p.data;
        return 1'b1;
      end
    foreach (memory.pending[id]) begin
      if (id == probe_id || skip_banks[memory.pending[id].tag[2:0]])
        continue;
      x = exit_of(memory.pending[id].tag);
      if (x < n + 8)
        continue;
      if (best < 0 || x < best_exit) begin
        best = id;
        best_exit = x;
      end
    end
    if (best < 0)
      return 1'b0;
    p = memory.take(best, n + 1);
    tag = p.tag;
    data = p.data;
    return 1'b1;
  endfunction

  // the fill bank and the bank of the returns timed behind it
  function automatic bit [7:0] held_banks();
    return 8'(1 << fill_bank) | 8'(1 << ((fill_bank + 4) % 8));
  endfunction

  function automatic bit injected_return(longint n, output logic [10:0] tag, output logic [511:0] data);
    int kind;
    int s;
    int age;
    int lap_step;
    logic [63:0] word;
    kind = rng_mem.below(3);
    if (kind == 0 && sent_tags.size() > 0) begin
      s = rng_mem.below(sent_tags.size());
      tag = sent_tags[s];
      data = sent_data[s] ^ {8{64'h0123_4567_89AB_CDEF}};
      return 1'b1;
    end
    age = rng_mem.below(latency);
    s = slot_of(n - age);
    if (kind == 1) begin
      lap_step = rng_mem.range(1, 3);
      tag = {sb.lap[s] + 2'(lap_step), 9'(s)};
    end else begin
      tag = 11'(rng_mem.below(2048));
    end
    word = rng_mem.next();
    data = {8{word}};
    return 1'b1;
  endfunction

  function automatic void drive_return(longint n);
    bit valid;
    bit inject;
    bit background;
    logic [10:0] tag;
    logic [511:0] data;
    logic [63:0] idle_word;
    int id;
    pending_t p;
    valid = 1'b0;
    tag = '0;
    data = '0;

    memory.release_at(n + 1);
    id = overdue(n);
    if (id >= 0) begin
      p = memory.take(id, n + 1);
      valid = 1'b1;
      tag = p.tag;
      data = p.data;
    end else if (mem_directed) begin
      case (scenario)
        S_STEP2: begin
          id = fresh_of_bank((scenario_bank + 2) % 8, n, 12);
          if (id >= 0) begin
            p = memory.take(id, n + 1);
            valid = 1'b1;
            tag = p.tag;
            data = p.data;
            scenario_bank = (scenario_bank + 2) % 8;
            step_hits++;
            step_run++;
            if (step_run > step_longest)
              step_longest = step_run;
          end else begin
            step_misses++;
            step_run = 0;
          end
        end
        // one buffer bank is held back until the fill starts, the others flow
        S_FILL: begin
          if (n + 1 >= fill_start)
            valid = fill_step(n, tag, data);
          else
            valid = background_return(n, held_banks(), tag, data);
        end
        S_PROBE: begin
          if (!probe_sent && n + 1 == probe_edge) begin
            p = memory.take(probe_id, n + 1);
            valid = 1'b1;
            tag = p.tag;
            data = p.data;
            probe_sent = 1'b1;
          end else if (!probe_sent && probe_ahead > 0 && n + 1 >= fill_start)
            valid = fill_step(n, tag, data);
          else if (!probe_sent && probe_ahead > 0)
            valid = background_return(n, held_banks(), tag, data);
          else if (!probe_sent && n + 1 < probe_edge - 16)
            valid = background_return(n, 8'h00, tag, data);
        end
        S_HOLD: ;
        default: begin
          inject = 1'b0;
          if (inject_permille > 0)
            inject = rng_mem.chance(inject_permille);
          if (inject) begin
            valid = injected_return(n, tag, data);
          end else begin
            background = rng_mem.chance(700);
            if (background)
              valid = background_return(n, 8'h00, tag, data);
          end
        end
      endcase
    end else begin
      while (memory.due.size() > 0 && !memory.pending.exists(memory.due[0]))
        void'(memory.due.pop_front());
      inject = 1'b0;
      if (inject_permille > 0)
        inject = rng_mem.chance(inject_permille);
      if (inject)
        valid = injected_return(n, tag, data);
      else if (memory.due.size() > 0) begin
        p = memory.take(memory.due.pop_front(), n + 1);
        valid = 1'b1;
        tag = p.tag;
        data = p.data;
      end
    end

    if (valid) begin
      sent_tags.push_back(tag);
      sent_data.push_back(data);
      if (sent_tags.size() > 64) begin
        void'(sent_tags.pop_front());
        void'(sent_data.pop_front());
      end
    end
    // An idle return port carries a random tag and data word. The data word is drawn on every edge, also while a
    // return is sent, to keep the stimulus that Verilator gave each seed.
    mem_ret_valid = valid;
    if (valid)
      mem_ret_tag = tag;
    else
      mem_ret_tag = 11'(rng_mem.below(2048));
    idle_word = rng_mem.next();
    mem_ret_data = valid ? data : {8{idle_word}};
    if (memory.worst_latency > RETURN_BOUND && !bound_reported) begin
      bound_reported = 1'b1;
      fail($sformatf("bench: the memory model broke the 1,024-cycle return bound (%0d)", memory.worst_latency));
    end
  endfunction

  function automatic void note_probe(longint n);
    int ahead;
    int position;
    if (scenario != S_PROBE || !probe_sent || n != probe_edge + 1)
      return;
    position = sb.queued_position(probe_tag);
    ahead = position >= 0 ? position : sb.queue.size();
    if (ahead > probe_most[probe_k])
      probe_most[probe_k] = ahead;
    if (ahead == 0)
      probe_cover[probe_k][0]++;
    else if (ahead >= 5)
      probe_cover[probe_k][1]++;
  endfunction

  // ------------------------------------------------------------------
  // the clk process: observe edge n, then drive edge n + 1

  always @(negedge clk) begin
    longint n;
    n = edge_n;
    if (rst_n !== 1'b1) begin
      if (!reset_before && epoch_live)
        close_epoch(n - 1);
      reset_before = 1'b1;
      epoch_live = 1'b0;
      reset_registers();
      check_reset_outputs(n);
    end else begin
      if (reset_before) begin
        reset_before = 1'b0;
        open_epoch(n);
      end
      step(n);
    end

    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else
      rst_n = 1'b1;
    drive_decision(n);
    drive_ready(n);
    drive_return(n);
    snapshot(n);
  end

  // ------------------------------------------------------------------
  // counter snapshots for reads during traffic

  typedef struct {
    int decisions;
    int cells;
    int errors;
    int fetches;
    int late_accepts;
    int written;
    int late;
    int stale;
    int overflow;
    int disabled;
    int unsure;
    int ambiguous;
  } counts_t;
  counts_t snaps [64];

  function automatic counts_t counts_now();
    counts_t k;
    k.decisions = cnt_decisions;
    k.cells = cnt_cells;
    k.errors = cnt_errors;
    k.fetches = cnt_fetches;
    k.late_accepts = cnt_late_accepts;
    k.written = sb.written;
    k.late = sb.late;
    k.stale = sb.stale;
    k.overflow = sb.overflow;
    k.disabled = cnt_disabled;
    k.unsure = unsure_open;
    k.ambiguous = 0;
    foreach (sb.ambiguous[i])
      k.ambiguous += sb.ambiguous[i].size();
    return k;
  endfunction

  function automatic void snapshot(longint n);
    snaps[int'(n % 64)] = counts_now();
  endfunction

  function automatic void counter_range(logic [7:0] addr, counts_t low, counts_t high, output longint lo,
                                        output longint hi);
    case (addr)
      8'h10: begin lo = low.decisions; hi = high.decisions + high.unsure; end
      8'h11: begin lo = low.cells; hi = high.cells; end
      8'h12: begin lo = low.errors; hi = high.errors; end
      8'h15: begin lo = low.fetches; hi = high.fetches; end
      8'h16: begin lo = low.late_accepts; hi = high.late_accepts; end
      8'h17: begin lo = low.written; hi = high.written; end
      8'h18: begin lo = low.late; hi = high.late + high.ambiguous; end
      8'h19: begin lo = low.stale; hi = high.stale + high.ambiguous; end
      8'h1A: begin lo = low.overflow; hi = high.overflow; end
      8'h1B: begin lo = low.disabled; hi = high.disabled + high.unsure; end
      default: begin lo = -1; hi = -1; end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // register port

  // Every access goes through one host process, fed by a queue of commands.
  localparam int K_CHECK = 0;
  localparam int K_WRITE = 1;
  localparam int K_RAW = 2;
  localparam int K_PORT_RESET = 3;

  typedef struct {
    int kind;
    logic [7:0] addr;
    logic [31:0] data;
    bit immediate;
  } command_t;

  command_t commands [$];
  int commands_issued = 0;
  int commands_done = 0;
  logic [31:0] raw_value;
  bit raw_done = 0;
  longint raw_req_edge = 0;
  longint raw_ack_edge = 0;

  int access_acks = 0;
  bit access_write = 0;
  bit reg_reset_before = 1'b1;
  int reg_edges = 0;
  logic reg_ack_before = 1'b0;
  logic [31:0] rdata_at_ack = '0;
  logic req_sampled = 1'b0;

  always @(posedge reg_clk)
    req_sampled = reg_req;
  longint last_counter_value [logic [7:0]];

  always @(negedge reg_clk) begin
    reg_edges++;
    if (reg_reset_before && reg_edges > 1) begin
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        fail("reg_ack or reg_rdata high in the register port reset");
    end else if (reg_edges > 1) begin
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        fail($sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && access_write && reg_rdata !== '0)
        fail($sformatf("reg_rdata 0x%08h after a write", reg_rdata));
      if (reg_ack === 1'b1 && !reg_ack_before) begin
        if (req_sampled !== 1'b1)
          fail("reg_ack rose with no request");
        access_acks++;
        if (access_acks > 1)
          fail("second reg_ack for one access");
        rdata_at_ack = reg_rdata;
      end
      if (reg_ack === 1'b1 && reg_ack_before && reg_rdata !== rdata_at_ack)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high", rdata_at_ack, reg_rdata));
    end
    reg_ack_before = (reg_ack === 1'b1);
    reg_reset_before = (reg_rst_n !== 1'b1);
  end

  function automatic void host_push(int kind, logic [7:0] addr, logic [31:0] data, bit immediate);
    command_t c;
    c.kind = kind;
    c.addr = addr;
    c.data = data;
    c.immediate = immediate;
    commands.push_back(c);
    commands_issued++;
  endfunction

  task automatic host_wait();
    while (commands_done < commands_issued)
      @(negedge reg_clk);
  endtask

  task automatic host(int kind, logic [7:0] addr, logic [31:0] data);
    host_push(kind, addr, data, 1'b0);
    host_wait();
  endtask

  task automatic check_read(logic [7:0] addr);
    host(K_CHECK, addr, '0);
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] value);
    host(K_WRITE, addr, value);
  endtask

  // Four-phase access at the pins; done stays 0 when a port reset abandoned it.
  task automatic pin_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit immediate,
                            output logic [31:0] rdata, output longint req_edge, output longint ack_edge,
                            output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    ack_edge = 0;
    if (!immediate)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    access_write = write;
    access_acks = 0;
    reg_req = 1'b1;
    req_edge = edge_n;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("register access to 0x%02h not acknowledged", addr));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1);
    ack_edge = edge_n;
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      done = 1'b1;
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("reg_ack stuck high after the access to 0x%02h", addr));
        return;
      end
    end
  endtask

  function automatic logic [31:0] static_value(logic [7:0] addr);
    case (addr)
      A_ID: return ID_VALUE;
      A_CONTROL: return {31'b0, enable_now};
      A_LATENCY: return 32'(latency);
      A_GUARD: return 32'(guard);
      A_T_RC: return 32'(timing.t_rc);
      A_T_RRD_S: return 32'(timing.t_rrd_s);
      A_T_RRD_L: return 32'(timing.t_rrd_l);
      A_T_FAW: return 32'(timing.t_faw);
      A_T_REFI: return 32'(timing.t_refi);
      A_T_RFC: return 32'(timing.t_rfc);
      default: return '0;
    endcase
  endfunction

  function automatic bit is_static(logic [7:0] addr);
    return addr == A_LATENCY || addr == A_GUARD || (addr >= A_T_RC && addr <= A_T_RFC);
  endfunction

  function automatic bit is_counter(logic [7:0] addr);
    return addr >= A_CNT_FIRST && addr <= A_CNT_LAST;
  endfunction

  function automatic bit busy_throughout(longint from_edge, longint to_edge);
    int i;
    for (longint t = from_edge - latency + 8; t <= from_edge; t++) begin
      if (t < t0)
        continue;
      i = index_of(t);
      if (dec_state[i] == 1 && dec_edge[i] == t && t + latency - 1 > to_edge + 4)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit idle_for_sure(longint now);
    return epoch_live && sb.idle() && now - last_busy_edge >= 16 && unsure_open == 0 && open_switch < 0;
  endfunction

  function automatic void check_status(logic [31:0] value, longint req_edge, longint ack_edge);
    if (value[31:2] != 0)
      fail($sformatf("STATUS 0x%08h has bits above 1 set", value));
    if (!epoch_live)
      return;
    if (req_edge >= t0 + 4 && ack_edge <= t0 + 1020 && value[1] !== 1'b1)
      fail($sformatf("STATUS.FETCH_HOLD low %0d edges after the core reset", req_edge - t0));
    if (req_edge >= t0 + 1030 && value[1] !== 1'b0)
      fail($sformatf("STATUS.FETCH_HOLD high %0d edges after the core reset", req_edge - t0));
    if (last_busy_edge < req_edge - 16 && (dec_last_offer < req_edge - 16 || (!enable_now && open_switch < 0))
        && value[0] !== 1'b1)
      fail($sformatf("STATUS.IDLE low with no slot, queue entry or request in the block (read between edges %0d and %0d)",
                     req_edge, ack_edge));
    if (busy_throughout(req_edge, ack_edge) && value[0] !== 1'b0)
      fail($sformatf("STATUS.IDLE high while a decision is waiting for its exit (read between edges %0d and %0d)",
                     req_edge, ack_edge));
  endfunction

  // Counters move during traffic, so a read is held between the bench's counts around the access.
  task automatic host_check(command_t c);
    logic [31:0] value;
    longint req_edge;
    longint ack_edge;
    bit done;
    counts_t low;
    counts_t high;
    longint lo;
    longint hi;
    low = snaps[int'((edge_n + 64 - 10) % 64)];
    pin_access(1'b0, c.addr, '0, c.immediate, value, req_edge, ack_edge, done);
    if (!done)
      return;
    if (c.addr == A_STATUS) begin
      check_status(value, req_edge, ack_edge);
      return;
    end
    if (is_counter(c.addr)) begin
      repeat (10)
        @(negedge clk);
      high = counts_now();
      counter_range(c.addr, low, high, lo, hi);
      if (lo >= 0 && (value < lo || value > hi))
        fail($sformatf("counter 0x%02h read %0d during traffic, bench between %0d and %0d", c.addr, value, lo, hi));
      if (lo < 0 && last_counter_value.exists(c.addr) && value < last_counter_value[c.addr])
        fail($sformatf("counter 0x%02h went down from %0d to %0d", c.addr, last_counter_value[c.addr], value));
      last_counter_value[c.addr] = value;
      return;
    end
    if (value !== static_value(c.addr)) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", c.addr, value, static_value(c.addr)));
      if (is_static(c.addr))
        adopt(c.addr, value);
    end
  endtask

  // After a reported mismatch the mirror takes the block's value, so that one fault is reported once.
  function automatic void adopt(logic [7:0] addr, logic [31:0] value);
    logic [31:0] previous;
    previous = static_value(addr);
    case (addr)
      A_LATENCY: latency = int'(value[8:0]);
      A_GUARD: guard = int'(value[7:0]);
      A_T_RC: timing.t_rc = int'(value[6:0]);
      A_T_RRD_S: timing.t_rrd_s = int'(value[3:0]);
      A_T_RRD_L: timing.t_rrd_l = int'(value[3:0]);
      A_T_FAW: timing.t_faw = int'(value[5:0]);
      A_T_REFI: timing.t_refi = int'(value[13:0]);
      A_T_RFC: timing.t_rfc = int'(value[9:0]);
      default: ;
    endcase
    if ((addr == A_T_REFI || addr == A_T_RFC) && static_value(addr) != previous)
      new_timing_group();
  endfunction

  // Predicts the effect of a write on the mirror; decisions during an enable switch are resolved later.
  task automatic host_write(command_t c);
    logic [31:0] unused;
    logic [31:0] previous;
    longint req_edge;
    longint ack_edge;
    bit done;
    int w;
    switch_t s;
    if (c.addr == A_CONTROL) begin
      if (c.data[0] == enable_now) begin
        pin_access(1'b1, c.addr, c.data, c.immediate, unused, req_edge, ack_edge, done);
        return;
      end
      dec_force = 1'b1;
      @(negedge reg_clk);
      s.to_value = c.data[0];
      s.req_edge = edge_n;
      s.ack_edge = 0;
      s.acked = 1'b0;
      s.last_old = -1;
      s.first_new = 64'h7FFF_FFFF_FFFF;
      s.unresolved = 0;
      s.epoch = epoch;
      switches.push_back(s);
      open_switch = switches.size() - 1;
      w = open_switch;
      pin_access(1'b1, c.addr, c.data, 1'b1, unused, req_edge, ack_edge, done);
      switches[w].req_edge = req_edge;
      switches[w].ack_edge = ack_edge;
      switches[w].acked = 1'b1;
      enable_now = c.data[0];
      repeat (3)
        @(negedge clk);
      open_switch = -1;
      dec_force = 1'b0;
      return;
    end
    if (!is_static(c.addr)) begin
      pin_access(1'b1, c.addr, c.data, c.immediate, unused, req_edge, ack_edge, done);
      return;
    end
    previous = static_value(c.addr);
    if (enable_now || !idle_for_sure(edge_n)) begin
      pin_access(1'b1, c.addr, c.data, c.immediate, unused, req_edge, ack_edge, done);
      if (!enable_now && !busy_throughout(req_edge, ack_edge))
        fail("bench: static register written while the block's idle state is unknown");
      return;
    end
    pin_access(1'b1, c.addr, c.data, c.immediate, unused, req_edge, ack_edge, done);
    if (!idle_for_sure(edge_n))
      fail("bench: the block left idle during a static register write");
    case (c.addr)
      A_LATENCY: if (c.data >= 256 && c.data <= 480) latency = int'(c.data);
      A_GUARD: guard = int'(c.data[7:0]);
      A_T_RC: timing.t_rc = int'(c.data[6:0]);
      A_T_RRD_S: timing.t_rrd_s = int'(c.data[3:0]);
      A_T_RRD_L: timing.t_rrd_l = int'(c.data[3:0]);
      A_T_FAW: timing.t_faw = int'(c.data[5:0]);
      A_T_REFI: timing.t_refi = int'(c.data[13:0]);
      A_T_RFC: timing.t_rfc = int'(c.data[9:0]);
      default: ;
    endcase
    if ((c.addr == A_T_REFI || c.addr == A_T_RFC) && static_value(c.addr) != previous)
      new_timing_group();
  endtask

  initial begin
    command_t c;
    forever begin
      while (commands.size() == 0)
        @(negedge reg_clk);
      c = commands.pop_front();
      case (c.kind)
        K_CHECK: host_check(c);
        K_WRITE: host_write(c);
        K_PORT_RESET: begin
          // the access starts in the first cycle after the port reset
          reg_rst_n = 1'b0;
          repeat (int'(c.data))
            @(negedge reg_clk);
          reg_rst_n = 1'b1;
          pin_access(1'b0, c.addr, '0, 1'b1, raw_value, raw_req_edge, raw_ack_edge, raw_done);
        end
        default: pin_access(c.kind == K_WRITE, c.addr, '0, c.immediate, raw_value, raw_req_edge, raw_ack_edge,
                            raw_done);
      endcase
      commands_done++;
    end
  end

  function automatic void new_timing_group();
    record.group_start.push_back(record.level.size());
    record.group_timing.push_back(timing);
  endfunction

  // ------------------------------------------------------------------
  // refresh gaps against the enable history of the epoch

  // The gaps follow a count of enabled edges; a change of T_REFI or T_RFC starts a new group whose phase is
  // taken from its first gap. Before any enable, the first gap must start where the enable edge puts it.
  // A group's start phase inside the gap, other than its first edge, is outside it: the first gap is whole.
  function automatic void analyze_refresh();
    bit enabled [$];
    longint switch_at [$];
    bit switch_to [$];
    int length;
    int group;
    int group_end;
    longint count;
    longint offset [4];
    bit [3:0] expect_level;
    longint delta;
    bit strict;
    bit near_switch [$];
    int mismatches;
    timing_t t;
    longint e;
    longint phase;
    longint skip_left [4];
    bit now;
    int k;

    length = record.level.size();
    if (length == 0)
      return;
    for (int w = record.first_switch; w < switches.size(); w++) begin
      if (switches[w].epoch != epoch)
        continue;
      if (switches[w].unresolved > 0) begin
        $display("NOTE refresh gaps of the epoch from edge %0d left unchecked: enable switch unresolved", record.t0);
        return;
      end
      if (switches[w].first_new != 64'h7FFF_FFFF_FFFF)
        switch_at.push_back(switches[w].first_new);
      else
        switch_at.push_back(switches[w].ack_edge + 1);
      switch_to.push_back(switches[w].to_value);
    end

    now = 1'b0;
    k = 0;
    for (int x = 0; x < length; x++) begin
      while (k < switch_at.size() && switch_at[k] <= record.t0 + x) begin
        now = switch_to[k];
        k++;
      end
      enabled.push_back(now);
      near_switch.push_back(1'b0);
      foreach (switch_at[j])
        if (record.t0 + x >= switch_at[j] - 2 && record.t0 + x <= switch_at[j] + 2)
          near_switch[x] = 1'b1;
    end

    mismatches = 0;
    count = 0;
    for (group = 0; group < record.group_start.size(); group++) begin
      int from;
      longint count_at_start;
      bit have_delta;
      from = record.group_start[group];
      group_end = group + 1 < record.group_start.size() ? record.group_start[group + 1] : length;
      t = record.group_timing[group];
      for (int c = 0; c < 4; c++)
        offset[c] = t.t_refi - t.t_rfc - (3 - c) * (t.t_refi / 4);
      count_at_start = count;
      strict = (count_at_start == 0);

      // phase from the first gap of the group
      have_delta = 1'b0;
      delta = 0;
      for (int x = from; x < group_end && !have_delta; x++) begin
        for (int c = 0; c < 4 && !have_delta; c++)
          if (enabled[x] && !near_switch[x] && x > 0 && record.level[x][c] && !record.level[x - 1][c]) begin
            delta = (count - offset[c]) % t.t_refi;
            if (delta < 0)
              delta += t.t_refi;
            if (delta > t.t_refi / 2)
              delta -= t.t_refi;
            have_delta = 1'b1;
            $display("NOTE refresh: channel %0d gap at %0d enabled edges, %0d from the expected phase", c, count,
                     delta);
            if (strict && (delta > 1 || delta < -1))
              fail($sformatf("channel %0d refresh gap starts %0d enabled edges after the enable, expected %0d", c,
                             count, offset[c]));
          end
        if (enabled[x])
          count++;
      end
      count = count_at_start;

      // a start phase past the gap's first edge shows no gap until the phase has left it
      for (int c = 0; c < 4; c++) begin
        phase = (count_at_start - offset[c] - delta) % t.t_refi;
        if (phase < 0)
          phase += t.t_refi;
        skip_left[c] = (phase > 0 && phase < t.t_rfc) ? t.t_rfc - phase : 0;
      end

      for (int x = from; x < group_end; x++) begin
        e = record.t0 + x;
        for (int c = 0; c < 4; c++) begin
          phase = (count - offset[c] - delta) % t.t_refi;
          if (phase < 0)
            phase += t.t_refi;
          expect_level[c] = enabled[x] && phase < t.t_rfc && skip_left[c] == 0;
          if (enabled[x] && skip_left[c] > 0)
            skip_left[c]--;
        end
        if (!near_switch[x] && (have_delta || strict) && record.level[x] != expect_level) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("edge %0d: memN_refresh %b, expected %b (T_REFI %0d, T_RFC %0d)", e, record.level[x],
                           expect_level, t.t_refi, t.t_rfc));
        end
        if (enabled[x])
          count++;
      end
    end
    if (mismatches > 0)
      $display("NOTE refresh: %0d edges off the expected gaps", mismatches);
  endfunction

  // ------------------------------------------------------------------
  // test helpers

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint e);
    while (edge_n < e)
      @(posedge clk);
  endtask

  task automatic core_reset(int edges);
    @(posedge clk);
    core_reset_left = edges;
    wait (core_reset_left == 0);
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic start_block();
    core_reset_left = 16;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (core_reset_left == 0);
    wait_edges(4);

    // reset values, read back to back
    host_push(K_CHECK, A_ID, '0, 1'b0);
    host_push(K_CHECK, A_CONTROL, '0, 1'b1);
    host_push(K_CHECK, A_STATUS, '0, 1'b1);
    for (logic [7:0] a = A_LATENCY; a <= A_T_RFC; a++)
      host_push(K_CHECK, a, '0, 1'b1);
    host_wait();
  endtask

  task automatic set_enable(bit value);
    reg_wr(A_CONTROL, {31'b0, value});
  endtask

  // all requests answered, all cells out and the queue empty
  task automatic drain();
    longint start;
    dec_permille = 0;
    for (int c = 0; c < 4; c++)
      ready_mode[c] = R_HIGH;
    scenario = S_NONE;
    inject_permille = 0;
    start = edge_n;
    while (!(edge_n > dec_last_offer + latency + 4 && memory.outstanding() == 0 && sb.idle()
             && edge_n - last_busy_edge > 16)) begin
      @(posedge clk);
      if (mem_directed && edge_n > dec_last_offer + latency + 4)
        mem_directed = 1'b0;
      if (edge_n - start > 6000) begin
        fail("drain did not finish");
        break;
      end
    end
    mem_directed = 1'b0;
  endtask

  task automatic stop_and_idle();
    drain();
    set_enable(1'b0);
    drain();
  endtask

  // static registers, block disabled and idle
  // LATENCY and FETCH_GUARD are always written, the timing registers when they change
  task automatic setup(int new_latency, int new_guard, timing_t t);
    logic [31:0] value [8'h04:8'h0D];
    bit write [8'h04:8'h0D];
    value[A_LATENCY] = 32'(new_latency);
    value[A_GUARD] = 32'(new_guard);
    value[A_T_RC] = 32'(t.t_rc);
    value[A_T_RRD_S] = 32'(t.t_rrd_s);
    value[A_T_RRD_L] = 32'(t.t_rrd_l);
    value[A_T_FAW] = 32'(t.t_faw);
    value[A_T_REFI] = 32'(t.t_refi);
    value[A_T_RFC] = 32'(t.t_rfc);
    for (logic [7:0] a = A_LATENCY; a <= A_T_RFC; a++) begin
      write[a] = is_static(a) && (a == A_LATENCY || a == A_GUARD || value[a] != static_value(a));
      if (write[a])
        reg_wr(a, value[a]);
    end
    for (logic [7:0] a = A_LATENCY; a <= A_T_RFC; a++)
      if (write[a])
        check_read(a);
    if (trace)
      $display("TRACE latency %0d", latency);
  endtask

  task automatic all_ready(int mode, int permille);
    for (int c = 0; c < 4; c++) begin
      ready_mode[c] = mode;
      ready_permille[c] = permille;
    end
  endtask

  task automatic read_all_registers();
    check_read(A_ID);
    check_read(A_CONTROL);
    check_read(A_STATUS);
    for (logic [7:0] a = A_LATENCY; a <= A_T_RFC; a++)
      check_read(a);
    for (logic [7:0] a = A_CNT_FIRST; a <= A_CNT_LAST; a++)
      check_read(a);
  endtask

  // ------------------------------------------------------------------
  // end of run

  task automatic final_check();
    logic [31:0] value [8'h10:8'h1B];
    int unfetched;
    drain();
    wait_edges(32);
    for (logic [7:0] a = A_CNT_FIRST; a <= A_CNT_LAST; a++)
    begin
      host(K_RAW, a, '0);
      value[a] = raw_value;
    end
    check_read(A_STATUS);
    check_read(A_ID);
    check_read(A_LATENCY);
    if (unsure_open != 0)
      fail($sformatf("bench: %0d decisions still unresolved", unsure_open));
    expect_counter("CNT_DECISIONS", value[8'h10], cnt_decisions);
    expect_counter("CNT_CELLS", value[8'h11], cnt_cells);
    expect_counter("CNT_ERROR_CELLS", value[8'h12], cnt_errors);
    expect_counter("CNT_FETCHES", value[8'h15], cnt_fetches);
    expect_counter("CNT_LATE_ACCEPTS", value[8'h16], cnt_late_accepts);
    expect_counter("CNT_RET_WRITTEN", value[8'h17], sb.written);
    expect_counter("CNT_RET_LATE", value[8'h18], sb.late);
    expect_counter("CNT_RET_STALE", value[8'h19], sb.stale);
    expect_counter("CNT_RET_OVERFLOW", value[8'h1A], sb.overflow);
    expect_counter("CNT_DISABLED_DROPS", value[8'h1B], cnt_disabled);
    unfetched = cnt_decisions - cnt_presented;
    expect_counter("CNT_WINDOW_FULL + CNT_GUARD_DROPS", value[8'h13] + value[8'h14], unfetched);
    if (cnt_presented != cnt_fetches)
      fail($sformatf("%0d requests presented, %0d transferred", cnt_presented, cnt_fetches));
    if (occupancy_peak < SMALLEST_WINDOW)
      expect_counter("CNT_WINDOW_FULL", value[8'h13], 0);
    if (trace) begin
      $display("TRACE counter decisions %0d", value[8'h10]);
      $display("TRACE counter cells %0d", value[8'h11]);
      $display("TRACE counter error_cells %0d", value[8'h12]);
      $display("TRACE counter window_full %0d", value[8'h13]);
      $display("TRACE counter guard_drops %0d", value[8'h14]);
      $display("TRACE counter fetches %0d", value[8'h15]);
      $display("TRACE counter late_accepts %0d", value[8'h16]);
      $display("TRACE counter ret_written %0d", value[8'h17]);
      $display("TRACE counter ret_late %0d", value[8'h18]);
      $display("TRACE counter ret_stale %0d", value[8'h19]);
      $display("TRACE counter ret_overflow %0d", value[8'h1A]);
      $display("TRACE counter disabled_drops %0d", value[8'h1B]);
      $display("TRACE end %0d", edge_n);
    end
    $display("NOTE counts: decisions %0d cells %0d errors %0d fetches %0d late accepts %0d written %0d late %0d stale %0d overflow %0d disabled %0d window full %0d guard drops %0d",
             cnt_decisions, cnt_cells, cnt_errors, cnt_fetches, cnt_late_accepts, sb.written, sb.late, sb.stale,
             sb.overflow, cnt_disabled, value[8'h13], value[8'h14]);
    $display("NOTE queue: deepest %0d, younger written first %0d, edges blocked by the exit %0d", sb.deepest,
             sb.younger_first, sb.blocked_edges);
  endtask

  function automatic void expect_counter(string name, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s reads %0d, bench counted %0d", name, seen, expected));
  endfunction

  task automatic finish_run();
    if (epoch_live)
      close_epoch(edge_n);
    $display("FIGURE cycles %0d", edge_n);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // runs

  `include "pfb_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    rng_dec = new(seed * 4 + 1);
    rng_ready = new(seed * 4 + 2);
    rng_mem = new(seed * 4 + 3);
    rng_test = new(seed * 4 + 4);
    memory = new(seed);
    sb = new(8);
    foreach (jedec[c])
      jedec[c] = new(c);
    reset_registers();
    all_ready(R_HIGH, 1000);
    foreach (hot_bank[c])
      hot_bank[c] = c * 5 % 16;
    foreach (stall_left[c])
      stall_left[c] = 0;
    foreach (probe_cover[k, a])
      probe_cover[k][a] = 0;
    foreach (probe_most[k])
      probe_most[k] = 0;
    foreach (guard_fetched[f]) begin
      guard_fetched[f] = 0;
      guard_dropped[f] = 0;
    end
    $display("NOTE test %s seed %0d period %0.3f ns", test, seed, period_ns);

    run_test();
    finish_run();
  end

  // watchdog
  initial begin
    wait (edge_n >= WATCHDOG_EDGES);
    fail($sformatf("watchdog: the run passed %0d edges", WATCHDOG_EDGES));
    finish_run();
  end

endmodule
