// Slot table: present, lap, requested and filled for each of the 512 slots.
// Intake writes a whole entry, the exit clears present, an acceptance sets
// requested and the buffer write sets filled. The two lookup ports return the
// entry as it will stand after the coming edge, so every update of that edge
// is bypassed onto the registered lookup slot.

module pfb_slots (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             take,
  input  logic [8:0]       take_slot,
  input  logic [1:0]       take_lap,

  input  logic [8:0]       clear_slot,

  input  logic             fill_valid,
  input  logic [8:0]       fill_slot,

  input  logic [8:0]       slot_count,
  input  logic [8:0]       latency,
  input  logic [3:0]       accept_valid,
  input  logic [3:0][10:0] accept_tag,

  input  logic [8:0]       exit_lookup_slot,
  output logic             exit_lookup_present,
  output logic             exit_lookup_filled,

  input  logic [8:0]       return_lookup_slot,
  output logic             return_lookup_present,
  output logic [1:0]       return_lookup_lap,
  output logic             return_lookup_requested,
  output logic             return_lookup_filled,

  output logic [2:0]       ev_late_accept_count,
  output logic             slots_empty
);

  logic [511:0]      present;
  logic [511:0][1:0] lap;
  logic [511:0]      requested;
  logic [511:0]      filled;

  // Current lap, counted alongside slot_count
  logic [1:0] lap_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lap_count <= 2'd0;
    end else if (slot_count == 9'd511) begin
      lap_count <= lap_count + 2'd1;
    end
  end

  // Acceptance check
  // A slot holds the accepted lap and is present exactly when the tag's exit
  // read has not started yet, because slots are time stamps. So we compare
  // the tag's age with LATENCY instead of reading the table on four more
  // ports. The tag is young enough when (now - LATENCY) - tag is negative as
  // an 11-bit two's complement number. That test is exact for any transfer up
  // to 1,023 edges after the slot's exit read, far beyond what the request
  // handshake allows.
  // The horizon needs no reset. It is right from the first cycle out of
  // reset, and no acceptance is valid before that.
  logic [10:0] horizon_step;
  logic [10:0] horizon;

  assign horizon_step = 11'd1 - {2'b00, latency};

  always_ff @(posedge clk) begin
    horizon <= {lap_count, slot_count} + horizon_step;
  end

  logic [3:0][10:0] accept_offset;
  logic [3:0]       accept_ok;
  logic [3:0]       accept_late;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      accept_offset[k] = horizon - accept_tag[k];
      accept_ok[k]     = accept_valid[k] && accept_offset[k][10];
      accept_late[k]   = accept_valid[k] && !accept_offset[k][10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_late_accept_count <= 3'd0;
    end else begin
      ev_late_accept_count <= 3'(accept_late[0]) + 3'(accept_late[1]) + 3'(accept_late[2]) + 3'(accept_late[3]);
    end
  end

  // Entry updates
  logic [511:0] take_hit;
  logic [511:0] clear_hit;
  logic [511:0] fill_hit;
  logic [511:0] request_hit;

  assign take_hit  = {511'd0, take} << take_slot;
  assign clear_hit = {511'd0, 1'b1} << clear_slot;
  assign fill_hit  = {511'd0, fill_valid} << fill_slot;

  always_comb begin
    request_hit = '0;
    for (int k = 0; k < 4; k++) begin
      request_hit = request_hit | ({511'd0, accept_ok[k]} << accept_tag[k][8:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      present <= (present & ~clear_hit) | take_hit;
    end
  end

  always_ff @(posedge clk) begin
    requested <= (requested | request_hit) & ~take_hit;
    filled    <= (filled | fill_hit) & ~take_hit;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      lap[take_slot] <= take_lap;
    end
  end

  // Exit lookup
  // Only the buffer write can reach this slot at the coming edge. The intake
  // writes LATENCY - 3 slots further on, and the exit clears the slot before.
  logic exit_fill;

  assign exit_fill = fill_valid && (fill_slot == exit_lookup_slot);

  assign exit_lookup_present = present[exit_lookup_slot];
  assign exit_lookup_filled  = exit_fill || filled[exit_lookup_slot];

  // Return lookup
  logic return_take;
  logic return_clear;
  logic return_fill;
  logic return_request;

  assign return_take  = take && (take_slot == return_lookup_slot);
  assign return_clear = clear_slot == return_lookup_slot;
  assign return_fill  = fill_valid && (fill_slot == return_lookup_slot);

  always_comb begin
    return_request = 1'b0;
    for (int k = 0; k < 4; k++) begin
      return_request = return_request || (accept_ok[k] && (accept_tag[k][8:0] == return_lookup_slot));
    end
  end

  assign return_lookup_present   = return_take || (!return_clear && present[return_lookup_slot]);
  assign return_lookup_lap       = return_take ? take_lap : lap[return_lookup_slot];
  assign return_lookup_requested = !return_take && (return_request || requested[return_lookup_slot]);
  assign return_lookup_filled    = !return_take && (return_fill || filled[return_lookup_slot]);

  // Idle flag
  // A take not yet written into the table counts as a present slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_empty <= 1'b1;
    end else begin
      slots_empty <= !(|present) && !take;
    end
  end

endmodule
