// Return path: the north-edge input register, an eight-entry return queue and
// the write into the prefetch buffer. Each edge we write the oldest queued
// return outside the exit read's bank, drop queued returns whose slot was just
// read by the exit (late) or just filled by a twin (stale), and check the
// registered arrival against the slot table as it stands after the edge. The
// entry to write is chosen an edge ahead, counting on the arrival to pass its
// check, and the write goes ahead only if that entry is valid by then.

module pfb_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mem_ret_valid,
  input  logic [10:0]  mem_ret_tag,
  input  logic [511:0] mem_ret_data,

  input  logic [8:0]   exit_slot,
  input  logic [2:0]   next_exit_bank,
  input  logic [8:0]   slot_count,
  input  logic         take,

  output logic [8:0]   lookup_slot,
  input  logic         lookup_present,
  input  logic [1:0]   lookup_lap,
  input  logic         lookup_requested,
  input  logic         lookup_filled,

  output logic         fill_valid,
  output logic [8:0]   fill_slot,

  output logic [7:0]   write_bank,
  output logic [5:0]   write_row,
  output logic [511:0] write_data,

  output logic         ev_ret_written,
  output logic [3:0]   ev_ret_late_count,
  output logic [3:0]   ev_ret_stale_count,
  output logic         ev_ret_overflow,
  output logic         retq_empty
);

  localparam int DEPTH = 8;

  // North-edge input register
  logic         arrival_valid;
  logic [10:0]  arrival_tag;
  logic [511:0] arrival_data;

  always_ff @(posedge clk) begin
    arrival_valid <= rst_n && mem_ret_valid;
  end

  // The tag and data registers load at every edge. A clock gate enabled by
  // mem_ret_valid would put the port's 450 ps budget on a gate that is clocked
  // early, which does not fit the cycle.
  always_ff @(posedge clk) begin
    arrival_tag  <= mem_ret_tag;
    arrival_data <= mem_ret_data;
  end

  // Queue state
  // bus_select, chosen_bank and chosen_slot describe the entry chosen for the
  // coming edge, and write_pending says that one was chosen.
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][8:0]       entry_slot;
  logic [DEPTH-1:0][511:0]     entry_data;
  logic [DEPTH-1:0][DEPTH-1:0] older;
  logic [DEPTH-1:0]            bus_select;
  logic                        write_pending;
  logic [7:0]                  chosen_bank;
  logic [8:0]                  chosen_slot;
  logic [DEPTH-1:0]            write_select;
  logic                        write_valid;

  assign write_select = bus_select & entry_valid & {DEPTH{write_pending}};
  assign write_valid  = |write_select;
  assign write_bank   = chosen_bank & {8{write_valid}};
  assign fill_valid   = write_valid;
  assign fill_slot    = chosen_slot;
  assign write_row    = chosen_slot[8:3];

  // Recheck of queued entries
  logic [DEPTH-1:0] drop_late;
  logic [DEPTH-1:0] drop_stale;
  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] free;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      drop_late[i]  = entry_valid[i] && (entry_slot[i] == exit_slot);
      drop_stale[i] = entry_valid[i] && write_valid && !write_select[i] && (entry_slot[i] == chosen_slot);
      leave[i]      = write_select[i] || drop_late[i] || drop_stale[i];
      free[i]       = !entry_valid[i] || leave[i];
    end
  end

  // Arrival check
  logic arrival_pass;
  logic arrival_late;
  logic arrival_stale;
  logic queue_full;
  logic arrival_join;
  logic arrival_overflow;

  assign lookup_slot = arrival_tag[8:0];

  assign arrival_pass     = arrival_valid && lookup_present && (lookup_lap == arrival_tag[10:9])
                            && lookup_requested && !lookup_filled;
  assign arrival_late     = arrival_valid && !lookup_present;
  assign arrival_stale    = arrival_valid && lookup_present && !arrival_pass;
  assign queue_full       = !(|free);
  assign arrival_join     = arrival_pass && !queue_full;
  assign arrival_overflow = arrival_pass && queue_full;

  // Entry for the arrival
  // The choice feeds the entry clock gates, so it avoids the slow stale
  // compare. With a free entry we take the first one. A full queue can only
  // free the written entry or, when nothing is written, an entry read late by
  // the exit.
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] first_late;
  logic [DEPTH-1:0] allocate;

  always_comb begin
    first_free = '0;
    first_late = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
      if (drop_late[i]) begin
        first_late = '0;
        first_late[i] = 1'b1;
      end
    end
  end

  always_comb begin
    if (!(&entry_valid)) begin
      allocate = first_free;
    end else if (write_valid) begin
      allocate = write_select;
    end else begin
      allocate = first_late;
    end
  end

  // Next write select
  // The entries that stay, and then the arrival, in age order, outside the
  // bank of the exit read that follows the coming edge.
  logic [DEPTH-1:0] stay_eligible;
  logic [DEPTH-1:0] stay_pick;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_eligible[i] = entry_valid[i] && !leave[i] && (entry_slot[i][2:0] != next_exit_bank);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_pick[i] = stay_eligible[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          stay_pick[i] = stay_pick[i] && !(stay_eligible[j] && older[j][i]);
        end
      end
    end
  end

  // The choice leaves the arrival's check out, to keep the slot table lookup
  // off these registers. A failed arrival leaves its entry invalid, which
  // cancels the write.
  logic             arrival_first;
  logic [DEPTH-1:0] next_select;
  logic [8:0]       next_slot;
  logic [7:0]       next_bank;

  assign arrival_first = arrival_valid && (arrival_tag[2:0] != next_exit_bank) && !(|stay_eligible);
  assign next_select   = stay_pick | (allocate & {DEPTH{arrival_first}});

  always_comb begin
    next_slot = arrival_first ? arrival_tag[8:0] : 9'd0;
    for (int i = 0; i < DEPTH; i++) begin
      next_slot = next_slot | ({9{stay_pick[i]}} & entry_slot[i]);
    end
  end

  assign next_bank = 8'd1 << next_slot[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= |next_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|next_select) begin
      chosen_slot <= next_slot;
      chosen_bank <= next_bank;
    end
  end

  // Buffer write bus
  // With no write the bus keeps the entry last chosen, to avoid swinging the
  // long 512-bit bus to zero and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_select <= '0;
    end else if (|next_select) begin
      bus_select <= next_select;
    end
  end

  always_comb begin
    write_data = 512'd0;
    for (int i = 0; i < DEPTH; i++) begin
      write_data = write_data | ({512{bus_select[i]}} & entry_data[i]);
    end
  end

  // Queue update
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (arrival_join && allocate[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (leave[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // The newcomer is younger than every other entry. A failed arrival leaves
  // its entry free, where the order does not matter.
  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = 0; j < DEPTH; j++) begin
          if (allocate[j] && (i != j)) begin
            older[i][j] <= 1'b1;
          end
          if (allocate[i] && (i != j)) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Entry storage
  // An arriving return is loaded before its check is known. The entry is free,
  // so a failed return leaves only its copy behind.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    pfb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (arrival_valid && allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [8:0]   slot;
    logic [511:0] data;

    always_ff @(posedge entry_clk) begin
      slot <= arrival_tag[8:0];
      data <= arrival_data;
    end

    assign entry_slot[i] = slot;
    assign entry_data[i] = data;
  end

  // Events
  // A decision taken at the same edge is present in the table that the
  // arrival is checked against, but is written into the slot table an edge
  // later. An arrival for that slot is counted stale and not late, which we
  // can only tell from take on the next edge, so every count waits an edge.
  logic [3:0] late_count;
  logic [3:0] stale_count;
  logic       arrival_same_slot;

  always_comb begin
    late_count  = 4'd0;
    stale_count = 4'd0;
    for (int i = 0; i < DEPTH; i++) begin
      late_count  = late_count + 4'(drop_late[i]);
      stale_count = stale_count + 4'(drop_stale[i]);
    end
  end

  assign arrival_same_slot = lookup_slot == slot_count;

  logic       written_held;
  logic [3:0] late_held;
  logic [3:0] stale_held;
  logic       arrival_late_held;
  logic       arrival_stale_held;
  logic       arrival_taken_held;
  logic       overflow_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_held       <= 1'b0;
      late_held          <= 4'd0;
      stale_held         <= 4'd0;
      arrival_late_held  <= 1'b0;
      arrival_stale_held <= 1'b0;
      arrival_taken_held <= 1'b0;
      overflow_held      <= 1'b0;
    end else begin
      written_held       <= write_valid;
      late_held          <= late_count;
      stale_held         <= stale_count;
      arrival_late_held  <= arrival_late && !arrival_same_slot;
      arrival_stale_held <= arrival_stale;
      arrival_taken_held <= arrival_late && arrival_same_slot;
      overflow_held      <= arrival_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_ret_written     <= 1'b0;
      ev_ret_late_count  <= 4'd0;
      ev_ret_stale_count <= 4'd0;
      ev_ret_overflow    <= 1'b0;
    end else begin
      ev_ret_written     <= written_held;
      ev_ret_late_count  <= late_held + 4'(arrival_late_held || (arrival_taken_held && !take));
      ev_ret_stale_count <= stale_held + 4'(arrival_stale_held || (arrival_taken_held && take));
      ev_ret_overflow    <= overflow_held;
    end
  end

  // Idle flag
  // The input register is left out: a return that passes the check needs a
  // present slot, which keeps the block busy anyway, and one that fails never
  // enters the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retq_empty <= 1'b1;
    end else begin
      retq_empty <= !(|entry_valid);
    end
  end

endmodule
