// Register map, event counters and the fetch hold after a core reset. An
// access arrives as a one-cycle pulse from the register port crossing, with
// its payload held steady. Static registers take a write only while the block
// is disabled and idle.
module pfb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,
  input  logic        ev_decision,
  input  logic        ev_window_full,
  input  logic        ev_disabled_drop,
  input  logic        ev_guard_drop,
  input  logic [3:0]  accept_valid,
  input  logic [2:0]  ev_late_accept_count,
  input  logic        ev_cell,
  input  logic        ev_error_cell,
  input  logic        ev_ret_written,
  input  logic [3:0]  ev_ret_late_count,
  input  logic [3:0]  ev_ret_stale_count,
  input  logic        ev_ret_overflow,
  input  logic        slots_empty,
  input  logic        retq_empty,
  input  logic        window_empty,
  input  logic [3:0]  grant_pending,
  input  logic [3:0]  request_waiting,
  output logic        enable,
  output logic        enable_next,
  output logic        fetch_hold,
  output logic        refresh_restart,
  output logic [8:0]  latency,
  output logic [7:0]  fetch_guard,
  output logic [6:0]  t_rc,
  output logic [3:0]  t_rrd_s,
  output logic [3:0]  t_rrd_l,
  output logic [5:0]  t_faw,
  output logic [13:0] t_refi,
  output logic [9:0]  t_rfc
);

  localparam logic [31:0] BLOCK_ID = 32'h5046_4201;

  // With t0 the first edge out of reset, the hold reads 1 through cycle
  // t0 + 1020, the channels stay closed one cycle longer, and the first
  // request can rise at edge t0 + 1024.
  localparam logic [9:0] HOLD_CYCLES = 10'd1021;

  localparam int COUNTERS = 12;

  // Addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_LATENCY = 8'h04;
  localparam logic [7:0] ADDR_FETCH_GUARD = 8'h05;
  localparam logic [7:0] ADDR_T_RC = 8'h08;
  localparam logic [7:0] ADDR_T_RRD_S = 8'h09;
  localparam logic [7:0] ADDR_T_RRD_L = 8'h0A;
  localparam logic [7:0] ADDR_T_FAW = 8'h0B;
  localparam logic [7:0] ADDR_T_REFI = 8'h0C;
  localparam logic [7:0] ADDR_T_RFC = 8'h0D;
  localparam logic [3:0] COUNTER_PAGE = 4'h1;

  // Idle
  // A taken write to T_REFI or T_RFC can put a channel's first gap at the
  // enable that follows it, so the block is not idle until T_RC edges have
  // passed since the last transfer on any channel. The count starts at the
  // edge after the transfer, where accept_valid shows it, and stops at its
  // top, which is the largest T_RC.
  logic [6:0] since_transfer;
  logic       idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_transfer <= '1;
    end else if (|accept_valid) begin
      since_transfer <= '0;
    end else if (since_transfer != '1) begin
      since_transfer <= since_transfer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= slots_empty & retq_empty & window_empty & ~|grant_pending & ~|request_waiting &
              (since_transfer >= t_rc);
    end
  end

  // Write decode
  logic write_access;
  logic static_open;
  logic latency_in_range;
  logic write_control;
  logic write_latency;
  logic write_fetch_guard;
  logic write_t_rc;
  logic write_t_rrd_s;
  logic write_t_rrd_l;
  logic write_t_faw;
  logic write_t_refi;
  logic write_t_rfc;

  assign write_access = access_valid & access_write;
  assign static_open = write_access & ~enable & idle;
  assign latency_in_range = (access_wdata[8:0] >= 9'd256) & (access_wdata[8:0] <= 9'd480);

  assign write_control = write_access & (access_addr == ADDR_CONTROL);
  assign write_latency = static_open & (access_addr == ADDR_LATENCY) & latency_in_range;
  assign write_fetch_guard = static_open & (access_addr == ADDR_FETCH_GUARD);
  assign write_t_rc = static_open & (access_addr == ADDR_T_RC);
  assign write_t_rrd_s = static_open & (access_addr == ADDR_T_RRD_S);
  assign write_t_rrd_l = static_open & (access_addr == ADDR_T_RRD_L);
  assign write_t_faw = static_open & (access_addr == ADDR_T_FAW);
  assign write_t_refi = static_open & (access_addr == ADDR_T_REFI);
  assign write_t_rfc = static_open & (access_addr == ADDR_T_RFC);

  // Control
  // The timers need the next value to drop memN_refresh with the disable.
  assign enable_next = rst_n & (write_control ? access_wdata[0] : enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_control) begin
      enable <= access_wdata[0];
    end
  end

  // Static registers
  // These few flops take plain enables. A clock gate opened by the reset would
  // carry the rst_n port's budget to a gate that is clocked early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency <= 9'd480;
      fetch_guard <= 8'd32;
      t_rc <= 7'd51;
      t_rrd_s <= 4'd3;
      t_rrd_l <= 4'd6;
      t_faw <= 6'd24;
      t_refi <= 14'd8580;
      t_rfc <= 10'd385;
    end else begin
      if (write_latency) begin
        latency <= access_wdata[8:0];
      end
      if (write_fetch_guard) begin
        fetch_guard <= access_wdata[7:0];
      end
      if (write_t_rc) begin
        t_rc <= access_wdata[6:0];
      end
      if (write_t_rrd_s) begin
        t_rrd_s <= access_wdata[3:0];
      end
      if (write_t_rrd_l) begin
        t_rrd_l <= access_wdata[3:0];
      end
      if (write_t_faw) begin
        t_faw <= access_wdata[5:0];
      end
      if (write_t_refi) begin
        t_refi <= access_wdata[13:0];
      end
      if (write_t_rfc) begin
        t_rfc <= access_wdata[9:0];
      end
    end
  end

  // The refresh phase restarts from the new values once they are in place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_restart <= 1'b0;
    end else begin
      refresh_restart <= write_t_refi | write_t_rfc;
    end
  end

  // Fetch hold
  logic [9:0] hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      fetch_hold <= 1'b1;
    end else begin
      if (fetch_hold) begin
        hold_count <= hold_count + 10'd1;
      end
      fetch_hold <= hold_count < HOLD_CYCLES;
    end
  end

  // Event increments, registered
  logic [COUNTERS-1:0][3:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= {3'd0, ev_decision};
      increment[1] <= {3'd0, ev_cell};
      increment[2] <= {3'd0, ev_error_cell};
      increment[3] <= {3'd0, ev_window_full};
      increment[4] <= {3'd0, ev_guard_drop};
      increment[5] <= {3'd0, accept_valid[0]} + {3'd0, accept_valid[1]} + {3'd0, accept_valid[2]} + {3'd0, accept_valid[3]};
      increment[6] <= {1'b0, ev_late_accept_count};
      increment[7] <= {3'd0, ev_ret_written};
      increment[8] <= ev_ret_late_count;
      increment[9] <= ev_ret_stale_count;
      increment[10] <= {3'd0, ev_ret_overflow};
      increment[11] <= {3'd0, ev_disabled_drop};
    end
  end

  // Counters, in address order from 0x10
  logic [COUNTERS-1:0][31:0] counter;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    pfb_clock_gate u_gate (
      .clk       (clk),
      .enable    ((|increment[k]) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + {28'd0, increment[k]};
      end
    end

    assign counter[k] = count;
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_CONTROL: read_data[0] = enable;
      ADDR_STATUS: read_data[1:0] = {fetch_hold, idle};
      ADDR_LATENCY: read_data[8:0] = latency;
      ADDR_FETCH_GUARD: read_data[7:0] = fetch_guard;
      ADDR_T_RC: read_data[6:0] = t_rc;
      ADDR_T_RRD_S: read_data[3:0] = t_rrd_s;
      ADDR_T_RRD_L: read_data[3:0] = t_rrd_l;
      ADDR_T_FAW: read_data[5:0] = t_faw;
      ADDR_T_REFI: read_data[13:0] = t_refi;
      ADDR_T_RFC: read_data[9:0] = t_rfc;
      default: begin
        if ((access_addr[7:4] == COUNTER_PAGE) && (access_addr[3:0] < 4'(COUNTERS))) begin
          read_data = counter[access_addr[3:0]];
        end
      end
    endcase
  end

endmodule
