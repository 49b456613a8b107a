// Extra bench of pfb: refresh gaps after a restart, around a disable and at an enable after a static write
`timescale 1ns/1ps

module pfb_refresh_tb;
  import pfb_tb_pkg::*;

  localparam longint WATCHDOG_EDGES = 60000;
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int HOLD_EDGES = 1024;
  localparam int ERROR_LINES = 4;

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

  typedef enum int {OPEN, CLOSED, EITHER} closure_t;

  // ports and clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic dec_valid = 1'b0;
  logic [63:0] dec_data = '0;
  logic [3:0] mem_valid;
  logic [3:0] mem_ready = '1;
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
  realtime rise_time = 0.0;
  always @(posedge clk) begin
    edge_n = edge_n + 1;
    rise_time = $realtime;
  end

  // bench state
  Random rng;
  JedecChecker jedec [4];
  int latency = 480;
  int guard = 32;
  timing_t timing;

  int epoch = 0;
  bit reset_before = 1'b1;
  longint t0 = 0;
  longint last_edge = 0;
  int core_reset_left = 0;

  // decisions offered, and whether each was taken, as its cell tells
  logic [63:0] offered [longint];
  bit taken [longint];
  int next_serial = 1;
  int cnt_cells = 0;

  // what the ports showed in this epoch
  bit level [4][$];
  longint presented_edges [4][$];
  longint transfer_edges [4][$];
  logic [3:0] transfer_bank [4][$];
  longint presented_for [longint];
  longint transfer_for [longint];
  logic [3:0] last_valid;
  logic [26:0] last_addr [4];
  logic [10:0] last_tag [4];
  bit refresh_before [4];

  // CONTROL writes, and the restart that the next enable starts
  typedef struct {
    bit value;
    longint req_edge;
    longint ack_edge;
    longint aimed;
    bit restart;
    longint restart_edge;
    timing_t timing;
  } control_t;
  control_t controls [$];
  bit restart_pending = 1'b1;
  longint restart_edge = 0;

  // stimulus knobs
  bit feeding = 1'b0;
  int feed_turn = 0;
  int backlog_cap = 6;
  longint waiting [4][$];
  longint marker_from = -1;
  longint marker_to = -1;
  bit [3:0] marker_mask = 4'b1111;
  logic [63:0] planned [longint];
  bit intake_view = 1'b0;
  longint view_switch_edge = -1;
  bit view_switch_to = 1'b0;

  // the host's view of the gap schedule, for aiming a write
  bit control_busy = 1'b0;
  longint quiet_from = 0;
  bit anchor_valid = 1'b0;
  int anchor_channel = 0;
  longint anchor_edge = 0;
  int land_offset = 3;

  // cuts asked of the disable run, and the cuts reached
  int wanted_cuts [$];
  bit cut_reached [int];
  bit cut_resumed [int];

  function automatic longint modulo(longint value, longint base);
    longint r;
    r = value % base;
    return r < 0 ? r + base : r;
  endfunction

  // first gap of channel c, in enabled edges from the enable that restarts the phase
  function automatic int first_gap_offset(int c, timing_t t);
    return int'(modulo(t.t_refi - t.t_rfc - (3 - c) * (t.t_refi / 4), t.t_refi));
  endfunction

  function automatic logic [63:0] word_for(int channel);
    logic [63:0] w;
    w = rng.next();
    w[1:0] = 2'(channel);
    w[63:44] = 20'(next_serial);
    next_serial++;
    return w;
  endfunction

  // epochs
  function automatic void open_epoch(longint n);
    epoch++;
    t0 = n;
    offered.delete();
    taken.delete();
    presented_for.delete();
    transfer_for.delete();
    planned.delete();
    controls.delete();
    cnt_cells = 0;
    restart_pending = 1'b1;
    restart_edge = n;
    intake_view = 1'b0;
    view_switch_edge = -1;
    anchor_valid = 1'b0;
    quiet_from = n;
    last_valid = '0;
    foreach (jedec[c]) begin
      jedec[c].clear();
      level[c].delete();
      presented_edges[c].delete();
      transfer_edges[c].delete();
      transfer_bank[c].delete();
      waiting[c].delete();
      refresh_before[c] = 1'b0;
    end
  endfunction

  // one edge as the ports show it
  function automatic void check_cell(longint n);
    longint t;
    t = n - latency;
    if (cell_valid === 1'b1) begin
      if (!offered.exists(t)) begin
        fail($sformatf("edge %0d: a cell leaves with no decision offered at edge %0d", n, t));
      end else begin
        if (cell_desc !== offered[t])
          fail($sformatf("edge %0d: cell_desc 0x%016h, decision of edge %0d 0x%016h", n, cell_desc, t, offered[t]));
        taken[t] = 1'b1;
        cnt_cells++;
      end
      if (cell_error !== 1'b1 || cell_data !== '0)
        fail($sformatf("edge %0d: cell with error %b and data, no return was sent", n, cell_error));
    end else begin
      if (cell_valid !== 1'b0 || cell_error !== 1'b0 || cell_desc !== '0 || cell_data !== '0)
        fail($sformatf("edge %0d: cell outputs not all zero with no cell", n));
      if (offered.exists(t))
        taken[t] = 1'b0;
    end
  endfunction

  function automatic longint decision_of(logic [10:0] tag, longint n);
    longint d;
    d = n - 1 - t0 - longint'(tag);
    if (d < 0)
      return -1;
    return n - 1 - (d % 2048);
  endfunction

  function automatic void on_presentation(int c, longint n);
    longint t;
    t = decision_of(mem_tag[c], n);
    if (mem_refresh[c] === 1'b1)
      fail($sformatf("edge %0d channel %0d: request presented while memN_refresh is high", n, c));
    if (n < t0 + HOLD_EDGES)
      fail($sformatf("edge %0d channel %0d: request in the fetch hold (t0 %0d)", n, c, t0));
    if (t < 0 || !offered.exists(t)) begin
      fail($sformatf("edge %0d channel %0d: request tag 0x%03h matches no decision", n, c, mem_tag[c]));
      return;
    end
    if (int'(offered[t][1:0]) != c || mem_addr[c] !== offered[t][28:2])
      fail($sformatf("edge %0d channel %0d: request for the decision of edge %0d shows address 0x%07h", n, c, t,
                     mem_addr[c]));
    if (presented_for.exists(t))
      fail($sformatf("edge %0d channel %0d: second request for the decision of edge %0d", n, c, t));
    presented_for[t] = n;
    presented_edges[c].push_back(n);
    for (int k = 0; k < waiting[c].size(); k++)
      if (waiting[c][k] == t) begin
        waiting[c].delete(k);
        break;
      end
  endfunction

  function automatic void on_transfer(int c, longint a);
    longint t;
    t = decision_of(last_tag[c], a);
    if (t >= 0)
      transfer_for[t] = a;
    transfer_edges[c].push_back(a);
    transfer_bank[c].push_back(last_addr[c][3:0]);
    jedec[c].transfer(a, last_addr[c], 1'b1, timing);
  endfunction

  // Kept in the module, since the simulator misread a packed vector local to
  // step and saw a transfer as none.
  bit transferred [4];

  function automatic void step(longint n);
    last_edge = n;
    check_cell(n);
    for (int c = 0; c < 4; c++) begin
      transferred[c] = last_valid[c] === 1'b1 && mem_ready[c] === 1'b1;
      if (transferred[c])
        on_transfer(c, n);
    end
    for (int c = 0; c < 4; c++) begin
      if (last_valid[c] === 1'b1 && !transferred[c])
        if (mem_valid[c] !== 1'b1 || mem_addr[c] !== last_addr[c] || mem_tag[c] !== last_tag[c])
          fail($sformatf("edge %0d channel %0d: request withdrawn or changed before its transfer", n, c));
      if (mem_valid[c] === 1'b1 && (last_valid[c] !== 1'b1 || transferred[c]))
        on_presentation(c, n);
      if (mem_refresh[c] !== 1'b0 && mem_refresh[c] !== 1'b1)
        fail($sformatf("edge %0d channel %0d: memN_refresh unknown", n, c));
      level[c].push_back(mem_refresh[c] === 1'b1);
      if (mem_refresh[c] === 1'b1 && !refresh_before[c] && !control_busy && n > quiet_from + 2) begin
        anchor_valid = 1'b1;
        anchor_channel = c;
        anchor_edge = n;
      end
      refresh_before[c] = (mem_refresh[c] === 1'b1);
      while (waiting[c].size() > 0 && waiting[c][0] + latency - guard < n)
        void'(waiting[c].pop_front());
    end
    last_valid = mem_valid;
    for (int c = 0; c < 4; c++) begin
      last_addr[c] = mem_addr[c];
      last_tag[c] = mem_tag[c];
    end
  endfunction

  // stimulus for the next edge
  // The host counts an offer as taken by the intake it expects, so that
  // about backlog_cap entries wait on each channel.
  function automatic void offer_word(longint e, logic [63:0] w);
    offered[e] = w;
    dec_valid = 1'b1;
    dec_data = w;
    if (intake_view)
      waiting[w[1:0]].push_back(e);
  endfunction

  function automatic void offer(longint e, int c);
    offer_word(e, word_for(c));
  endfunction

  function automatic void drive(longint n);
    longint e;
    int c;
    e = n + 1;
    if (view_switch_edge >= 0 && e >= view_switch_edge) begin
      intake_view = view_switch_to;
      view_switch_edge = -1;
    end
    dec_valid = 1'b0;
    dec_data = '0;
    if (rst_n === 1'b1 && core_reset_left == 0) begin
      if (planned.exists(e)) begin
        offer_word(e, planned[e]);
      end else if (e >= marker_from && e <= marker_to) begin
        c = -1;
        for (int k = 0; k < 4; k++)
          if (marker_mask[k] && (c < 0 || waiting[k].size() < waiting[c].size()))
            c = k;
        offer(e, c);
      end else if (feeding) begin
        c = feed_turn % 4;
        feed_turn++;
        if (waiting[c].size() < backlog_cap)
          offer(e, c);
      end
    end
    mem_ready = '1;
  endfunction

  always @(negedge clk) begin
    longint n;
    n = edge_n;
    if (rst_n !== 1'b1) begin
      reset_before = 1'b1;
      if (n > 3 && (mem_valid !== 4'b0 || mem_refresh !== 4'b0 || cell_valid !== 1'b0))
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
  longint req_edge_seen;
  longint ack_edge_seen;

  // one access, raised at the falling edge of reg_clk the caller stands on
  task automatic handshake(bit write, logic [7:0] addr, logic [31:0] wdata);
    int waited;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_edge_seen = edge_n;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("access to 0x%02h not acknowledged", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    ack_edge_seen = edge_n;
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

  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata);
    @(negedge reg_clk);
    handshake(write, addr, wdata);
  endtask

  task automatic expect_read(logic [7:0] addr, longint expected, string name);
    access(1'b0, addr, '0);
    if (read_value !== 32'(expected))
      fail($sformatf("%s reads %0d, bench expects %0d", name, read_value, expected));
  endtask

  task automatic write_static(logic [7:0] addr, int value);
    access(1'b1, addr, value);
    case (addr)
      A_LATENCY: latency = value;
      A_GUARD: guard = value;
      A_T_RC: timing.t_rc = value;
      A_T_RRD_S: timing.t_rrd_s = value;
      A_T_RRD_L: timing.t_rrd_l = value;
      A_T_FAW: timing.t_faw = value;
      A_T_REFI: timing.t_refi = value;
      A_T_RFC: timing.t_rfc = value;
      default: ;
    endcase
    if (addr == A_T_REFI || addr == A_T_RFC) begin
      restart_pending = 1'b1;
      restart_edge = edge_n;
    end
  endtask

  // The request reaches the core at the second rising edge of reg_clk after
  // this falling one, 15 ns on, and the write follows a fixed number of clk
  // edges later. A clk edge at the same time as either reg_clk edge is a
  // race, and landing_sure is then cleared.
  bit landing_sure;

  function automatic longint landing_edge();
    real span;
    real now_span;
    longint whole;
    span = ($realtime + 15.0 - rise_time) / period_ns;
    now_span = ($realtime - rise_time) / period_ns;
    whole = longint'($floor(span));
    landing_sure = span - whole > 0.005 && span - whole < 0.995 && now_span - $floor(now_span) < 0.995 &&
                   now_span > 0.005;
    return edge_n + whole + land_offset;
  endfunction

  // CONTROL write raised now, with a decision offered at every edge around
  // the expected edge, so that the cells tell the edge it took
  task automatic control_now(bit value, longint aimed, int spread);
    control_t entry;
    marker_from = aimed - spread;
    marker_to = aimed + spread;
    view_switch_edge = aimed + 1;
    view_switch_to = value;
    entry.value = value;
    entry.aimed = aimed;
    entry.restart = value && restart_pending;
    entry.restart_edge = restart_edge;
    entry.timing = timing;
    control_busy = 1'b1;
    anchor_valid = 1'b0;
    handshake(1'b1, A_CONTROL, 32'(value));
    entry.req_edge = req_edge_seen;
    entry.ack_edge = ack_edge_seen;
    controls.push_back(entry);
    if (value)
      restart_pending = 1'b0;
    quiet_from = edge_n;
    control_busy = 1'b0;
  endtask

  task automatic set_enable(bit value);
    @(negedge reg_clk);
    control_now(value, landing_edge(), 6);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint e);
    while (edge_n < e)
      @(posedge clk);
  endtask

  task automatic core_reset(int edges);
    feeding = 1'b0;
    wait_edges(2);
    @(negedge clk);
    core_reset_left = edges;
    wait (core_reset_left == 0);
    wait_edges(4);
  endtask

  task automatic program_registers(int new_latency, int new_guard, timing_t t);
    write_static(A_LATENCY, new_latency);
    write_static(A_GUARD, new_guard);
    write_static(A_T_RC, t.t_rc);
    write_static(A_T_RRD_S, t.t_rrd_s);
    write_static(A_T_RRD_L, t.t_rrd_l);
    write_static(A_T_FAW, t.t_faw);
    write_static(A_T_REFI, t.t_refi);
    write_static(A_T_RFC, t.t_rfc);
    expect_read(A_T_RC, t.t_rc, "T_RC");
    expect_read(A_T_REFI, t.t_refi, "T_REFI");
    expect_read(A_T_RFC, t.t_rfc, "T_RFC");
  endtask

  task automatic wait_idle();
    int polls;
    polls = 0;
    do begin
      wait_edges(40);
      access(1'b0, A_STATUS, '0);
      if (++polls > 60) begin
        fail("bench: the block did not go idle");
        break;
      end
    end while (read_value[0] !== 1'b1);
  endtask

  function automatic longint last_transfer(longint limit);
    longint last;
    last = -1;
    for (int c = 0; c < 4; c++)
      for (int j = 0; j < transfer_edges[c].size(); j++)
        if (transfer_edges[c][j] <= limit && transfer_edges[c][j] > last)
          last = transfer_edges[c][j];
    return last;
  endfunction

  // all requests out, every cell left and IDLE back after the last transfer
  task automatic drain();
    longint last_offer;
    feeding = 1'b0;
    wait_edges(2);
    last_offer = 0;
    foreach (offered[t])
      if (t > last_offer)
        last_offer = t;
    wait_until(last_offer + latency + 40);
    wait_until(last_transfer(edge_n) + timing.t_rc + 4);
  endtask

  // ------------------------------------------------------------------
  // schedule of enabled edges, from the measured CONTROL edges

  typedef struct {
    longint w;
    bit value;
    bit restart;
    longint restart_edge;
    timing_t timing;
  } switch_t;
  switch_t switches [$];

  bit en_at [$];
  int seg_at [$];
  int phase_at [4][$];
  timing_t seg_timing [$];
  longint taken_list [4][$];

  function automatic bit intake_on(longint t);
    bit on;
    on = 1'b0;
    foreach (switches[k])
      if (switches[k].w < t)
        on = switches[k].value;
    return on;
  endfunction

  // Each write's edge comes from the decisions around it: an enable at edge w
  // drops the decision of edge w and takes that of w + 1, a disable the
  // reverse.
  function automatic bit find_switches();
    bit state;
    longint limit;
    longint w;
    switch_t s;
    int wrong;
    state = 1'b0;
    switches.delete();
    for (int k = 0; k < controls.size(); k++) begin
      limit = k + 1 < controls.size() ? controls[k + 1].req_edge : last_edge;
      w = -1;
      if (controls[k].value == state) begin
        fail($sformatf("bench: CONTROL write of %0d at edge %0d changes nothing", controls[k].value,
                       controls[k].req_edge));
        continue;
      end
      if (controls[k].value) begin
        for (longint t = controls[k].req_edge + 1; t <= limit && w < 0; t++)
          if (offered.exists(t) && taken.exists(t) && taken[t])
            w = t - 1;
        if (w < 0 || !offered.exists(w) || !taken.exists(w) || taken[w]) begin
          fail($sformatf("bench: the enable written from edge %0d is not bracketed by decisions", controls[k].req_edge));
          return 1'b0;
        end
      end else begin
        for (longint t = limit; t > controls[k].req_edge && w < 0; t--)
          if (offered.exists(t) && taken.exists(t) && taken[t])
            w = t;
        if (w < 0 || !offered.exists(w + 1) || !taken.exists(w + 1) || taken[w + 1]) begin
          fail($sformatf("bench: the disable written from edge %0d is not bracketed by decisions",
                         controls[k].req_edge));
          return 1'b0;
        end
      end
      if (w <= controls[k].req_edge || w >= controls[k].ack_edge)
        fail($sformatf("CONTROL = %0d carried out at edge %0d, outside its access (edges %0d to %0d)",
                       controls[k].value, w, controls[k].req_edge, controls[k].ack_edge));
      if (w != controls[k].aimed)
        $display("NOTE CONTROL = %0d aimed at edge %0d, carried out at edge %0d", controls[k].value,
                 controls[k].aimed, w);
      s.w = w;
      s.value = controls[k].value;
      s.restart = controls[k].restart;
      s.restart_edge = controls[k].restart_edge;
      s.timing = controls[k].timing;
      switches.push_back(s);
      state = s.value;
    end

    wrong = 0;
    foreach (offered[t])
      if (!taken.exists(t)) begin
        if (++wrong <= ERROR_LINES)
          fail($sformatf("bench: no cell edge for the decision of edge %0d", t));
      end else if (taken[t] != intake_on(t)) begin
        if (++wrong <= ERROR_LINES)
          fail($sformatf("decision of edge %0d taken %0d, expected %0d from the CONTROL edges", t, taken[t],
                         intake_on(t)));
      end
    return wrong == 0;
  endfunction

  // Enabled edges and each channel's phase. At an enabled edge the phase is
  // the one shown; at a disabled edge it is the held phase that the next
  // enable shows. Phase 0 starts a gap. A restart puts channel N X enabled
  // edges ahead of its first gap, at phase T_REFI - X, and until that gap
  // the phase is kept T_REFI higher, since no gap has begun.
  function automatic void build_schedule();
    int length;
    int next_phase [4];
    bit enabled;
    bit started;
    int segment;
    int si;
    longint e;
    timing_t t;
    length = level[0].size();
    en_at.delete();
    seg_at.delete();
    seg_timing.delete();
    foreach (phase_at[c])
      phase_at[c].delete();
    enabled = 1'b0;
    started = 1'b0;
    segment = -1;
    si = 0;
    for (int x = 0; x < length; x++) begin
      e = t0 + x;
      foreach (switches[k])
        if (switches[k].restart && switches[k].restart_edge == e)
          started = 1'b0;
      while (si < switches.size() && switches[si].w <= e) begin
        enabled = switches[si].value;
        if (enabled && switches[si].restart) begin
          seg_timing.push_back(switches[si].timing);
          segment = seg_timing.size() - 1;
          t = switches[si].timing;
          for (int c = 0; c < 4; c++)
            next_phase[c] = first_gap_offset(c, t) == 0 ? 0 : 2 * t.t_refi - first_gap_offset(c, t);
          started = 1'b1;
        end
        si++;
      end
      en_at.push_back(enabled && started);
      seg_at.push_back(started ? segment : -1);
      for (int c = 0; c < 4; c++) begin
        if (!started)
          phase_at[c].push_back(-1);
        else if (enabled) begin
          phase_at[c].push_back(next_phase[c]);
          next_phase[c]++;
          if (next_phase[c] == seg_timing[segment].t_refi || next_phase[c] == 2 * seg_timing[segment].t_refi)
            next_phase[c] = 0;
        end else
          phase_at[c].push_back(next_phase[c]);
      end
    end
  endfunction

  function automatic bit level_expected(int c, int x);
    if (!en_at[x])
      return 1'b0;
    return phase_at[c][x] < seg_timing[seg_at[x]].t_rfc;
  endfunction

  // Picks in cycle k. Enabled, a channel is closed from T_REFI - T_RC - 2 to
  // T_RFC - 2. Disabled, it is closed while its held phase still has gap
  // edges to show. A disabled channel whose held phase is in the T_RC + 2
  // phases before a gap may go either way.
  function automatic closure_t closure(int c, longint k);
    int x;
    int p;
    bit stop;
    timing_t t;
    x = int'(k - t0);
    if (k < t0 + HOLD_EDGES || x < 0 || x >= phase_at[c].size() || phase_at[c][x] < 0)
      return EITHER;
    t = seg_timing[seg_at[x]];
    p = phase_at[c][x];
    stop = (p % t.t_refi) >= t.t_refi - t.t_rc - 2;
    if (en_at[x])
      return (stop || p <= t.t_rfc - 2) ? CLOSED : OPEN;
    if (p < t.t_rfc)
      return CLOSED;
    return stop ? EITHER : OPEN;
  endfunction

  function automatic timing_t timing_at(longint k);
    int x;
    x = int'(k - t0);
    if (x >= 0 && x < seg_at.size() && seg_at[x] >= 0)
      return seg_timing[seg_at[x]];
    return timing;
  endfunction

  // length of the run of high memN_refresh edges that starts (dir 1) or ends (dir -1) at edge e
  function automatic int run_length(int c, longint e, int dir);
    int x;
    int count;
    x = int'(e - t0);
    count = 0;
    while (x >= 0 && x < level[c].size() && level[c][x]) begin
      count++;
      x += dir;
    end
    return count;
  endfunction

  function automatic void check_levels();
    int wrong;
    for (int c = 0; c < 4; c++) begin
      wrong = 0;
      for (int x = 0; x < level[c].size(); x++)
        if (level[c][x] != level_expected(c, x)) begin
          wrong++;
          if (wrong <= 2)
            fail($sformatf("edge %0d channel %0d: memN_refresh %0d, expected %0d (%s)", t0 + x, c, level[c][x],
                           level_expected(c, x), phase_text(c, x)));
        end
      if (wrong > 0)
        $display("NOTE channel %0d: memN_refresh differs from the schedule at %0d edges", c, wrong);
    end
  endfunction

  // first gap of each channel after each restart
  function automatic void check_first_gaps(bit need_resume);
    longint w;
    longint expected;
    longint rise;
    int x;
    int length;
    int offset;
    timing_t t;
    foreach (switches[k]) begin
      if (!switches[k].restart)
        continue;
      w = switches[k].w;
      t = switches[k].timing;
      for (int c = 0; c < 4; c++) begin
        offset = first_gap_offset(c, t);
        expected = w + offset;
        if (k + 1 < switches.size() && switches[k + 1].w <= expected + t.t_rfc)
          continue;
        x = int'(w - t0);
        while (x < level[c].size() && !level[c][x])
          x++;
        rise = t0 + x;
        length = run_length(c, rise, 1);
        $display("NOTE channel %0d: first gap after the enable at edge %0d starts at w + %0d for %0d edges (T_REFI %0d, T_RFC %0d)",
                 c, w, rise - w, length, t.t_refi, t.t_rfc);
        if (rise != expected)
          fail($sformatf("channel %0d: first gap after the enable at edge %0d starts at edge %0d (w + %0d), expected w + %0d",
                         c, w, rise, rise - w, offset));
        if (length != t.t_rfc)
          fail($sformatf("channel %0d: first gap after the enable at edge %0d lasts %0d edges, T_RFC %0d", c, w,
                         length, t.t_rfc));
        if (need_resume && !presented_for_edge(c, expected + t.t_rfc + 1))
          fail($sformatf("coverage: channel %0d presented no request at edge %0d, just after its first gap", c,
                         expected + t.t_rfc + 1));
      end
    end
  endfunction

  function automatic bit presented_for_edge(int c, longint p);
    for (int j = 0; j < presented_edges[c].size(); j++)
      if (presented_edges[c][j] == p)
        return 1'b1;
    return 1'b0;
  endfunction

  // entries of channel c taken by edge e and still waiting for a pick there
  function automatic int count_waiting(int c, longint e);
    int count;
    count = 0;
    for (int j = 0; j < taken_list[c].size(); j++) begin
      if (taken_list[c][j] > e)
        break;
      if ((!presented_for.exists(taken_list[c][j]) || presented_for[taken_list[c][j]] > e + 2) &&
          taken_list[c][j] + latency - guard > e + 2)
        count++;
    end
    return count;
  endfunction

  // every disable inside a gap: the part shown before it and the rest after the enable make T_RFC
  function automatic void check_disables();
    longint off_edge;
    longint on_edge;
    int x;
    int held;
    int shown_before;
    int shown_after;
    timing_t t;
    for (int k = 0; k + 1 < switches.size(); k++) begin
      if (switches[k].value || !switches[k + 1].value || switches[k + 1].restart)
        continue;
      off_edge = switches[k].w;
      on_edge = switches[k + 1].w;
      x = int'(off_edge - t0);
      if (seg_at[x] < 0)
        continue;
      t = seg_timing[seg_at[x]];
      for (int c = 0; c < 4; c++) begin
        held = phase_at[c][x];
        if (held > t.t_rfc)
          continue;
        shown_before = held == 0 ? 0 : run_length(c, off_edge - 1, -1);
        shown_after = run_length(c, on_edge, 1);
        $display("NOTE disable at edge %0d, enable at edge %0d (%0d edges later): channel %0d held at phase %0d, gap edges %0d before and %0d after, %0d entries waiting",
                 off_edge, on_edge, on_edge - off_edge, c, held, shown_before, shown_after,
                 count_waiting(c, off_edge));
        if (held < t.t_rfc && (shown_before != held || shown_after != t.t_rfc - held))
          fail($sformatf("channel %0d: gap cut by the disable at edge %0d after %0d edges goes on for %0d edges from the enable at edge %0d, T_RFC %0d",
                         c, off_edge, shown_before, shown_after, on_edge, t.t_rfc));
        if (held == t.t_rfc && shown_before != t.t_rfc)
          fail($sformatf("channel %0d: the gap before the disable at edge %0d lasts %0d edges, T_RFC %0d", c,
                         off_edge, shown_before, t.t_rfc));
        if (count_waiting(c, off_edge) > 0) begin
          cut_reached[held] = 1'b1;
          if (held < t.t_rfc && presented_for_edge(c, on_edge + t.t_rfc - held + 1))
            cut_resumed[held] = 1'b1;
        end
      end
    end
  endfunction

  function automatic string phase_text(int c, int x);
    int p;
    string text;
    timing_t t;
    if (phase_at[c][x] < 0)
      return "not started";
    t = seg_timing[seg_at[x]];
    p = phase_at[c][x];
    if (en_at[x])
      text = $sformatf("enabled, phase %0d", p % t.t_refi);
    else
      text = $sformatf("disabled, held phase %0d", p % t.t_refi);
    if (p >= t.t_refi)
      text = {text, " before the first gap"};
    return text;
  endfunction

  // No transfer within T_RC edges before a rise (memN_ready is high at every
  // edge), and no request picked in a closed cycle.
  function automatic void check_rules();
    longint r;
    longint p;
    longint last;
    int wrong;
    int shown;
    timing_t t;
    for (int c = 0; c < 4; c++)
      for (int x = 1; x < level[c].size(); x++) begin
        if (!level[c][x] || level[c][x - 1])
          continue;
        r = t0 + x;
        t = timing_at(r);
        last = -1;
        for (int j = 0; j < transfer_edges[c].size() && transfer_edges[c][j] <= r; j++)
          last = transfer_edges[c][j];
        if (last >= 0 && r - last < t.t_rc)
          fail($sformatf("channel %0d: memN_refresh rises at edge %0d, %0d edges after the transfer at edge %0d, T_RC %0d",
                         c, r, r - last, last, t.t_rc));
      end
    shown = 0;
    for (int c = 0; c < 4; c++) begin
      wrong = 0;
      for (int j = 0; j < presented_edges[c].size(); j++) begin
        p = presented_edges[c][j];
        if (closure(c, p - 2) != CLOSED)
          continue;
        wrong++;
        shown++;
        if (shown <= ERROR_LINES)
          fail($sformatf("channel %0d: request at edge %0d, picked in cycle %0d while the channel is closed (%s)", c,
                         p, p - 2, phase_text(c, int'(p - 2 - t0))));
      end
      if (wrong > 0)
        $display("NOTE channel %0d: %0d requests picked in closed cycles", c, wrong);
    end
  endfunction

  function automatic bit spacing_ok(int c, int last, longint k, logic [63:0] word, timing_t t);
    logic [3:0] bank;
    longint distance;
    int count;
    bank = word[5:2];
    count = 0;
    for (int j = last; j >= 0; j--) begin
      distance = k + 3 - transfer_edges[c][j];
      count++;
      if (distance < t.t_rrd_s || (count == 4 && distance < t.t_faw))
        return 1'b0;
      if (transfer_bank[c][j][1:0] == bank[1:0] && distance < t.t_rrd_l)
        return 1'b0;
      if (transfer_bank[c][j] == bank && distance < t.t_rc)
        return 1'b0;
      if (count >= 4 && distance > 200)
        break;
    end
    return 1'b1;
  endfunction

  // Oldest entry of channel c that is eligible in cycle k, or -1. A decision
  // taken at edge t can be picked from cycle t + 1, must present by edge
  // t + L - FETCH_GUARD, and its transfer at k + 3 must keep every spacing.
  function automatic longint oldest_eligible(int c, longint k, int first, int last);
    longint t;
    for (int j = first; j < taken_list[c].size(); j++) begin
      t = taken_list[c][j];
      if (t + 1 > k)
        return -1;
      if (presented_for.exists(t) && presented_for[t] < k + 2)
        continue;
      if (k + 2 > t + latency - guard)
        continue;
      if (spacing_ok(c, last, k, offered[t], timing_at(k)))
        return t;
    end
    return -1;
  endfunction

  // After a transfer at edge a the channel rests in cycle a, picks in the
  // first open cycle k with an eligible entry and presents it at edge k + 2.
  // Where that cycle may go either way, the next request is not predicted,
  // but it is counted whether the channel picked there or waited.
  function automatic int check_picks(longint from);
    longint a;
    longint predicted;
    longint decision;
    longint actual;
    closure_t cls;
    int next;
    int first;
    int checked;
    int missed;
    int either_picked;
    int either_waited;
    int at_limit;
    int resumed;
    int limit_total;
    int shown;
    limit_total = 0;
    shown = 0;
    for (int c = 0; c < 4; c++) begin
      checked = 0;
      missed = 0;
      either_picked = 0;
      either_waited = 0;
      at_limit = 0;
      resumed = 0;
      next = 0;
      first = 0;
      for (int x = 0; x < transfer_edges[c].size(); x++) begin
        a = transfer_edges[c][x];
        if (a < from)
          continue;
        while (first < taken_list[c].size() && presented_for.exists(taken_list[c][first]) &&
               presented_for[taken_list[c][first]] <= a)
          first++;
        while (next < presented_edges[c].size() && presented_edges[c][next] <= a)
          next++;
        actual = next < presented_edges[c].size() ? presented_edges[c][next] : -1;

        predicted = -1;
        decision = -1;
        cls = OPEN;
        for (longint k = a + 1; k + 2 <= last_edge && predicted < 0; k++) begin
          cls = closure(c, k);
          if (cls == CLOSED)
            continue;
          decision = oldest_eligible(c, k, first, x);
          if (decision >= 0)
            predicted = k + 2;
        end
        if (predicted < 0)
          continue;
        if (cls == EITHER) begin
          if (actual == predicted)
            either_picked++;
          else
            either_waited++;
          continue;
        end

        if (actual != predicted) begin
          missed++;
          shown++;
          if (shown <= ERROR_LINES)
            fail($sformatf("channel %0d: after the transfer at edge %0d the next request rises at edge %0d, expected %0d",
                           c, a, actual, predicted));
          continue;
        end
        checked++;
        if (!presented_for.exists(decision) || presented_for[decision] != predicted)
          fail($sformatf("channel %0d: the request at edge %0d is not for the oldest eligible decision (edge %0d)", c,
                         predicted, decision));
        if (closure(c, predicted - 1) == CLOSED && !level[c][predicted - 1 - t0])
          at_limit++;
        if (level[c][predicted - 2 - t0] && !level[c][predicted - 1 - t0])
          resumed++;
      end
      $display("NOTE channel %0d: %0d request edges predicted, %0d missed, %0d picked in the last cycle before a closure, %0d at the first edge after a gap; held in the span before a gap while disabled, %0d picked and %0d waited",
               c, checked, missed, at_limit, resumed, either_picked, either_waited);
      limit_total += at_limit;
    end
    return limit_total;
  endfunction

  // the whole epoch against the schedule
  // A restart run must also resume a request at the end of every first gap
  // and pick in the last cycle before a closure at least once.
  function automatic void check_epoch(bit need_resume);
    for (int c = 0; c < 4; c++)
      taken_list[c].delete();
    foreach (offered[t])
      if (taken.exists(t) && taken[t])
        taken_list[offered[t][1:0]].push_back(t);
    if (!find_switches())
      return;
    build_schedule();
    check_first_gaps(need_resume);
    check_disables();
    check_rules();
    check_levels();
    if (check_picks(t0 + HOLD_EDGES + 8) == 0 && need_resume)
      fail("coverage: no request picked in the last cycle before a closure");
  endfunction

  task automatic final_check();
    int decisions;
    int drops;
    int never;
    int fetches;
    int late;
    decisions = 0;
    drops = 0;
    never = 0;
    foreach (offered[t])
      if (taken[t]) begin
        decisions++;
        if (!presented_for.exists(t))
          never++;
      end else
        drops++;
    fetches = 0;
    for (int c = 0; c < 4; c++)
      fetches += transfer_edges[c].size();
    late = 0;
    foreach (transfer_for[t])
      if (transfer_for[t] >= t + latency - 1)
        late++;
    expect_read(A_STATUS, 1, "STATUS (IDLE)");
    expect_read(8'h10, decisions, "CNT_DECISIONS");
    expect_read(8'h11, cnt_cells, "CNT_CELLS");
    expect_read(8'h12, cnt_cells, "CNT_ERROR_CELLS");
    expect_read(8'h13, 0, "CNT_WINDOW_FULL");
    expect_read(8'h14, never, "CNT_GUARD_DROPS");
    expect_read(8'h15, fetches, "CNT_FETCHES");
    expect_read(8'h16, late, "CNT_LATE_ACCEPTS");
    expect_read(8'h17, 0, "CNT_RET_WRITTEN");
    expect_read(8'h1B, drops, "CNT_DISABLED_DROPS");
    $display("NOTE epoch %0d: decisions %0d dropped while disabled %0d fetches %0d guard drops %0d, CONTROL writes %0d",
             epoch, decisions, drops, fetches, never, controls.size());
  endtask

  // ------------------------------------------------------------------
  // runs

  function automatic timing_t refresh_timing(int t_rc, int t_refi, int t_rfc);
    timing_t t;
    t.t_rc = t_rc;
    t.t_rrd_s = 4;
    t.t_rrd_l = 4;
    t.t_faw = 4;
    t.t_refi = t_refi;
    t.t_rfc = t_rfc;
    return t;
  endfunction

  // enable with the feed running, then run until every channel has shown
  // its first gap and `periods` more
  task automatic enable_and_run(int periods);
    longint w;
    int last_first;
    feeding = 1'b1;
    wait_edges(16);
    set_enable(1'b1);
    w = controls[$].aimed;
    last_first = 0;
    for (int c = 0; c < 4; c++)
      if (first_gap_offset(c, timing) > last_first)
        last_first = first_gap_offset(c, timing);
    wait_until(w + last_first + timing.t_rfc + periods * timing.t_refi + 60);
  endtask

  // restart: after a core reset, and after taken writes of T_REFI and T_RFC
  task automatic run_restart();
    core_reset(16);
    wait_until(t0 + HOLD_EDGES + 8);
    program_registers(480, 32, refresh_timing(20, 1000, 400));
    enable_and_run(2);
    drain();
    check_epoch(1'b1);
    final_check();

    // channel 0 restarts at the first edge of its gap
    core_reset(16);
    wait_until(t0 + HOLD_EDGES + 8);
    program_registers(480, 32, refresh_timing(20, 1000, 250));
    enable_and_run(1);

    // A restart by register writes. Channels 0 and 1 start inside the span
    // of a gap, channel 2 30 edges ahead of its gap and so past the pick
    // limit, and channel 3 at the end of a gap.
    feeding = 1'b0;
    set_enable(1'b0);
    wait_idle();
    write_static(A_T_RC, 40);
    write_static(A_T_REFI, 600);
    write_static(A_T_RFC, 420);
    expect_read(A_T_RC, 40, "T_RC");
    expect_read(A_T_REFI, 600, "T_REFI");
    expect_read(A_T_RFC, 420, "T_RFC");
    enable_and_run(2);
    drain();
    check_epoch(1'b1);
    final_check();
  endtask

  // Disable at an edge `cut` edges into a gap of a channel in `mask`,
  // then enable again after `pause` edges. The request goes up only at a
  // falling reg_clk edge whose write would land on such an edge of the
  // schedule seen since the last enable.
  longint aimed_gap;
  int aimed_channel;

  task automatic disable_in_gap(int cut, bit [3:0] mask, int pause);
    longint w;
    longint g;
    int hit;
    hit = -1;
    while (hit < 0) begin
      @(negedge reg_clk);
      if (!anchor_valid)
        continue;
      w = landing_edge();
      if (!landing_sure)
        continue;
      g = w - cut;
      if (g <= quiet_from + 2)
        continue;
      for (int c = 0; c < 4 && hit < 0; c++)
        if (mask[c] && modulo(g - anchor_edge - (first_gap_offset(c, timing) -
                                                 first_gap_offset(anchor_channel, timing)), timing.t_refi) == 0)
          hit = c;
    end
    aimed_gap = g;
    aimed_channel = hit;
    $display("NOTE disable aimed at edge %0d, %0d edges into the gap of channel %0d from edge %0d", w, cut, hit, g);
    control_now(1'b0, w, 6);
    if (pause > 0)
      wait_edges(pause);
    set_enable(1'b1);
  endtask

  // The first disable is aimed mid-gap with the default offset, and the edge
  // at which memN_refresh falls corrects the offset for the rest.
  task automatic calibrate(bit [3:0] mask);
    longint aimed;
    longint fall;
    int x;
    wait (anchor_valid);
    disable_in_gap(timing.t_rfc / 2, mask, 0);
    aimed = controls[$ - 1].aimed;
    fall = -1;
    for (x = int'(aimed_gap - t0); x < level[aimed_channel].size() && level[aimed_channel][x]; x++)
      fall = t0 + x + 1;
    if (fall < 0 || fall >= aimed_gap + timing.t_rfc) begin
      fail("bench: the first disable did not land inside the gap it was aimed at");
      return;
    end
    land_offset += int'(fall - aimed);
    $display("NOTE a CONTROL write lands %0d clk edges after its request reaches the core", land_offset);
  endtask

  // disable: at the last edges of a gap and mid-gap, entries waiting and memN_ready high
  task automatic disable_epoch(timing_t t, int new_guard, int cuts [$], int slow_cut, bit [3:0] mask);
    core_reset(16);
    wait_until(t0 + HOLD_EDGES + 8);
    program_registers(480, new_guard, t);
    feeding = 1'b1;
    wait_edges(16);
    set_enable(1'b1);
    calibrate(mask);
    foreach (cuts[k]) begin
      disable_in_gap(cuts[k], mask, 0);
      wanted_cuts.push_back(cuts[k]);
    end
    if (slow_cut >= 0)
      disable_in_gap(slow_cut, mask, 3 * t.t_rc);
    wait (anchor_valid);
    wait_edges(t.t_refi);
    drain();
    check_epoch(1'b0);
    final_check();
    foreach (wanted_cuts[k]) begin
      if (!cut_reached.exists(wanted_cuts[k]))
        fail($sformatf("coverage: no disable %0d edges into a gap with entries waiting", wanted_cuts[k]));
      else if (wanted_cuts[k] < t.t_rfc && !cut_resumed.exists(wanted_cuts[k]))
        fail($sformatf("coverage: no request right after a gap resumed from a disable %0d edges into it",
                       wanted_cuts[k]));
    end
    wanted_cuts.delete();
    cut_reached.delete();
    cut_resumed.delete();
  endtask

  task automatic run_disable();
    int cuts [$];
    // the settings of the report, re-enabled at once, and once after a pause
    cuts = '{59, 58, 57, 30, 0, 60};
    disable_epoch(refresh_timing(40, 400, 60), 10, cuts, 58, 4'b1111);

    // T_RC far above the time between a disable and its enable
    cuts = '{59, 58, 57, 30};
    disable_epoch(refresh_timing(127, 400, 60), 10, cuts, -1, 4'b1111);
  endtask

  // idle: a T_RFC write as the block empties, and channel 0's gap at the enable
  localparam int BURST = 5;
  localparam int IDLE_T_RFC = 250;
  localparam int IDLE_TRIES = 3;

  longint burst_start = -1;
  longint first_try_edge = -1;

  // One try at the T_RFC write, landing no earlier than edge `from`, with the
  // enable right behind it. A register access takes about 90 edges, so a read
  // between the two would push the enable past T_RC even where the write was
  // taken too early. The read-back comes after the enable instead, and a try
  // that was not taken is undone in the bench's schedule.
  task automatic try_refresh_write(longint from, output bit written);
    timing_t previous;
    longint edge_before;
    longint raised;
    do
      @(negedge reg_clk);
    while (landing_edge() < from || !landing_sure);
    if (first_try_edge < 0)
      first_try_edge = landing_edge();
    handshake(1'b1, A_T_RFC, IDLE_T_RFC);
    raised = req_edge_seen;

    previous = timing;
    edge_before = restart_edge;
    timing.t_rfc = IDLE_T_RFC;
    restart_pending = 1'b1;
    restart_edge = edge_n;
    set_enable(1'b1);

    access(1'b0, A_T_RFC, '0);
    written = read_value == IDLE_T_RFC;
    if (!written) begin
      $display("NOTE T_RFC write raised at edge %0d not taken, T_RFC reads %0d", raised, read_value);
      timing = previous;
      restart_edge = edge_before;
      controls[$].restart = 1'b0;
      controls[$].timing = previous;
    end
  endtask

  task automatic run_idle();
    logic [63:0] word;
    logic [3:0] bank;
    longint rise;
    longint aimed;
    longint w;
    int last_first;
    bit written;
    core_reset(16);
    wait_until(t0 + HOLD_EDGES + 8);
    program_registers(480, 0, refresh_timing(120, 1000, 200));

    // Markers go to channel 3 only, which stays clear of its gaps here, so
    // that channel 0 carries the burst alone.
    marker_mask = 4'b1000;
    set_enable(1'b1);

    // landing offset from channel 0's first gap
    do
      @(posedge clk);
    while (!refresh_before[0]);
    rise = last_edge - run_length(0, last_edge, -1) + 1;
    land_offset += int'(rise - first_gap_offset(0, timing) - controls[$].aimed);

    // The disable lands on the burst's last decision, so that no decision
    // taken after the burst keeps the block busy past its last transfer.
    do
      @(negedge reg_clk);
    while (landing_edge() < rise + timing.t_rfc + BURST || !landing_sure);
    aimed = landing_edge();
    burst_start = aimed - (BURST - 1);
    bank = 4'(rng.below(16));
    for (int k = 0; k < BURST; k++) begin
      word = word_for(0);
      word[5:2] = bank;
      planned[burst_start + k] = word;
    end
    $display("NOTE burst of %0d decisions for channel 0, bank %0d, from edge %0d, gap from edge %0d", BURST, bank,
             burst_start, rise);
    control_now(1'b0, aimed, 6);

    // The last cell leaves at edge aimed + L and IDLE can follow two edges
    // later, so the first try is aimed just past that.
    written = 1'b0;
    for (int k = 1; k <= IDLE_TRIES && !written; k++) begin
      if (k == 1) begin
        try_refresh_write(aimed + latency + 4, written);
      end else begin
        set_enable(1'b0);
        wait_idle();
        try_refresh_write(0, written);
      end
      if (written)
        $display("NOTE T_RFC write taken at try %0d, enable at edge %0d", k, controls[$].aimed);
    end
    if (!written) begin
      fail($sformatf("bench: T_RFC write of %0d not taken in %0d tries", IDLE_T_RFC, IDLE_TRIES));
      return;
    end

    // every channel's first gap after the restart
    w = controls[$].aimed;
    last_first = 0;
    for (int c = 0; c < 4; c++)
      if (first_gap_offset(c, timing) > last_first)
        last_first = first_gap_offset(c, timing);
    wait_until(w + last_first + timing.t_rfc + 60);
    drain();
    check_epoch(1'b0);
    check_idle_run();
    final_check();
  endtask

  // The general rule check covers the rise at the enable. Here the run must
  // show that rise, the late accept that ends the burst, and a transfer
  // shortly before the edge that the first write was aimed at.
  function automatic void check_idle_run();
    longint w;
    longint last_channel;
    longint last_any;
    longint late_decision;
    int x;
    w = -1;
    foreach (switches[k])
      if (switches[k].value && switches[k].restart && switches[k].w > burst_start)
        w = switches[k].w;
    if (burst_start < 0 || w < 0) begin
      fail("coverage: no enable restarted the phase after the burst");
      return;
    end

    x = int'(w - t0);
    if (!level[0][x] || level[0][x - 1])
      fail($sformatf("coverage: memN_refresh of channel 0 does not rise at the enable at edge %0d", w));
    last_channel = -1;
    for (int j = 0; j < transfer_edges[0].size(); j++)
      if (transfer_edges[0][j] <= w)
        last_channel = transfer_edges[0][j];
    last_any = last_transfer(w);
    $display("NOTE channel 0: memN_refresh rises at the enable at edge %0d, %0d edges after the channel's last transfer (edge %0d) and %0d after the last on any channel (edge %0d), T_RC %0d",
             w, w - last_channel, last_channel, w - last_any, last_any, timing.t_rc);

    late_decision = burst_start + BURST - 1;
    if (!transfer_for.exists(late_decision))
      fail($sformatf("coverage: the decision of edge %0d, last of the burst, never transferred", late_decision));
    else if (transfer_for[late_decision] < late_decision + latency - 1)
      fail($sformatf("coverage: the decision of edge %0d transferred at edge %0d, before its exit read", late_decision,
                     transfer_for[late_decision]));
    else
      $display("NOTE the burst ends with a late accept at edge %0d, decision of edge %0d", transfer_for[late_decision],
               late_decision);

    last_any = last_transfer(first_try_edge);
    if (first_try_edge < 0 || last_any < first_try_edge - (timing.t_rc + 40))
      fail($sformatf("coverage: no transfer in the %0d edges before edge %0d, where the first T_RFC write was aimed",
                     timing.t_rc + 40, first_try_edge));
    else
      $display("NOTE first T_RFC write aimed at edge %0d, %0d edges after the last transfer", first_try_edge,
               first_try_edge - last_any);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "restart";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed * 7 + 3);
    foreach (jedec[c])
      jedec[c] = new(c);
    timing = refresh_timing(51, 8580, 385);
    timing.t_rrd_s = 3;
    timing.t_rrd_l = 6;
    timing.t_faw = 24;
    $display("NOTE test %s seed %0d period %0.3f ns", test, seed, period_ns);

    core_reset_left = 16;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait (core_reset_left == 0);
    wait_edges(4);

    case (test)
      "restart": run_restart();
      "disable": run_disable();
      "idle": run_idle();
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
