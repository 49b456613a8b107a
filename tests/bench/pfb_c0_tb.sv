// Extra bench of pfb: slot groups, acceptances and window rows under C0's clock gates, and picks around refresh gaps
`timescale 1ns/1ps

module pfb_c0_tb;
  import pfb_tb_pkg::*;

  localparam longint WATCHDOG_EDGES = 40000;
  localparam int READY_BOUND = 500;
  localparam int HANDSHAKE_LIMIT = 200;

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
  real period_ns;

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

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  longint edge_n = 0;
  always @(posedge clk)
    edge_n = edge_n + 1;

  // bench state
  Random rng;
  Memory memory;
  ReturnPath sb;
  JedecChecker jedec [4];

  int latency = 480;
  int guard = 32;
  timing_t timing;
  bit taking = 1'b0;

  int epoch = 0;
  bit reset_before = 1'b1;
  longint t0 = 0;

  longint dec_edge [2048];
  logic [63:0] dec_word [2048];
  bit dec_live [2048];
  bit dec_presented [2048];
  bit dec_moved [2048];

  int cnt_decisions = 0;
  int cnt_cells = 0;
  int cnt_errors = 0;
  int cnt_fetches = 0;
  int cnt_late_accepts = 0;
  int cnt_presented = 0;
  int all_four = 0;

  logic [3:0] last_valid;
  logic [26:0] last_addr [4];
  logic [10:0] last_tag [4];
  longint shown_edge [4];
  longint newest_presented [4];
  bit return_before_valid = 1'b0;
  logic [10:0] return_before_tag;
  logic [511:0] return_before_data;
  cell_expect_t cell_next;
  cell_expect_t cell_now;

  // stimulus knobs
  logic [63:0] dec_plan [longint];
  longint last_planned = 0;
  longint ready_hold_until [4];
  int ready_permille = 1000;
  int never_permille = 100;
  int late_permille = 60;
  int near_exit_permille = 150;
  int core_reset_left = 0;

  // steady feed for the refresh run
  bit feeding = 1'b0;
  longint feed_from = 0;
  longint feed_until = 0;
  int feed_turn = 0;
  int backlog_cap = 6;
  int backlog [4];

  // what each channel showed in this epoch
  bit refresh_seen [4];
  longint rise_edges [4][$];
  longint fall_edges [4][$];
  longint taken_edges [4][$];
  longint presented_edges [4][$];
  longint transfer_edges [4][$];
  longint presented_for [longint];

  typedef struct {
    logic [10:0] tag;
    logic [511:0] data;
    longint due;
  } return_t;
  return_t returns [$];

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

  // Every spacing at 4 or less leaves each entry eligible at every pick, so
  // each channel must present its entries strictly oldest first.
  function automatic timing_t short_timing();
    timing_t t;
    t.t_rc = 4;
    t.t_rrd_s = 4;
    t.t_rrd_l = 4;
    t.t_faw = 4;
    t.t_refi = 16000;
    t.t_rfc = 100;
    return t;
  endfunction

  function automatic logic [63:0] word_for(int channel);
    logic [63:0] w;
    w = rng.next();
    w[1:0] = 2'(channel);
    w[42:36] = 7'(rng.range(1, 64));
    return w;
  endfunction

  // epochs
  function automatic void open_epoch(longint n);
    epoch++;
    t0 = n;
    sb.reset();
    foreach (jedec[c])
      jedec[c].clear();
    foreach (dec_live[i]) begin
      dec_live[i] = 0;
      dec_presented[i] = 0;
      dec_moved[i] = 0;
    end
    cnt_decisions = 0;
    cnt_cells = 0;
    cnt_errors = 0;
    cnt_fetches = 0;
    cnt_late_accepts = 0;
    cnt_presented = 0;
    sb.written = 0;
    sb.late = 0;
    sb.stale = 0;
    sb.overflow = 0;
    last_valid = '0;
    foreach (shown_edge[c]) begin
      shown_edge[c] = -1;
      newest_presented[c] = -1;
      backlog[c] = 0;
      refresh_seen[c] = 1'b0;
      rise_edges[c].delete();
      fall_edges[c].delete();
      taken_edges[c].delete();
      presented_edges[c].delete();
      transfer_edges[c].delete();
    end
    presented_for.delete();
    return_before_valid = 1'b0;
    cell_now.kind = CELL_NONE;
    cell_next.kind = CELL_NONE;
    returns.delete();
  endfunction

  // one edge as the ports show it, in the order of the locked bench's model
  function automatic void intake(longint n);
    int i;
    if (!dec_valid)
      return;
    if (!taking) begin
      fail($sformatf("bench: decision offered at edge %0d while the enable is unsure", n));
      return;
    end
    i = index_of(n);
    dec_edge[i] = n;
    dec_word[i] = dec_data;
    dec_live[i] = 1'b1;
    dec_presented[i] = 1'b0;
    dec_moved[i] = 1'b0;
    cnt_decisions++;
    taken_edges[dec_data[1:0]].push_back(n);
    backlog[dec_data[1:0]]++;
    sb.intake(i & 511, 2'(i >> 9), i, 1'b0);
  endfunction

  function automatic int decision_of(logic [10:0] tag, longint n);
    int i;
    i = int'(tag);
    if (!dec_live[i] || dec_edge[i] >= n || n - dec_edge[i] >= 2048)
      return -1;
    return i;
  endfunction

  function automatic void on_transfer(int c, longint a);
    int i;
    int pick;
    longint due;
    return_t r;
    cnt_fetches++;
    transfer_edges[c].push_back(a);
    i = decision_of(last_tag[c], a);
    jedec[c].transfer(a, last_addr[c], shown_edge[c] == a - 1, timing);
    if (i < 0) begin
      fail($sformatf("edge %0d channel %0d: transfer of tag 0x%03h with no decision", a, c, last_tag[c]));
      return;
    end
    if (dec_moved[i])
      fail($sformatf("edge %0d channel %0d: second transfer for tag 0x%03h", a, c, last_tag[c]));
    dec_moved[i] = 1'b1;
    if (a >= dec_edge[i] + latency - 1)
      cnt_late_accepts++;
    else
      sb.request(i & 511, 2'(i >> 9));

    // Returns come soon, just before the exit read (so that a buffer write
    // shares the exit's slot group), after it (late), twice, or never.
    pick = rng.below(1000);
    if (pick < never_permille)
      return;
    pick -= never_permille;
    if (pick < late_permille)
      due = dec_edge[i] + latency + rng.range(0, 40);
    else if (pick < late_permille + near_exit_permille)
      due = dec_edge[i] + latency - rng.range(4, 12);
    else
      due = a + rng.range(6, 48);
    if (due <= a + 1)
      due = a + 2;
    r.tag = last_tag[c];
    r.data = cell_pattern(seed, c, last_addr[c], last_tag[c]);
    r.due = due;
    returns.push_back(r);
    if (rng.chance(80)) begin
      r.due = due + rng.range(1, 20);
      returns.push_back(r);
    end
  endfunction

  function automatic void on_presentation(int c, longint n);
    int i;
    i = decision_of(mem_tag[c], n + 1);
    shown_edge[c] = n;
    if (n <= t0 + 1023)
      fail($sformatf("edge %0d channel %0d: request in the fetch hold (t0 %0d)", n, c, t0));
    if (mem_refresh[c])
      fail($sformatf("edge %0d channel %0d: request while memN_refresh is high", n, c));
    if (i < 0) begin
      fail($sformatf("edge %0d channel %0d: request tag 0x%03h matches no decision", n, c, mem_tag[c]));
      return;
    end
    if (dec_presented[i])
      fail($sformatf("edge %0d channel %0d: second request for tag 0x%03h", n, c, mem_tag[c]));
    dec_presented[i] = 1'b1;
    cnt_presented++;
    presented_for[dec_edge[i]] = n;
    presented_edges[c].push_back(n);
    backlog[c]--;
    if (int'(dec_word[i][1:0]) != c)
      fail($sformatf("edge %0d: tag 0x%03h on channel %0d, decision channel %0d", n, mem_tag[c], c,
                     dec_word[i][1:0]));
    if (mem_addr[c] !== dec_word[i][28:2])
      fail($sformatf("edge %0d channel %0d: address 0x%07h, decision gives 0x%07h", n, c, mem_addr[c],
                     dec_word[i][28:2]));
    if (n > dec_edge[i] + latency - guard)
      fail($sformatf("edge %0d channel %0d: request for the decision of edge %0d after the fetch guard", n, c,
                     dec_edge[i]));
    if (dec_edge[i] <= newest_presented[c])
      fail($sformatf("edge %0d channel %0d: decision of edge %0d presented after the younger one of edge %0d", n, c,
                     dec_edge[i], newest_presented[c]));
    else
      newest_presented[c] = dec_edge[i];
  endfunction

  function automatic void port_edge(longint n, bit [3:0] transferred);
    for (int c = 0; c < 4; c++) begin
      if (last_valid[c] && !transferred[c])
        if (mem_valid[c] !== 1'b1 || mem_addr[c] !== last_addr[c] || mem_tag[c] !== last_tag[c])
          fail($sformatf("edge %0d channel %0d: request withdrawn or changed before its transfer", n, c));
      if (mem_valid[c] === 1'b1 && (!last_valid[c] || transferred[c]))
        on_presentation(c, n);
      jedec[c].refresh_level(n, mem_refresh[c], timing);
      if (mem_refresh[c] === 1'b1 && !refresh_seen[c])
        rise_edges[c].push_back(n);
      if (mem_refresh[c] !== 1'b1 && refresh_seen[c])
        fall_edges[c].push_back(n);
      refresh_seen[c] = (mem_refresh[c] === 1'b1);
    end
    last_valid = mem_valid;
    for (int c = 0; c < 4; c++) begin
      last_addr[c] = mem_addr[c];
      last_tag[c] = mem_tag[c];
    end
  endfunction

  function automatic void check_cell(longint n);
    cell_expect_t e;
    e = cell_now;
    if (e.kind == CELL_NONE) begin
      if (cell_valid !== 1'b0 || cell_error !== 1'b0 || cell_desc !== '0 || cell_data !== '0)
        fail($sformatf("edge %0d: cell outputs not all zero with no cell due (valid %b error %b)", n, cell_valid,
                       cell_error));
      return;
    end
    cnt_cells++;
    if (!e.filled)
      cnt_errors++;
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

  function automatic void step(longint n);
    bit [3:0] transferred;
    int exit_slot;
    int i;
    exit_slot = slot_of(n + 1 - latency);
    i = index_of(n + 1 - latency);
    cell_next = sb.exit_read(exit_slot, dec_word[i]);
    sb.write(exit_slot & 7);
    intake(n);
    sb.check_all(return_before_valid, return_before_tag, return_before_data, n);
    transferred = '0;
    for (int c = 0; c < 4; c++)
      if (last_valid[c] && mem_ready[c] === 1'b1) begin
        transferred[c] = 1'b1;
        on_transfer(c, n);
      end
    if (transferred == 4'hF)
      all_four++;
    return_before_valid = (mem_ret_valid === 1'b1);
    return_before_tag = mem_ret_tag;
    return_before_data = mem_ret_data;
    check_cell(n);
    cell_now = cell_next;
    port_edge(n, transferred);
  endfunction

  // stimulus for the next edge
  function automatic void drive(longint n);
    int pick;
    int turn;
    if (feeding && n + 1 >= feed_from && n + 1 < feed_until) begin
      turn = feed_turn % 4;
      feed_turn++;
      dec_valid = (backlog[turn] < backlog_cap);
      dec_data = dec_valid ? word_for(turn) : '0;
    end else if (dec_plan.exists(n + 1)) begin
      dec_valid = 1'b1;
      dec_data = dec_plan[n + 1];
      dec_plan.delete(n + 1);
    end else begin
      dec_valid = 1'b0;
      dec_data = '0;
    end

    for (int c = 0; c < 4; c++) begin
      if (n + 1 < ready_hold_until[c])
        mem_ready[c] = 1'b0;
      else
        mem_ready[c] = rng.chance(ready_permille);
      if (mem_valid[c] === 1'b1 && shown_edge[c] >= 0 && n - shown_edge[c] >= READY_BOUND)
        mem_ready[c] = 1'b1;
    end

    pick = -1;
    foreach (returns[k])
      if (returns[k].due <= n + 1 && (pick < 0 || returns[k].due < returns[pick].due))
        pick = k;
    if (pick >= 0 && rst_n === 1'b1 && core_reset_left == 0) begin
      mem_ret_valid = 1'b1;
      mem_ret_tag = returns[pick].tag;
      mem_ret_data = returns[pick].data;
      returns.delete(pick);
    end else begin
      mem_ret_valid = 1'b0;
      mem_ret_tag = '0;
      mem_ret_data = '0;
    end
  endfunction

  always @(negedge clk) begin
    longint n;
    n = edge_n;
    if (rst_n !== 1'b1) begin
      reset_before = 1'b1;
      if (n > 3 && (mem_valid !== 4'b0 || mem_refresh !== 4'b0 || cell_valid !== 1'b0 || cell_error !== 1'b0 ||
                    cell_desc !== '0 || cell_data !== '0))
        fail($sformatf("edge %0d: outputs not zero in reset", n));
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
    drive(n);
  end

  // register host
  logic [31:0] read_value;

  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("access to 0x%02h not acknowledged", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("reg_ack stuck after the access to 0x%02h", addr));
        break;
      end
    end
  endtask

  task automatic expect_read(logic [7:0] addr, longint expected, string name);
    access(1'b0, addr, '0);
    if (read_value !== 32'(expected))
      fail($sformatf("%s reads %0d, bench expects %0d", name, read_value, expected));
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // core reset of the given length, then the static registers and the enable
  // The decision already driven is taken before the reset starts.
  task automatic core_reset(int edges);
    dec_plan.delete();
    wait_edges(2);
    taking = 1'b0;
    @(negedge clk);
    core_reset_left = edges;
    wait (core_reset_left == 0);
    wait_edges(4);
  endtask

  task automatic start(int new_latency);
    start_with(new_latency, short_timing());
  endtask

  task automatic start_with(int new_latency, timing_t new_timing);
    timing = new_timing;
    latency = new_latency;
    guard = 32;
    access(1'b1, A_LATENCY, latency);
    access(1'b1, A_GUARD, guard);
    access(1'b1, A_T_RC, timing.t_rc);
    access(1'b1, A_T_RRD_S, timing.t_rrd_s);
    access(1'b1, A_T_RRD_L, timing.t_rrd_l);
    access(1'b1, A_T_FAW, timing.t_faw);
    access(1'b1, A_T_REFI, timing.t_refi);
    access(1'b1, A_T_RFC, timing.t_rfc);
    expect_read(A_LATENCY, latency, "LATENCY");
    expect_read(A_T_RC, timing.t_rc, "T_RC");
    access(1'b1, A_CONTROL, 1);
    wait_edges(8);
    taking = 1'b1;
  endtask

  // Decisions from edge first on, one every `every` edges, `count` of them
  task automatic plan(longint first, int count, int every, int channel_mode);
    longint e;
    e = first;
    for (int k = 0; k < count; k++) begin
      case (channel_mode)
        0: dec_plan[e] = word_for(rng.below(4));
        1: dec_plan[e] = word_for(k % 4);
        2: dec_plan[e] = word_for(k % 7 < 4 ? 0 : 1 + rng.below(3));
        default: dec_plan[e] = word_for(channel_mode - 3);
      endcase
      e += every;
    end
    last_planned = e;
  endtask

  // all four channels held, then released at one edge
  task automatic hold_all(int edges);
    longint release_edge;
    release_edge = edge_n + edges;
    foreach (ready_hold_until[c])
      ready_hold_until[c] = release_edge;
  endtask

  task automatic drain();
    longint start_edge;
    foreach (ready_hold_until[c])
      ready_hold_until[c] = 0;
    ready_permille = 1000;
    start_edge = edge_n;
    while (edge_n < last_planned + latency + 8 || returns.size() != 0 || !sb.idle()) begin
      @(posedge clk);
      if (edge_n - start_edge > 8000) begin
        fail("drain did not finish");
        break;
      end
    end
    wait_edges(40);
  endtask

  task automatic final_check();
    drain();
    expect_read(A_STATUS, 1, "STATUS (IDLE, enabled)");
    expect_read(8'h10, cnt_decisions, "CNT_DECISIONS");
    expect_read(8'h11, cnt_cells, "CNT_CELLS");
    expect_read(8'h12, cnt_errors, "CNT_ERROR_CELLS");
    expect_read(8'h15, cnt_fetches, "CNT_FETCHES");
    expect_read(8'h16, cnt_late_accepts, "CNT_LATE_ACCEPTS");
    expect_read(8'h17, sb.written, "CNT_RET_WRITTEN");
    expect_read(8'h18, sb.late, "CNT_RET_LATE");
    expect_read(8'h19, sb.stale, "CNT_RET_STALE");
    expect_read(8'h1A, sb.overflow, "CNT_RET_OVERFLOW");
    if (cnt_presented != cnt_fetches)
      fail($sformatf("%0d requests presented, %0d transferred", cnt_presented, cnt_fetches));
    $display("NOTE epoch %0d: decisions %0d cells %0d errors %0d fetches %0d late accepts %0d written %0d late %0d stale %0d, all four channels at one edge %0d times",
             epoch, cnt_decisions, cnt_cells, cnt_errors, cnt_fetches, cnt_late_accepts, sb.written, sb.late,
             sb.stale, all_four);
  endtask

  task automatic wait_until(longint e);
    while (edge_n < e)
      @(posedge clk);
  endtask

  // refresh gaps and picks of one epoch
  // A gap is T_RFC edges long and comes every T_REFI edges, and channel N's
  // gap follows channel N - 1's by floor(T_REFI / 4).
  function automatic void check_gaps();
    int quarter;
    bit found;
    quarter = timing.t_refi / 4;
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < rise_edges[c].size(); m++) begin
        if (m < fall_edges[c].size() && fall_edges[c][m] - rise_edges[c][m] != timing.t_rfc)
          fail($sformatf("channel %0d: memN_refresh high from edge %0d for %0d edges, T_RFC %0d", c,
                         rise_edges[c][m], fall_edges[c][m] - rise_edges[c][m], timing.t_rfc));
        if (m > 0 && rise_edges[c][m] - rise_edges[c][m - 1] != timing.t_refi)
          fail($sformatf("channel %0d: gaps start at edges %0d and %0d, T_REFI %0d", c, rise_edges[c][m - 1],
                         rise_edges[c][m], timing.t_refi));
        if (c > 0 && rise_edges[c - 1].size() > 0 && rise_edges[c][m] - quarter >= rise_edges[c - 1][0]) begin
          found = 1'b0;
          for (int x = 0; x < rise_edges[c - 1].size(); x++)
            if (rise_edges[c - 1][x] == rise_edges[c][m] - quarter)
              found = 1'b1;
          if (!found)
            fail($sformatf("channel %0d: gap at edge %0d has no gap of channel %0d %0d edges before it", c,
                           rise_edges[c][m], c - 1, quarter));
        end
      end
    end
  endfunction

  // The channel picks nothing in cycles g - T_RC - 2 to g + T_RFC - 2 around
  // a gap that starts at edge g.
  function automatic bit closed_for_refresh(int c, longint k);
    for (int m = 0; m < rise_edges[c].size(); m++)
      if (k >= rise_edges[c][m] - timing.t_rc - 2 && k <= rise_edges[c][m] + timing.t_rfc - 2)
        return 1'b1;
    return 1'b0;
  endfunction

  // Oldest decision of channel c that is in the window at pick cycle k and
  // inside its fetch guard, or -1. A decision taken at edge t can be picked
  // from cycle t + 1, and one presented at edge p was picked in cycle p - 2.
  function automatic longint oldest_eligible(int c, longint k, int first);
    longint t;
    for (int j = first; j < taken_edges[c].size(); j++) begin
      t = taken_edges[c][j];
      if (t + 1 > k)
        return -1;
      if (presented_for.exists(t) && presented_for[t] < k + 2)
        continue;
      if (k + 2 <= t + latency - guard)
        return t;
    end
    return -1;
  endfunction

  int stop_at_limit [4];
  int stop_before_limit [4];
  int resume_at_once [4];

  // After a transfer at edge a the channel rests in cycle a, then picks in the
  // first open cycle k that finds an eligible entry, and presents the oldest
  // one at edge k + 2. With the spacing registers at 4 or less nothing else
  // holds it, so every request edge after edge from is predicted exactly.
  function automatic void check_picks(longint from, longint to);
    longint a;
    longint predicted;
    longint decision;
    longint actual;
    int next;
    int first;
    int checked;
    for (int c = 0; c < 4; c++) begin
      checked = 0;
      stop_at_limit[c] = 0;
      stop_before_limit[c] = 0;
      resume_at_once[c] = 0;
      next = 0;
      first = 0;
      for (int x = 0; x < transfer_edges[c].size(); x++) begin
        a = transfer_edges[c][x];
        if (a < from)
          continue;
        while (first < taken_edges[c].size() && presented_for.exists(taken_edges[c][first]) &&
               presented_for[taken_edges[c][first]] <= a)
          first++;

        predicted = -1;
        decision = -1;
        for (longint k = a + 1; k + timing.t_rc + 2 <= to && predicted < 0; k++) begin
          if (closed_for_refresh(c, k))
            continue;
          decision = oldest_eligible(c, k, first);
          if (decision >= 0)
            predicted = k + 2;
        end
        if (predicted < 0)
          continue;

        while (next < presented_edges[c].size() && presented_edges[c][next] <= a)
          next++;
        actual = next < presented_edges[c].size() ? presented_edges[c][next] : -1;
        if (actual != predicted) begin
          fail($sformatf("channel %0d: after the transfer at edge %0d the next request rises at edge %0d, expected %0d",
                         c, a, actual, predicted));
          continue;
        end
        checked++;
        if (!presented_for.exists(decision) || presented_for[decision] != predicted)
          fail($sformatf("channel %0d: the request at edge %0d is not for the oldest eligible decision (edge %0d)",
                         c, predicted, decision));

        for (int m = 0; m < rise_edges[c].size(); m++) begin
          if (predicted - 2 == rise_edges[c][m] - timing.t_rc - 3)
            stop_at_limit[c]++;
          if (predicted == rise_edges[c][m] + timing.t_rfc + 1) begin
            resume_at_once[c]++;
            if (a + 1 == rise_edges[c][m] - timing.t_rc - 2)
              stop_before_limit[c]++;
          end
        end
      end
      $display("NOTE channel %0d: %0d request edges predicted, %0d gaps, last pick at the limit %0d times, held by it %0d times, resumed at the gap end %0d times",
               c, checked, rise_edges[c].size(), stop_at_limit[c], stop_before_limit[c], resume_at_once[c]);
      if (stop_at_limit[c] == 0 || stop_before_limit[c] == 0 || resume_at_once[c] < 2)
        fail($sformatf("coverage: channel %0d did not meet its gaps at both sides of the pick limit", c));
    end
  endfunction

  // one epoch of the refresh run
  // Every channel keeps about backlog_cap entries waiting. Before each gap its
  // ready is held low for a few edges, so that the transfer at the release
  // sets the phase of its picks. The last pick before the gap then falls 0 to
  // 3 cycles ahead of the limit, a different distance at each gap.
  task automatic refresh_epoch(timing_t new_timing);
    longint first_gap;
    longint gap;
    longint release_edge;
    longint last_gap;
    longint check_from;
    int quarter;
    start_with(480, new_timing);
    expect_read(A_T_REFI, timing.t_refi, "T_REFI");
    expect_read(A_T_RFC, timing.t_rfc, "T_RFC");
    never_permille = 30;
    late_permille = 10;
    near_exit_permille = 20;
    check_from = t0 + 1024 + 40;
    feed_from = t0 + 1024 - 40;
    feed_until = t0 + 1024 + 7 * timing.t_refi;
    last_planned = feed_until;
    feeding = 1'b1;

    while (rise_edges[0].size() == 0 && edge_n < t0 + 1024 + timing.t_refi)
      @(posedge clk);
    if (rise_edges[0].size() == 0) begin
      fail("channel 0 shows no refresh gap");
      feeding = 1'b0;
      return;
    end
    first_gap = rise_edges[0][0];
    quarter = timing.t_refi / 4;
    last_gap = first_gap;
    for (int m = 0; m < 6; m++)
      for (int c = 0; c < 4; c++) begin
        gap = first_gap + m * timing.t_refi + c * quarter;
        release_edge = gap - timing.t_rc - 16 - (m + c) % 4;
        if (release_edge - 12 < check_from)
          continue;
        wait_until(release_edge - 10);
        ready_hold_until[c] = release_edge;
        last_gap = gap;
      end

    wait_until(last_gap + timing.t_rfc + 40);
    feeding = 1'b0;
    check_gaps();
    check_picks(check_from, edge_n);
    last_planned = edge_n;
    final_check();
    expect_read(8'h13, 0, "CNT_WINDOW_FULL");
    expect_read(8'h14, 0, "CNT_GUARD_DROPS");
  endtask

  // runs
  // groups: a decision at every edge fills the whole slot table, so takes,
  // clears, buffer writes and acceptances meet in one group and in others at
  // every edge, every slot boundary included. Held channels then take four
  // acceptances at one edge, of neighbouring slots.
  task automatic run_groups();
    start(256);
    plan(edge_n + 20, 1500, 1, 1);
    wait_edges(1100);
    repeat (12) begin
      hold_all(rng.range(10, 30));
      wait_edges(rng.range(40, 60));
    end
    ready_permille = 700;
    wait_edges(300);
    final_check();

    // an odd latency puts the exit's group against other takes
    core_reset(16);
    start(263);
    never_permille = 200;
    plan(edge_n + 20, 1400, 1, 0);
    wait_edges(1300);
    repeat (10) begin
      hold_all(rng.range(8, 24));
      wait_edges(rng.range(30, 50));
    end
    final_check();
  endtask

  // window: all channels held while the window fills, then released one
  // channel at a time, so that new entries take low rows while older ones of
  // their channel sit in high rows, and the reverse, near both ends of the
  // diagonal (rows 0 to 9 and 70 to 79)
  task automatic run_window();
    start(480);
    never_permille = 50;
    late_permille = 20;
    near_exit_permille = 50;
    plan(edge_n + 1040, 2200, 1, 2);
    wait_edges(1000);
    for (int round = 0; round < 6; round++) begin
      foreach (ready_hold_until[c])
        ready_hold_until[c] = edge_n + 120 + 40 * ((c + round) % 4);
      wait_edges(300);
    end
    final_check();

    // a core reset with the window full, whose rows are not reset
    hold_all(100000);
    core_reset(16);
    foreach (ready_hold_until[c])
      ready_hold_until[c] = 0;
    start(480);
    plan(edge_n + 1040, 1200, 1, 0);
    wait_edges(1000);
    for (int round = 0; round < 3; round++) begin
      foreach (ready_hold_until[c])
        ready_hold_until[c] = edge_n + 100 + 50 * ((3 - c + round) % 4);
      wait_edges(260);
    end
    final_check();
  endtask

  // reset: core resets with every slot present, at different slot counts
  // and groups of the exit, then a clean epoch that must show no cell of them
  task automatic run_reset();
    int lengths [3] = '{16, 3, 40};
    for (int r = 0; r < 3; r++) begin
      start(256 + 77 * r);
      plan(edge_n + 20, 1100 + 37 * r, 1, 0);
      wait_edges(1100 + 37 * r);
      core_reset(lengths[r]);
    end
    start(300);
    plan(edge_n + 20, 900, 1, 0);
    wait_edges(600);
    final_check();
  endtask

  // refresh: picks stop and resume around every gap at the exact cycle. The
  // two settings differ in the parity of T_RFC, of T_REFI - T_RC and of
  // T_REFI / 4.
  task automatic run_refresh();
    timing_t odd_gap;
    timing_t even_gap;
    odd_gap = short_timing();
    odd_gap.t_rc = 3;
    odd_gap.t_refi = 402;
    odd_gap.t_rfc = 21;
    even_gap = short_timing();
    even_gap.t_refi = 438;
    even_gap.t_rfc = 24;
    refresh_epoch(odd_gap);
    core_reset(16);
    refresh_epoch(even_gap);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "groups";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed * 7 + 3);
    memory = new(seed);
    sb = new(8);
    foreach (jedec[c])
      jedec[c] = new(c);
    foreach (ready_hold_until[c])
      ready_hold_until[c] = 0;
    timing = short_timing();
    $display("NOTE test %s seed %0d period %0.3f ns", test, seed, period_ns);

    core_reset_left = 16;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (core_reset_left == 0);
    wait_edges(4);

    case (test)
      "groups": run_groups();
      "window": run_window();
      "reset": run_reset();
      "refresh": run_refresh();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    wait (edge_n >= WATCHDOG_EDGES);
    fail($sformatf("watchdog: the run passed %0d edges", WATCHDOG_EDGES));
    finish_run();
  end

endmodule
