// Fetch window. Taken decisions wait here until their channel picks them or
// the fetch guard drops them. Each entry keeps a candidate flag (valid, not
// expired, bank open), which we look up a cycle ahead from the timers' next
// state, and a row of registers marking the older entries of its channel. The
// pick therefore starts from registers: an entry is granted when it is a
// candidate, its channel is ready and no older candidate of its channel is
// left. The grant register removes the entry in the next cycle, while its
// address and tag are read out to the request port.
module pfb_window #(
  parameter int WINDOW_DEPTH = 96
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             insert_valid,
  input  logic [28:0]      insert_address,
  input  logic [10:0]      insert_tag,
  input  logic [8:0]       slot_count,
  input  logic [8:0]       latency,
  input  logic [7:0]       fetch_guard,
  input  logic [3:0]       channel_open,
  input  logic [3:0][15:0] bank_open,
  input  logic [3:0]       request_waiting,
  input  logic [3:0]       accept_valid,
  output logic [3:0]       grant_valid,
  output logic [3:0][26:0] grant_addr,
  output logic [3:0][10:0] grant_tag,
  output logic             full,
  output logic             empty,
  output logic             guard_drop
);

  localparam int N = WINDOW_DEPTH;

  // The candidate flags are held in equal copies, one for each group of rows,
  // so that no copy has to reach the whole matrix.
  localparam int COPIES = 4;
  localparam int GROUP = (N + COPIES - 1) / COPIES;

  // Entry state
  logic [N-1:0]             valid;
  logic [N-1:0]             expired;
  logic [COPIES-1:0][N-1:0] candidate;
  logic [N-1:0]             grant;
  logic [N-1:0][26:0]       entry_addr;
  logic [N-1:0][10:0]       entry_tag;
  logic [N-1:0][3:0]        entry_channel;
  logic [3:0][N-1:0]        channel_member;

  // Fetch guard deadline
  // A grant takes two more edges to reach the port, so an entry is last
  // eligible in the cycle in which slot_count equals its slot plus
  // latency - fetch_guard - 1, and its expired flag is set at the end of that
  // cycle. The deadline register holds the slot that expires next. With
  // latency - fetch_guard of 2 or less an entry is past its deadline already
  // when it is inserted.
  logic [8:0] deadline_offset;
  logic       expire_on_insert;
  logic [8:0] deadline;
  logic [9:0] guard_span;

  assign guard_span = {1'b0, latency} - {2'b0, fetch_guard};

  always_ff @(posedge clk) begin
    deadline_offset <= guard_span[8:0] - 9'd2;
    expire_on_insert <= guard_span <= 10'd2;
    deadline <= slot_count - deadline_offset;
  end

  // Free entry select
  // The lowest free entry is found a cycle ahead, from the next valid vector,
  // so that an insert reaches the entry clock gates straight from registers.
  logic [N-1:0] valid_next;
  logic [N-1:0] next_free;
  logic [N-1:0] free_entry;
  logic [N-1:0] insert;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      next_free[i] = ~valid_next[i] & ~seen;
      seen = seen | ~valid_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= N'(1);
    end else begin
      free_entry <= next_free;
    end
  end

  assign insert = free_entry & {N{insert_valid}};

  // Entries
  logic [3:0] insert_channel;

  assign insert_channel = 4'b0001 << insert_address[1:0];

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic [26:0] addr;
    logic [10:0] tag;
    logic [3:0]  channel;

    pfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= insert_address[28:2];
      tag <= insert_tag;
      channel <= insert_channel;
    end

    assign entry_addr[i] = addr;
    assign entry_tag[i] = tag;
    assign entry_channel[i] = channel;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < N; i++) begin
        channel_member[c][i] = entry_channel[i][c];
      end
    end
  end

  // Older entries of the same channel
  // Row i marks the entries that are older than entry i and on its channel,
  // without its own bit. An insert loads its own row with the entries of its
  // channel and clears its column in the other rows, as it is the youngest.
  // The rows replace an age matrix and a channel compare for each pair, so the
  // pick reads one register for each pair and each row stays local.
  logic [N-1:0] same_channel;
  logic [N-1:0] blocked;
  logic         matrix_clk;

  assign same_channel = (channel_member[0] & {N{insert_channel[0]}}) |
                        (channel_member[1] & {N{insert_channel[1]}}) |
                        (channel_member[2] & {N{insert_channel[2]}}) |
                        (channel_member[3] & {N{insert_channel[3]}});

  pfb_clock_gate u_matrix_gate (
    .clk       (clk),
    .enable    (insert_valid),
    .scan_en   (scan_en),
    .gated_clk (matrix_clk)
  );

  for (genvar i = 0; i < N; i++) begin : g_row
    logic [N-1:0] older;

    if (i == 0) begin : g_first
      logic [N-1:1] upper;

      always_ff @(posedge matrix_clk) begin
        upper <= insert[i] ? same_channel[N-1:1] : upper & ~insert[N-1:1];
      end

      assign older = {upper, 1'b0};
    end else if (i == N - 1) begin : g_last
      logic [N-2:0] lower;

      always_ff @(posedge matrix_clk) begin
        lower <= insert[i] ? same_channel[N-2:0] : lower & ~insert[N-2:0];
      end

      assign older = {1'b0, lower};
    end else begin : g_middle
      logic [N-1:i+1] upper;
      logic [i-1:0]   lower;

      always_ff @(posedge matrix_clk) begin
        upper <= insert[i] ? same_channel[N-1:i+1] : upper & ~insert[N-1:i+1];
        lower <= insert[i] ? same_channel[i-1:0] : lower & ~insert[i-1:0];
      end

      assign older = {upper, 1'b0, lower};
    end

    assign blocked[i] = |(candidate[i / GROUP] & older);
  end

  // Candidates of the next cycle
  // bank_open holds the timers' flags of the next cycle. An inserted entry
  // looks up its bank from the insert fields, the others from their own.
  logic [N-1:0] keep;
  logic [N-1:0] deadline_hit;
  logic [N-1:0] bank_ready;
  logic         insert_ready;
  logic [N-1:0] candidate_next;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [3:0] bank_hit;
      for (int c = 0; c < 4; c++) begin
        bank_hit[c] = bank_open[c][entry_addr[i][3:0]];
      end
      bank_ready[i] = |(entry_channel[i] & bank_hit);
      deadline_hit[i] = entry_tag[i][8:0] == deadline;
    end
  end

  assign insert_ready = ~expire_on_insert & bank_open[insert_address[1:0]][insert_address[5:2]];
  assign keep = valid & ~grant & ~expired;
  assign candidate_next = (insert & {N{insert_ready}}) | (keep & ~deadline_hit & bank_ready);
  assign valid_next = keep | insert;

  // Pick
  // A channel rests while its grant is in flight, while its request waits,
  // and in the cycle after a transfer, when the timers take the restart. Its
  // readiness gates the pick last, as it comes from other units.
  logic [3:0]   channel_ready;
  logic [N-1:0] entry_ready;
  logic [N-1:0] pick;
  logic [3:0]   channel_pick;

  assign channel_ready = channel_open & ~grant_valid & ~request_waiting & ~accept_valid;

  assign entry_ready = (channel_member[0] & {N{channel_ready[0]}}) |
                       (channel_member[1] & {N{channel_ready[1]}}) |
                       (channel_member[2] & {N{channel_ready[2]}}) |
                       (channel_member[3] & {N{channel_ready[3]}});

  always_comb begin
    for (int i = 0; i < N; i++) begin
      pick[i] = candidate[i / GROUP][i] & ~blocked[i] & entry_ready[i];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel_pick
    assign channel_pick[c] = channel_ready[c] & |(candidate[c % COPIES] & channel_member[c]);
  end

  // Grant read-out
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant_addr[c] = '0;
      grant_tag[c] = '0;
      for (int i = 0; i < N; i++) begin
        grant_addr[c] = grant_addr[c] | ({27{grant[i] & channel_member[c][i]}} & entry_addr[i]);
        grant_tag[c] = grant_tag[c] | ({11{grant[i] & channel_member[c][i]}} & entry_tag[i]);
      end
    end
  end

  // Entry removal and expiry
  // An expired entry leaves after one cycle, as a guard drop unless it also
  // sits in the grant register. Only one slot matches the deadline per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      expired <= '0;
      grant_valid <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      guard_drop <= 1'b0;
    end else begin
      valid <= valid_next;
      expired <= (insert & {N{expire_on_insert}}) | (keep & deadline_hit);
      grant_valid <= channel_pick;
      full <= &valid_next;
      empty <= ~|valid_next;
      guard_drop <= |(valid & expired & ~grant);
    end
  end

  // The candidates and the grant take no reset, which keeps the late core
  // reset input off the pick. A reset closes every channel (channel_open and
  // the fetch hold), so nothing is picked before both have reloaded from the
  // cleared valid vector.
  always_ff @(posedge clk) begin
    candidate <= {COPIES{candidate_next}};
    grant <= pick;
  end

endmodule
