// Exit: every edge the exit read visits the slot whose decision is LATENCY - 1
// edges old. We look the slot up two edges ahead, so that the ring and buffer
// read pins can be registered, read both at the exit read edge, and load the
// east-edge output register on the next edge with the bank and parity muxes.

module pfb_exit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [8:0]         slot_count,
  input  logic [8:0]         latency,

  output logic [8:0]         lookup_slot,
  input  logic               lookup_present,
  input  logic               lookup_filled,
  output logic [8:0]         exit_slot,

  output logic               ring_read_valid,
  output logic               buffer_read_valid,
  input  logic [1:0][63:0]   ring_data,
  input  logic [7:0][511:0]  buffer_data,

  output logic               cell_valid,
  output logic               cell_error,
  output logic [63:0]        cell_desc,
  output logic [511:0]       cell_data,

  output logic               ev_cell,
  output logic               ev_error_cell
);

  // Exit pointer
  // lookup_slot is the slot read two edges from now and exit_slot the one
  // read at the coming edge.
  always_ff @(posedge clk) begin
    lookup_slot <= slot_count - latency + 9'd3;
    exit_slot   <= lookup_slot;
  end

  assign ring_read_valid   = lookup_present;
  assign buffer_read_valid = lookup_present && lookup_filled;

  // Slot state at the exit read
  logic exit_present;
  logic exit_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_present <= 1'b0;
    end else begin
      exit_present <= lookup_present;
    end
  end

  always_ff @(posedge clk) begin
    exit_filled <= lookup_filled;
  end

  // Output selects, registered at the exit read
  logic       leave;
  logic       leave_error;
  logic [7:0] data_select;
  logic [1:0] desc_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave       <= 1'b0;
      leave_error <= 1'b0;
      data_select <= 8'd0;
      desc_select <= 2'd0;
    end else begin
      leave       <= exit_present;
      leave_error <= exit_present && !exit_filled;
      for (int b = 0; b < 8; b++) begin
        data_select[b] <= exit_present && exit_filled && (exit_slot[2:0] == 3'(b));
      end
      for (int m = 0; m < 2; m++) begin
        desc_select[m] <= exit_present && (exit_slot[0] == 1'(m));
      end
    end
  end

  // Bank and parity muxes
  // The selects are cut by the reset, so the data outputs are zero while it
  // is asserted, as they are whenever no cell leaves.
  logic [63:0]  desc_next;
  logic [511:0] data_next;

  always_comb begin
    desc_next = 64'd0;
    data_next = 512'd0;
    for (int m = 0; m < 2; m++) begin
      desc_next = desc_next | ({64{desc_select[m] && rst_n}} & ring_data[m]);
    end
    for (int b = 0; b < 8; b++) begin
      data_next = data_next | ({512{data_select[b] && rst_n}} & buffer_data[b]);
    end
  end

  // East-edge output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid    <= 1'b0;
      cell_error    <= 1'b0;
      ev_cell       <= 1'b0;
      ev_error_cell <= 1'b0;
    end else begin
      cell_valid    <= leave;
      cell_error    <= leave_error;
      ev_cell       <= leave;
      ev_error_cell <= leave_error;
    end
  end

  always_ff @(posedge clk) begin
    cell_desc <= desc_next;
    cell_data <= data_next;
  end

endmodule
