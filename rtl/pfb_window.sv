// Fetch window. Taken decisions wait here, with their channel and bank kept
// one-hot, until their channel picks them or the fetch guard drops them. Each
// cycle every channel grants its oldest eligible entry, judged by a pairwise age
// matrix against the registered bank and channel flags. The grant register
// removes the entry in the next cycle, while its address and tag are read out
// to the request port.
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

  // Entry state
  logic [N-1:0]       valid;
  logic [N-1:0]       expired;
  logic [N-1:0]       grant;
  logic [N-1:0][26:0] entry_addr;
  logic [N-1:0][10:0] entry_tag;
  logic [N-1:0][3:0]  entry_channel;
  logic [N-1:0][15:0] entry_bank;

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
  // so that an insert reaches the entry and age-row clock gates straight from
  // registers.
  logic [N-1:0] valid_next;
  logic [N-1:0] next_free;
  logic [N-2:0] next_row_skipped;
  logic [N-1:0] free_entry;
  logic [N-2:0] row_skipped;
  logic [N-1:0] insert;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      next_free[i] = ~valid_next[i] & ~seen;
      seen = seen | ~valid_next[i];
    end
  end

  // An age row changes only for an insert at or above its own index, so a
  // row is skipped when the free entry lies below it.
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < N - 1; i++) begin
      next_row_skipped[i] = below;
      below = below | ~valid_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entry <= N'(1);
      row_skipped <= ~(N-1)'(1);
    end else begin
      free_entry <= next_free;
      row_skipped <= next_row_skipped;
    end
  end

  assign insert = free_entry & {N{insert_valid}};

  // Insert fields, precomputed for the pick
  logic [3:0]  insert_channel;
  logic [15:0] insert_bank;

  assign insert_channel = 4'b0001 << insert_address[1:0];
  assign insert_bank = 16'h0001 << insert_address[5:2];

  for (genvar i = 0; i < N; i++) begin : g_entry
    logic        entry_clk;
    logic [26:0] addr;
    logic [10:0] tag;
    logic [3:0]  channel;
    logic [15:0] bank;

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
      bank <= insert_bank;
    end

    assign entry_addr[i] = addr;
    assign entry_tag[i] = tag;
    assign entry_channel[i] = channel;
    assign entry_bank[i] = bank;
  end

  // Age matrix
  // Row i holds one bit per younger index j: entry i is older than entry j.
  // An insert makes its entry the youngest, so its column sets and its row clears.
  for (genvar i = 0; i < N - 1; i++) begin : g_age
    logic          row_clk;
    logic [N-1:i+1] older;

    pfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert_valid & ~row_skipped[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      older <= insert[N-1:i+1] | (older & {(N-1-i){~insert[i]}});
    end
  end

  // Blocking matrix
  // blocked_by[i][j]: entry j is older than entry i on the same channel.
  logic [N-1:0][N-1:0] blocked_by;

  for (genvar i = 0; i < N; i++) begin : g_block_row
    for (genvar j = 0; j < N; j++) begin : g_block
      if (j < i) begin : g_lower
        assign blocked_by[i][j] = g_age[j].older[i] & |(entry_channel[i] & entry_channel[j]);
      end else if (j > i) begin : g_upper
        assign blocked_by[i][j] = ~g_age[i].older[j] & |(entry_channel[i] & entry_channel[j]);
      end else begin : g_self
        assign blocked_by[i][j] = 1'b0;
      end
    end
  end

  // Channel readiness
  // A channel rests while its grant is in flight, while its request waits,
  // and in the cycle after a transfer, when the timers take the restart.
  // These flags arrive late through their fan-out, so they gate each entry
  // after its bank lookup and not before it.
  logic [3:0] channel_ready;

  assign channel_ready = channel_open & ~grant_valid & ~request_waiting & ~accept_valid;

  // Pick
  logic [N-1:0]      eligible;
  logic [N-1:0]      pick;
  logic [3:0][N-1:0] channel_member;

  for (genvar i = 0; i < N; i++) begin : g_pick
    logic [3:0] bank_hit;

    for (genvar c = 0; c < 4; c++) begin : g_hit
      assign bank_hit[c] = |(entry_bank[i] & bank_open[c]);
      assign channel_member[c][i] = entry_channel[i][c];
    end

    assign eligible[i] = valid[i] & ~expired[i] & |(entry_channel[i] & channel_ready & bank_hit);
    assign pick[i] = eligible[i] & ~|(eligible & blocked_by[i]);
  end

  logic [3:0] channel_pick;

  for (genvar c = 0; c < 4; c++) begin : g_channel_pick
    assign channel_pick[c] = |(eligible & channel_member[c]);
  end

  // Grant read-out
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      grant_addr[c] = '0;
      grant_tag[c] = '0;
      for (int i = 0; i < N; i++) begin
        grant_addr[c] = grant_addr[c] | ({27{grant[i] & entry_channel[i][c]}} & entry_addr[i]);
        grant_tag[c] = grant_tag[c] | ({11{grant[i] & entry_channel[i][c]}} & entry_tag[i]);
      end
    end
  end

  // Entry removal and expiry
  // An expired entry leaves after one cycle, as a guard drop unless it also
  // sits in the grant register. Only one slot matches the deadline per cycle.
  logic [N-1:0] keep;
  logic [N-1:0] deadline_hit;

  for (genvar i = 0; i < N; i++) begin : g_expiry
    assign deadline_hit[i] = entry_tag[i][8:0] == deadline;
  end

  assign keep = valid & ~grant & ~expired;
  assign valid_next = keep | insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      expired <= '0;
      grant <= '0;
      grant_valid <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      guard_drop <= 1'b0;
    end else begin
      valid <= valid_next;
      expired <= (insert & {N{expire_on_insert}}) | (keep & deadline_hit);
      grant <= pick;
      grant_valid <= channel_pick;
      full <= &valid_next;
      empty <= ~|valid_next;
      guard_drop <= |(valid & expired & ~grant);
    end
  end

endmodule
