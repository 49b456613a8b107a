// Checkers, scoreboard and memory model of the pfb testbench
`timescale 1ns/1ps

package pfb_tb_pkg;

  int unsigned error_count = 0;
  int unsigned error_prints = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_prints < 60 || message.substr(0, 4) == "watch" || message.substr(0, 4) == "bench") begin
      error_prints++;
      $display("ERROR %s", message);
    end
  endfunction

  typedef struct {
    int t_rc;
    int t_rrd_s;
    int t_rrd_l;
    int t_faw;
    int t_refi;
    int t_rfc;
  } timing_t;

  // xorshift64* generator
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int bound);
      longint unsigned r;
      if (bound <= 1)
        return 0;
      r = next() >> 32;
      return int'(r % longint'(bound));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Cell data returned by the memory model, a function of the seed, channel, address and tag
  function automatic logic [511:0] cell_pattern(longint unsigned seed, int channel, logic [26:0] addr,
                                                logic [10:0] tag);
    logic [511:0] data;
    longint unsigned key;
    key = seed ^ (longint'(channel) << 40) ^ (longint'(addr) << 11) ^ longint'(tag);
    for (int i = 0; i < 8; i++)
      data[i*64 +: 64] = mix64(key * 64'd31 + longint'(i) * 64'h1000_0000_0001);
    return data;
  endfunction

  // DDR4 activate spacing and refresh gap rules on one request port
  class JedecChecker;
    int channel;
    longint last_bank [16];
    longint last_group [4];
    longint last_any;
    longint recent [$];
    longint last_unwaited;
    bit refresh_before;
    int transfers;
    int violations;

    function new(int number);
      channel = number;
      transfers = 0;
      violations = 0;
      clear();
    endfunction

    function void clear();
      foreach (last_bank[i])
        last_bank[i] = -100000;
      foreach (last_group[i])
        last_group[i] = -100000;
      last_any = -100000;
      recent.delete();
      last_unwaited = -100000;
      refresh_before = 0;
    endfunction

    function void report(string message);
      violations++;
      fail($sformatf("DDR4 rule, channel %0d: %s", channel, message));
    endfunction

    // A transfer at edge a is one activate of bank group addr[1:0], bank addr[3:2]
    function void transfer(longint a, logic [26:0] addr, bit unwaited, timing_t t);
      int group;
      int bank;
      group = int'(addr[1:0]);
      bank = int'(addr[3:0]);
      transfers++;
      if (a - last_bank[bank] < t.t_rc)
        report($sformatf("edge %0d bank %0d: %0d edges after the last activate of this bank, T_RC %0d",
                         a, bank, a - last_bank[bank], t.t_rc));
      if (a - last_group[group] < t.t_rrd_l)
        report($sformatf("edge %0d group %0d: %0d edges after the last activate in this group, T_RRD_L %0d",
                         a, group, a - last_group[group], t.t_rrd_l));
      if (a - last_any < t.t_rrd_s)
        report($sformatf("edge %0d: %0d edges after the last activate, T_RRD_S %0d", a, a - last_any,
                         t.t_rrd_s));
      if (recent.size() == 4 && a - recent[0] < t.t_faw)
        report($sformatf("edge %0d: five activates in %0d edges, T_FAW %0d", a, a - recent[0], t.t_faw));
      last_bank[bank] = a;
      last_group[group] = a;
      last_any = a;
      recent.push_back(a);
      if (recent.size() > 4)
        void'(recent.pop_front());
      if (unwaited)
        last_unwaited = a;
    endfunction

    // memN_refresh as set at edge n, after the transfers of edge n
    function void refresh_level(longint n, bit level, timing_t t);
      if (level && !refresh_before && n - last_unwaited < t.t_rc)
        report($sformatf("refresh rises at edge %0d, %0d edges after a transfer taken at once, T_RC %0d",
                         n, n - last_unwaited, t.t_rc));
      refresh_before = level;
    endfunction
  endclass

  typedef struct {
    logic [10:0] tag;
    logic [511:0] data;
    longint arrival;
  } queued_t;

  typedef enum int {CELL_NONE, CELL_TAKEN, CELL_UNSURE} cell_kind_t;

  typedef struct {
    cell_kind_t kind;
    int index;
    logic [63:0] word;
    bit filled;
    logic [511:0] data;
  } cell_expect_t;

  // Slot table and return queue, stepped edge by edge as the queue order rules give them
  class ReturnPath;
    bit present [512];
    bit unsure [512];
    bit [1:0] lap [512];
    bit requested [512];
    bit filled [512];
    int index [512];
    logic [511:0] data [512];
    queued_t queue [$];
    int depth;

    int written;
    int late;
    int stale;
    int overflow;
    int younger_first;
    int blocked_edges;
    int deepest;

    // drops whose counter depends on a decision not yet resolved
    int ambiguous [int][$];

    function new(int queue_depth);
      depth = queue_depth;
      written = 0;
      late = 0;
      stale = 0;
      overflow = 0;
      younger_first = 0;
      blocked_edges = 0;
      deepest = 0;
      reset();
    endfunction

    function void reset();
      foreach (present[i]) begin
        present[i] = 0;
        unsure[i] = 0;
        requested[i] = 0;
        filled[i] = 0;
        lap[i] = 0;
        index[i] = -1;
      end
      queue.delete();
      ambiguous.delete();
    endfunction

    function bit idle();
      foreach (present[i])
        if (present[i])
          return 0;
      return queue.size() == 0;
    endfunction

    // step 1: the exit read of slot s at edge n
    function cell_expect_t exit_read(int s, logic [63:0] word);
      cell_expect_t slot_cell;
      slot_cell.kind = CELL_NONE;
      slot_cell.index = -1;
      slot_cell.word = 0;
      slot_cell.filled = 0;
      slot_cell.data = 0;
      if (present[s]) begin
        slot_cell.kind = unsure[s] ? CELL_UNSURE : CELL_TAKEN;
        slot_cell.index = index[s];
        slot_cell.word = word;
        slot_cell.filled = filled[s];
        slot_cell.data = filled[s] ? data[s] : '0;
        present[s] = 0;
      end
      return slot_cell;
    endfunction

    // step 2: the oldest queued return outside the exit bank is written
    function void write(int exit_bank);
      int s;
      for (int i = 0; i < queue.size(); i++) begin
        s = int'(queue[i].tag[8:0]);
        if ((s & 7) != exit_bank) begin
          filled[s] = 1;
          data[s] = queue[i].data;
          written++;
          if (i > 0)
            younger_first++;
          queue.delete(i);
          return;
        end
      end
      if (queue.size() > 0)
        blocked_edges++;
    endfunction

    function void intake(int s, bit [1:0] l, int decision, bit not_sure);
      present[s] = 1;
      unsure[s] = not_sure;
      lap[s] = l;
      requested[s] = 0;
      filled[s] = 0;
      index[s] = decision;
    endfunction

    function void request(int s, bit [1:0] l);
      if (present[s] && lap[s] == l) begin
        requested[s] = 1;
        unsure[s] = 0;
      end
    endfunction

    // 0 passes, 1 late, 2 stale, 3 depends on an unresolved decision
    function int check(logic [10:0] tag);
      int s;
      s = int'(tag[8:0]);
      if (!present[s])
        return 1;
      if (lap[s] == tag[10:9] && requested[s] && !filled[s])
        return 0;
      if (unsure[s])
        return 3;
      return 2;
    endfunction

    function void drop(int verdict, logic [10:0] tag);
      int s;
      s = int'(tag[8:0]);
      case (verdict)
        1: late++;
        2: stale++;
        3: ambiguous[index[s]].push_back(1);
        default: ;
      endcase
    endfunction

    // step 3: the remaining queue, then the return sampled at the edge before
    function void check_all(bit have_return, logic [10:0] tag, logic [511:0] return_data, longint n);
      queued_t kept [$];
      queued_t entry;
      int verdict;
      foreach (queue[i]) begin
        verdict = check(queue[i].tag);
        if (verdict == 0)
          kept.push_back(queue[i]);
        else
          drop(verdict, queue[i].tag);
      end
      if (have_return) begin
        verdict = check(tag);
        if (verdict != 0)
          drop(verdict, tag);
        else if (kept.size() >= depth)
          overflow++;
        else begin
          entry.tag = tag;
          entry.data = return_data;
          entry.arrival = n - 1;
          kept.push_back(entry);
        end
      end
      queue = kept;
      if (queue.size() > deepest)
        deepest = queue.size();
    endfunction

    // a decision in an enable switch window is now known to be taken or not
    function void resolve(int decision, bit taken);
      if (ambiguous.exists(decision)) begin
        if (taken)
          stale += ambiguous[decision].size();
        else
          late += ambiguous[decision].size();
        ambiguous.delete(decision);
      end
    endfunction

    function int queued_position(logic [10:0] tag);
      foreach (queue[i])
        if (queue[i].tag == tag)
          return i;
      return -1;
    endfunction
  endclass

  typedef struct {
    logic [10:0] tag;
    logic [511:0] data;
    longint transfer_edge;
    longint release_edge;
    int channel;
    logic [26:0] addr;
  } pending_t;

  // Memory controller side: accepted requests wait here until their return
  class Memory;
    longint unsigned seed;
    pending_t pending [int];
    int calendar [1024][$];
    int due [$];
    int next_id;
    int accepted;
    int returned;
    longint worst_latency;

    function new(longint unsigned data_seed);
      seed = data_seed;
      next_id = 0;
      accepted = 0;
      returned = 0;
      worst_latency = 0;
    endfunction

    function int accept(int channel, logic [10:0] tag, logic [26:0] addr, longint a, longint release_edge,
                        bit scheduled);
      pending_t p;
      int id;
      p.tag = tag;
      p.addr = addr;
      p.channel = channel;
      p.transfer_edge = a;
      p.release_edge = release_edge;
      p.data = cell_pattern(seed, channel, addr, tag);
      id = next_id++;
      pending[id] = p;
      if (scheduled)
        calendar[int'(release_edge % 1024)].push_back(id);
      accepted++;
      return id;
    endfunction

    // returns released at edge n join the due list
    function void release_at(longint n);
      int slot;
      slot = int'(n % 1024);
      while (calendar[slot].size() > 0)
        due.push_back(calendar[slot].pop_front());
    endfunction

    function pending_t take(int id, longint n);
      pending_t p;
      p = pending[id];
      pending.delete(id);
      returned++;
      if (n - p.transfer_edge > worst_latency)
        worst_latency = n - p.transfer_edge;
      return p;
    endfunction

    function int outstanding();
      return pending.num();
    endfunction
  endclass

endpackage
