// Four-state traffic check of pfb at other latencies, with both resets under traffic
`timescale 1ns/1ps

module pfb_four_state_more_tb;

  localparam int EPOCHS = 3;
  localparam int POWER_ON_RESET_EDGES = 64;
  localparam int CORE_RESET_EDGES = 24;
  localparam int EPOCH_EDGES = 2600;
  localparam int LAST_EPOCH_EDGES = 2600;
  localparam int READY_LOW_BEFORE_RESET = 40;
  localparam int REGISTER_RESET_EDGE = 1500;
  localparam int REGISTER_RESET_CYCLES = 12;
  localparam int HANDSHAKE_LIMIT = 600;
  localparam realtime TIME_LIMIT = 12000.0;

  localparam logic [31:0] BLOCK_ID = 32'h5046_4201;
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CONTROL = 8'h01;
  localparam logic [7:0] A_LATENCY = 8'h04;
  localparam logic [7:0] A_T_REFI = 8'h0C;
  localparam logic [7:0] A_T_RFC = 8'h0D;
  localparam logic [7:0] A_CNT_CELLS = 8'h11;

  // The latencies stay off the two that the first stimulus runs. The
  // writes just outside the range must be ignored.
  localparam int LATENCY [1:EPOCHS] = '{257, 479, 333};
  localparam int BELOW_RANGE = 255;
  localparam int ABOVE_RANGE = 481;
  localparam int LAST_T_REFI = 1200;
  localparam int LAST_T_RFC = 100;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic [63:0]  dec_data = '0;
  logic [3:0]   mem_ready = '0;
  logic         mem_ret_valid = 1'b0;
  logic [10:0]  mem_ret_tag = '0;
  logic [511:0] mem_ret_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          mem0_valid, mem1_valid, mem2_valid, mem3_valid;
  wire          mem0_refresh, mem1_refresh, mem2_refresh, mem3_refresh;
  wire [26:0]   mem0_addr, mem1_addr, mem2_addr, mem3_addr;
  wire [10:0]   mem0_tag, mem1_tag, mem2_tag, mem3_tag;
  wire          cell_valid;
  wire          cell_error;
  wire [63:0]   cell_desc;
  wire [511:0]  cell_data;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  pfb dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .mem0_valid    (mem0_valid),
    .mem0_ready    (mem_ready[0]),
    .mem0_addr     (mem0_addr),
    .mem0_tag      (mem0_tag),
    .mem0_refresh  (mem0_refresh),
    .mem1_valid    (mem1_valid),
    .mem1_ready    (mem_ready[1]),
    .mem1_addr     (mem1_addr),
    .mem1_tag      (mem1_tag),
    .mem1_refresh  (mem1_refresh),
    .mem2_valid    (mem2_valid),
    .mem2_ready    (mem_ready[2]),
    .mem2_addr     (mem2_addr),
    .mem2_tag      (mem2_tag),
    .mem2_refresh  (mem2_refresh),
    .mem3_valid    (mem3_valid),
    .mem3_ready    (mem_ready[3]),
    .mem3_addr     (mem3_addr),
    .mem3_tag      (mem3_tag),
    .mem3_refresh  (mem3_refresh),
    .mem_ret_valid (mem_ret_valid),
    .mem_ret_tag   (mem_ret_tag),
    .mem_ret_data  (mem_ret_data),
    .cell_valid    (cell_valid),
    .cell_error    (cell_error),
    .cell_desc     (cell_desc),
    .cell_data     (cell_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [3:0]  mem_valid = {mem3_valid, mem2_valid, mem1_valid, mem0_valid};
  wire [3:0]  mem_refresh = {mem3_refresh, mem2_refresh, mem1_refresh, mem0_refresh};
  wire [10:0] mem_tag [4];

  assign mem_tag[0] = mem0_tag;
  assign mem_tag[1] = mem1_tag;
  assign mem_tag[2] = mem2_tag;
  assign mem_tag[3] = mem3_tag;

  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // edges and epochs
  // An epoch starts at t0, the first edge at which rst_n is high.
  longint edge_n = 0;
  int     epoch = 0;
  longint t0 = 0;
  bit     core_sampling = 1'b0;
  bit     in_core_reset = 1'b0;
  bit     reg_sampling = 1'b0;
  bit     in_register_reset = 1'b0;
  int     resets = 0;

  always @(posedge clk) begin
    edge_n = edge_n + 1;
    if (rst_n === 1'b1 && (!core_sampling || in_core_reset)) begin
      epoch = epoch + 1;
      t0 = edge_n;
      resets = resets + 1;
      core_sampling = 1'b1;
      in_core_reset = 1'b0;
    end else if (rst_n !== 1'b1 && core_sampling) begin
      in_core_reset = 1'b1;
    end
  end

  always @(posedge reg_clk)
    if (reg_rst_n === 1'b1)
      reg_sampling = 1'b1;

  function automatic longint next_k();
    return edge_n + 1 - t0;
  endfunction

  function automatic int epoch_edges(int e);
    return e == EPOCHS ? LAST_EPOCH_EDGES : EPOCH_EDGES;
  endfunction

  // Decisions come only after the enable write, and run thin in the fetch
  // hold, dense after it and thin again before the end of the epoch.
  function automatic bit offer_at(int e, longint k);
    if (e == 1)
      return (k >= 60 && k < 700 && k % 3 == 0) || (k >= 700 && k < 1500 && k % 2 == 0) ||
             (k >= 1500 && k % 5 == 0);
    if (e == 2)
      return (k >= 60 && k < 800 && k % 4 == 0) || (k >= 800 && k < 1600 && k % 2 == 0) ||
             (k >= 1600 && k % 3 == 0);
    return (k >= 60 && k < 700 && k % 3 == 0) || (k >= 780 && k < 1600 && k % 2 == 0) ||
           (k >= 1600 && k < 2100 && k % 4 == 0);
  endfunction

  function automatic string phase_now();
    longint k;
    k = edge_n - t0;
    if (in_core_reset)
      return "core reset";
    if (in_register_reset)
      return $sformatf("epoch %0d, register port reset", epoch);
    if (k < 1024)
      return $sformatf("epoch %0d, fetch hold", epoch);
    if (epoch < EPOCHS || k < epoch_edges(epoch) - 200)
      return $sformatf("epoch %0d, requests and returns", epoch);
    return $sformatf("epoch %0d, drain and register reads", epoch);
  endfunction

  // unknown samples
  // Outputs 0 to 9 are the core's controls, 10 and 11 the register port's,
  // and 12 and 13 the cell's word and data.
  localparam int OUTPUTS = 14;

  longint  core_samples = 0;
  longint  register_samples = 0;
  longint  unknown_total = 0;
  longint  unknown_count [2][OUTPUTS];
  longint  first_edge [2][OUTPUTS];
  longint  first_k [2][OUTPUTS];
  int      first_epoch [2][OUTPUTS];
  realtime first_time [2][OUTPUTS];
  string   first_phase [2][OUTPUTS];

  initial
    foreach (unknown_count[c, i])
      unknown_count[c][i] = 0;

  function automatic string output_name(int i);
    if (i < 4)
      return $sformatf("mem%0d_valid", i);
    if (i < 8)
      return $sformatf("mem%0d_refresh", i - 4);
    case (i)
      8: return "cell_valid";
      9: return "cell_error";
      10: return "reg_ack";
      11: return "reg_rdata";
      12: return "cell_desc";
      default: return "cell_data";
    endcase
  endfunction

  function automatic void note_unknown(int i);
    int c;
    c = in_core_reset ? 1 : 0;
    if (unknown_count[c][i] == 0) begin
      first_edge[c][i] = edge_n;
      first_k[c][i] = edge_n - t0;
      first_epoch[c][i] = epoch;
      first_time[c][i] = $realtime;
      first_phase[c][i] = phase_now();
    end
    unknown_count[c][i]++;
    unknown_total++;
  endfunction

  logic [9:0] core_controls;

  assign core_controls = {cell_error, cell_valid, mem_refresh, mem_valid};

  // The cell's word and data are defined at every edge, zero when no cell
  // leaves, so they are sampled like the controls, in the core reset too.
  always @(negedge clk)
    if (core_sampling) begin
      core_samples++;
      for (int i = 0; i < 10; i++)
        if ($isunknown(core_controls[i]))
          note_unknown(i);
      if ($isunknown(cell_desc))
        note_unknown(12);
      if ($isunknown(cell_data))
        note_unknown(13);
    end

  // reg_rdata is defined at every sample, and zero unless reg_ack is high
  always @(negedge reg_clk)
    if (reg_sampling) begin
      register_samples++;
      if ($isunknown(reg_ack))
        note_unknown(10);
      if ($isunknown(reg_rdata))
        note_unknown(11);
    end

  // traffic counts by epoch
  int offered [EPOCHS + 1];
  int cells [EPOCHS + 1];
  int error_cells [EPOCHS + 1];
  int good_cells [EPOCHS + 1];
  int cells_before_return [EPOCHS + 1];
  int cells_after_return [EPOCHS + 1];
  int transfers [EPOCHS + 1][4];
  int returns [EPOCHS + 1];
  int withheld [EPOCHS + 1];
  int strays [EPOCHS + 1];
  int refresh_seen [EPOCHS + 1][4];
  int reads [EPOCHS + 1];
  int writes [EPOCHS + 1];
  longint first_return_edge [EPOCHS + 1];
  string shortfalls [$];

  initial begin
    foreach (offered[e]) begin
      offered[e] = 0;
      cells[e] = 0;
      error_cells[e] = 0;
      good_cells[e] = 0;
      cells_before_return[e] = 0;
      cells_after_return[e] = 0;
      returns[e] = 0;
      withheld[e] = 0;
      strays[e] = 0;
      reads[e] = 0;
      writes[e] = 0;
      first_return_edge[e] = -1;
      for (int c = 0; c < 4; c++) begin
        transfers[e][c] = 0;
        refresh_seen[e][c] = 0;
      end
    end
  end

  // cell values
  // A cell leaving at edge n carries the word offered for edge n - LATENCY.
  // The memory model puts the tag at the top of each 64-bit lane, so a cell
  // with data must show its own tag in all eight lanes.
  logic [63:0] offered_word [longint];
  int          cell_faults [4];
  string       first_cell_fault [4];
  localparam string CELL_FAULT [4] = '{"cell_desc or cell_data not zero with no cell",
                                       "cell_data not zero on an error cell",
                                       "cell_desc differs from the decision word",
                                       "cell_data differs from the return of its tag"};

  initial
    foreach (cell_faults[f])
      cell_faults[f] = 0;

  function automatic void note_cell_fault(int f, string detail);
    if (cell_faults[f] == 0)
      first_cell_fault[f] = $sformatf("first at edge %0d (epoch %0d, t0 + %0d), %s", edge_n, epoch, edge_n - t0,
                                      detail);
    cell_faults[f]++;
  endfunction

  function automatic logic [10:0] tag_of(longint n);
    longint k;
    k = n - t0;
    return {2'((k / 512) % 4), 9'(k % 512)};
  endfunction

  always @(negedge clk)
    if (core_sampling && !in_core_reset && !$isunknown({cell_valid, cell_error, cell_desc, cell_data})) begin
      longint taken;
      taken = edge_n - LATENCY[epoch];
      if (cell_valid !== 1'b1) begin
        if (cell_desc !== '0 || cell_data !== '0)
          note_cell_fault(0, $sformatf("cell_desc 0x%016h", cell_desc));
      end else begin
        if (!offered_word.exists(taken) || offered_word[taken] !== cell_desc)
          note_cell_fault(2, $sformatf("cell_desc 0x%016h", cell_desc));
        if (cell_error === 1'b1 && cell_data !== '0)
          note_cell_fault(1, $sformatf("cell_desc 0x%016h", cell_desc));
        if (cell_error === 1'b0)
          for (int lane = 0; lane < 8; lane++)
            if (cell_data[lane * 64 + 53 +: 11] !== tag_of(taken)) begin
              note_cell_fault(3, $sformatf("tag 0x%03h, lane %0d holds 0x%03h", tag_of(taken), lane,
                                           cell_data[lane * 64 + 53 +: 11]));
              break;
            end
      end
    end

  always @(negedge clk)
    if (core_sampling && !in_core_reset) begin
      if (cell_valid === 1'b1) begin
        cells[epoch]++;
        if (cell_error === 1'b1)
          error_cells[epoch]++;
        if (cell_error === 1'b0)
          good_cells[epoch]++;
        if (first_return_edge[epoch] < 0 || edge_n < first_return_edge[epoch] + 2)
          cells_before_return[epoch]++;
        else
          cells_after_return[epoch]++;
      end
      for (int c = 0; c < 4; c++)
        if (mem_refresh[c] === 1'b1)
          refresh_seen[epoch][c]++;
    end

  // decisions
  int decision_index = 0;

  function automatic logic [63:0] decision_word(int n);
    logic [63:0] word;
    word[1:0] = 2'(n % 4);
    word[3:2] = 2'((n / 4) % 4);
    word[5:4] = 2'((n / 16) % 4);
    word[12:6] = 7'(n % 128);
    word[28:13] = 16'((n * 41) % 65536);
    word[35:29] = 7'((n * 3) % 128);
    word[42:36] = 7'(1 + n % 64);
    word[43] = 1'(n % 2);
    word[63:44] = 20'(n * 7 + 1);
    return word;
  endfunction

  always @(negedge clk) begin
    if (epoch > 0 && offer_at(epoch, next_k())) begin
      dec_valid = 1'b1;
      dec_data = decision_word(decision_index);
      decision_index++;
      if (rst_n === 1'b1) begin
        offered[epoch]++;
        offered_word[edge_n + 1] = dec_data;
      end
    end else begin
      dec_valid = 1'b0;
      dec_data = '0;
    end
  end

  // memory controller
  // As in the first stimulus: ready toggles and drops before each core reset,
  // every third transfer goes unanswered, every seventh answered one comes
  // twice, and three stray returns arrive in each fetch hold.
  typedef struct {
    logic [10:0] tag;
    longint      due;
    int          serial;
  } return_t;

  return_t pending [$];
  int transfer_serial = 0;

  localparam int STRAY_EDGE [1:EPOCHS] = '{700, 900, 800};

  function automatic bit stray_at(longint k, output logic [10:0] tag);
    longint taken;
    if (k < STRAY_EDGE[epoch] || k >= STRAY_EDGE[epoch] + 3)
      return 1'b0;
    taken = STRAY_EDGE[epoch] - 50 + 2 * (k - STRAY_EDGE[epoch]);
    tag = {2'((taken / 512) % 4), 9'(taken % 512)};
    return 1'b1;
  endfunction

  function automatic bit ready_at(int c, longint m);
    if (epoch < EPOCHS && next_k() > EPOCH_EDGES - READY_LOW_BEFORE_RESET && next_k() <= EPOCH_EDGES)
      return 1'b0;
    return !(((m + 5 * c) % 7) == 0 || ((m + 3 * c) % 13) == 0);
  endfunction

  always @(negedge clk) begin
    longint m;
    int pick;
    logic [10:0] stray_tag;
    m = edge_n + 1;
    for (int c = 0; c < 4; c++) begin
      mem_ready[c] = epoch > 0 && ready_at(c, m);
      if (mem_valid[c] === 1'b1 && mem_ready[c] && !$isunknown(mem_tag[c])) begin
        return_t r;
        if (rst_n === 1'b1)
          transfers[epoch][c]++;
        r.tag = mem_tag[c];
        r.serial = transfer_serial;
        if (transfer_serial % 3 == 2) begin
          withheld[epoch]++;
        end else begin
          r.due = m + 16 + (transfer_serial % 5) * 11;
          pending.push_back(r);
          if (transfer_serial % 7 == 0) begin
            r.due = r.due + 3;
            pending.push_back(r);
          end
        end
        transfer_serial++;
      end
    end

    pick = -1;
    foreach (pending[i])
      if (pending[i].due <= m && (pick < 0 || pending[i].due < pending[pick].due))
        pick = i;
    if (epoch > 0 && rst_n === 1'b1 && stray_at(next_k(), stray_tag)) begin
      mem_ret_valid = 1'b1;
      mem_ret_tag = stray_tag;
      mem_ret_data = {16{~32'(stray_tag)}};
      strays[epoch]++;
    end else if (pick >= 0) begin
      mem_ret_valid = 1'b1;
      mem_ret_tag = pending[pick].tag;
      mem_ret_data = {8{pending[pick].tag, 53'(pending[pick].serial)}};
      pending.delete(pick);
      if (rst_n === 1'b1) begin
        returns[epoch]++;
        if (first_return_edge[epoch] < 0)
          first_return_edge[epoch] = m;
      end
    end else begin
      mem_ret_valid = 1'b0;
      mem_ret_tag = '0;
      mem_ret_data = '0;
    end
  end

  // register host
  // An access that a register port reset meets is abandoned, as the port
  // abandons it, and is not counted.
  bit host_stuck = 1'b0;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    rdata = '0;
    done = 1'b0;
    if (host_stuck)
      return;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1)
      @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (++waited > HANDSHAKE_LIMIT) begin
        shortfalls.push_back($sformatf("access to 0x%02h not acknowledged within %0d reg_clk cycles",
                                       addr, HANDSHAKE_LIMIT));
        host_stuck = 1'b1;
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (++waited > HANDSHAKE_LIMIT) begin
        shortfalls.push_back($sformatf("reg_ack not low within %0d reg_clk cycles of the access to 0x%02h",
                                       HANDSHAKE_LIMIT, addr));
        host_stuck = 1'b1;
        return;
      end
    end
    done = 1'b1;
    if (write)
      writes[epoch]++;
    else
      reads[epoch]++;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    access(1'b1, addr, value, unused, done);
  endtask

  task automatic read_expect(logic [7:0] addr, logic [31:0] expected);
    logic [31:0] value;
    bit done;
    access(1'b0, addr, '0, value, done);
    if (done && value !== expected)
      shortfalls.push_back($sformatf("register 0x%02h read 0x%08h in epoch %0d, expected 0x%08h",
                                     addr, value, epoch, expected));
  endtask

  task automatic read_all();
    logic [7:0] addresses [$] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D};
    logic [31:0] value;
    bit done;
    for (int a = 8'h10; a <= 8'h1B; a++)
      addresses.push_back(8'(a));
    foreach (addresses[i])
      access(1'b0, addresses[i], '0, value, done);
  endtask

  // static registers of an epoch, written while the block is disabled and idle
  // An access takes about 110 edges, so the reads wait until the block runs.
  task automatic set_latency(int e);
    write_register(A_LATENCY, LATENCY[e]);
    if (e < EPOCHS) begin
      write_register(A_LATENCY, BELOW_RANGE);
      write_register(A_LATENCY, ABOVE_RANGE);
    end else begin
      write_register(A_T_REFI, LAST_T_REFI);
      write_register(A_T_RFC, LAST_T_RFC);
    end
    write_register(A_CONTROL, 32'd1);
    read_expect(A_LATENCY, LATENCY[e]);
    if (e == EPOCHS) begin
      read_expect(A_T_REFI, LAST_T_REFI);
      read_expect(A_T_RFC, LAST_T_RFC);
    end
  endtask

  // register port reset under traffic
  // The port is reset in the middle of an access, with reg_ack and reg_rdata
  // checked low throughout, and must then answer again.
  int register_reset_samples = 0;
  int register_reset_faults = 0;

  always @(negedge reg_clk)
    if (in_register_reset) begin
      register_reset_samples++;
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        register_reset_faults++;
    end

  initial begin
    wait (epoch == 2);
    while (next_k() < REGISTER_RESET_EDGE || reg_req !== 1'b1)
      @(negedge clk);
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    in_register_reset = 1'b1;
    repeat (REGISTER_RESET_CYCLES)
      @(negedge reg_clk);
    in_register_reset = 1'b0;
    reg_rst_n = 1'b1;
  end

  // report
  bit reported = 1'b0;

  task automatic report();
    int failed;
    if (reported)
      return;
    reported = 1'b1;
    for (int e = 1; e <= EPOCHS; e++) begin
      $display("FOUR STATE TRAFFIC epoch %0d: LATENCY %0d, %0d decisions offered, %0d cells out (%0d with cell_error, %0d without, %0d before the first return, %0d after), transfers %0d %0d %0d %0d, %0d returns, %0d transfers never answered, %0d returns never requested, refresh gaps %0d %0d %0d %0d edges, %0d register reads, %0d writes",
               e, LATENCY[e], offered[e], cells[e], error_cells[e], good_cells[e], cells_before_return[e],
               cells_after_return[e], transfers[e][0], transfers[e][1], transfers[e][2], transfers[e][3], returns[e],
               withheld[e], strays[e], refresh_seen[e][0], refresh_seen[e][1], refresh_seen[e][2],
               refresh_seen[e][3], reads[e], writes[e]);
      if (cells_before_return[e] == 0 || cells_after_return[e] == 0)
        shortfalls.push_back($sformatf("epoch %0d has no cell on one side of the first return", e));
      if (error_cells[e] == 0 || good_cells[e] == 0)
        shortfalls.push_back($sformatf("epoch %0d lacks an error cell or a cell with its data", e));
      if (returns[e] == 0 || withheld[e] == 0 || strays[e] == 0)
        shortfalls.push_back($sformatf("epoch %0d lacks an answered or an unanswered transfer, or a return never requested", e));
      for (int c = 0; c < 4; c++)
        if (transfers[e][c] == 0)
          shortfalls.push_back($sformatf("epoch %0d has no transfer on channel %0d", e, c));
      if (reads[e] < 20)
        shortfalls.push_back($sformatf("epoch %0d read only %0d registers", e, reads[e]));
    end
    for (int c = 0; c < 4; c++)
      if (refresh_seen[EPOCHS][c] == 0)
        shortfalls.push_back($sformatf("no refresh gap on channel %0d in epoch %0d", c, EPOCHS));
    if (register_reset_samples == 0)
      shortfalls.push_back("the register port reset was not applied");
    if (register_reset_faults != 0)
      shortfalls.push_back($sformatf("reg_ack or reg_rdata not low at %0d of %0d samples in the register port reset",
                                     register_reset_faults, register_reset_samples));
    foreach (cell_faults[f])
      if (cell_faults[f] != 0)
        shortfalls.push_back($sformatf("%s at %0d edges, %s", CELL_FAULT[f], cell_faults[f], first_cell_fault[f]));

    for (int c = 0; c < 2; c++)
      for (int i = 0; i < OUTPUTS; i++)
        if (unknown_count[c][i] != 0)
          $display("FOUR STATE UNKNOWN%s %s first at %0.3f ns, edge %0d (epoch %0d, t0 + %0d), %s; %0d unknown samples",
                   c ? " IN RESET" : "", output_name(i), first_time[c][i], first_edge[c][i], first_epoch[c][i],
                   first_k[c][i], first_phase[c][i], unknown_count[c][i]);
    foreach (shortfalls[i])
      $display("FOUR STATE SHORT %s", shortfalls[i]);
    $display("FOUR STATE SAMPLES %0d core, %0d register, %0d resets, %0d unknown, %0d edges",
             core_samples, register_samples, resets, unknown_total, edge_n);
    $display("FOUR STATE END");
    failed = unknown_total != 0 || shortfalls.size() != 0 || core_samples == 0 || register_samples == 0;
    if (failed)
      $error("FOUR STATE FAIL");
    $finish;
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    bit done;

    repeat (POWER_ON_RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    for (int e = 1; e <= EPOCHS; e++) begin
      wait (epoch == e);
      read_expect(A_ID, BLOCK_ID);
      set_latency(e);
      read_all();
      // Reads go on through the register port reset and into the core reset.
      while (epoch == e && !host_stuck && (e < EPOCHS ? rst_n === 1'b1 : edge_n - t0 < LAST_EPOCH_EDGES)) begin
        read_expect(A_ID, BLOCK_ID);
        if (epoch == e && rst_n === 1'b1)
          access(1'b0, A_CNT_CELLS, '0, value, done);
      end
    end
    read_all();
    report();
  end

  // core resets under traffic, one at the end of each epoch but the last
  initial
    for (int e = 1; e < EPOCHS; e++) begin
      wait (epoch == e);
      while (next_k() != EPOCH_EDGES)
        @(negedge clk);
      rst_n = 1'b0;
      repeat (CORE_RESET_EDGES)
        @(negedge clk);
      rst_n = 1'b1;
    end

  initial begin
    #(TIME_LIMIT);
    $display("FOUR STATE TIME-OUT at %0.1f ns, edge %0d", $realtime, edge_n);
    report();
  end

endmodule
