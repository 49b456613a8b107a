// DRAM activate timing and refresh gaps of one channel. A transfer at the port
// restarts the timers of its bank, its bank group and the oldest tFAW slot, so
// the spacing counts between transfers. A timer loads its spacing less four
// cycles, the shortest time from a pick to its transfer plus the rest cycle
// after it. The bank flags leave as the timers' next state, which the window
// registers for each entry, and the channel flag is registered here.
module pfb_bank_timers #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        enable_next,
  input  logic        fetch_hold,
  input  logic        refresh_restart,
  input  logic [6:0]  t_rc,
  input  logic [3:0]  t_rrd_s,
  input  logic [3:0]  t_rrd_l,
  input  logic [5:0]  t_faw,
  input  logic [13:0] t_refi,
  input  logic [9:0]  t_rfc,
  // The channel rests from its grant to the cycle after the transfer, so a
  // charge at the grant would never show, and the grant is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        grant_valid,
  input  logic [3:0]  grant_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        accept_valid,
  input  logic [3:0]  accept_bank,
  output logic [15:0] bank_open,
  output logic        channel_open,
  output logic        refresh
);

  // Pick in cycle k, grant at edge k+1, request at k+2, transfer at k+3 at the
  // earliest, and the channel rests in the cycle after the transfer.
  localparam int PICK_TO_TRANSFER = 4;

  // Refresh gaps of the channels are a quarter interval apart, channel 0 first
  localparam int QUARTERS_BEHIND = 3 - CHANNEL;

  // Reload values
  logic [6:0] rc_reload;
  logic [3:0] rrd_s_reload;
  logic [3:0] rrd_l_reload;
  logic [5:0] faw_reload;

  always_ff @(posedge clk) begin
    rc_reload <= (t_rc > 7'(PICK_TO_TRANSFER)) ? t_rc - 7'(PICK_TO_TRANSFER) : 7'd0;
    rrd_s_reload <= (t_rrd_s > 4'(PICK_TO_TRANSFER)) ? t_rrd_s - 4'(PICK_TO_TRANSFER) : 4'd0;
    rrd_l_reload <= (t_rrd_l > 4'(PICK_TO_TRANSFER)) ? t_rrd_l - 4'(PICK_TO_TRANSFER) : 4'd0;
    faw_reload <= (t_faw > 6'(PICK_TO_TRANSFER)) ? t_faw - 6'(PICK_TO_TRANSFER) : 6'd0;
  end

  // Restart
  // A bank index is memN_addr[3:0], that is {bank, bank group}. The port holds
  // its address from the load to the cycle after the transfer, so the bank and
  // group to restart are decoded a cycle ahead, off the path to the window.
  logic [15:0] restart_bank;
  logic [3:0]  restart_group;
  logic [15:0] bank_load;
  logic [3:0]  group_load;
  logic [1:0]  faw_pointer;
  logic [1:0]  faw_pointer_next;
  logic [3:0]  faw_load;

  always_ff @(posedge clk) begin
    restart_bank <= 16'h0001 << accept_bank;
    restart_group <= 4'h1 << accept_bank[1:0];
  end

  assign bank_load = {16{accept_valid}} & restart_bank;
  assign group_load = {4{accept_valid}} & restart_group;
  assign faw_pointer_next = faw_pointer + {1'b0, accept_valid};

  for (genvar g = 0; g < 4; g++) begin : g_faw_load
    assign faw_load[g] = accept_valid & (faw_pointer == 2'(g));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faw_pointer <= '0;
    end else begin
      faw_pointer <= faw_pointer_next;
    end
  end

  // Timers and their next state
  logic [15:0][6:0] rc_count;
  logic [15:0][6:0] rc_next;
  logic [15:0]      rc_zero_next;
  logic [3:0][3:0]  rrd_l_count;
  logic [3:0][3:0]  rrd_l_next;
  logic [3:0]       rrd_l_zero_next;
  logic [3:0]       rrd_s_count;
  logic [3:0]       rrd_s_next;
  logic             rrd_s_zero_next;
  logic [3:0][5:0]  faw_count;
  logic [3:0][5:0]  faw_next;
  logic [3:0]       faw_zero_next;

  for (genvar b = 0; b < 16; b++) begin : g_rc
    assign rc_next[b] = bank_load[b] ? rc_reload : rc_count[b] - 7'(rc_count[b] != 7'd0);
    assign rc_zero_next[b] = bank_load[b] ? (rc_reload == 7'd0) : (rc_count[b] <= 7'd1);
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign rrd_l_next[g] = group_load[g] ? rrd_l_reload : rrd_l_count[g] - 4'(rrd_l_count[g] != 4'd0);
    assign rrd_l_zero_next[g] = group_load[g] ? (rrd_l_reload == 4'd0) : (rrd_l_count[g] <= 4'd1);
    assign faw_next[g] = faw_load[g] ? faw_reload : faw_count[g] - 6'(faw_count[g] != 6'd0);
    assign faw_zero_next[g] = faw_load[g] ? (faw_reload == 6'd0) : (faw_count[g] <= 6'd1);
  end

  assign rrd_s_next = accept_valid ? rrd_s_reload : rrd_s_count - 4'(rrd_s_count != 4'd0);
  assign rrd_s_zero_next = accept_valid ? (rrd_s_reload == 4'd0) : (rrd_s_count <= 4'd1);

  // The timers stop their clock once all of them have run out. The reset needs
  // no clock there, because a stopped timer already holds zero.
  logic timers_active;
  logic timer_clk;

  assign timers_active = (|rc_count) | (|rrd_l_count) | (|rrd_s_count) | (|faw_count);

  pfb_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (timers_active | accept_valid),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (!rst_n) begin
      rc_count <= '0;
      rrd_l_count <= '0;
      rrd_s_count <= '0;
      faw_count <= '0;
    end else begin
      rc_count <= rc_next;
      rrd_l_count <= rrd_l_next;
      rrd_s_count <= rrd_s_next;
      faw_count <= faw_next;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank_open
    assign bank_open[b] = rc_zero_next[b] & rrd_l_zero_next[b % 4];
  end

  // Refresh schedule constants
  // The phase counts enabled edges modulo T_REFI, and the gap is phase 0 to
  // T_RFC - 1. Starting at T_RFC plus the channel's quarters puts the first gap
  // T_REFI - T_RFC - (3 - CHANNEL) x floor(T_REFI / 4) edges after the enable.
  // A start phase inside the gap is not in it, so the first gap is whole.
  // With g the first edge of a gap, picks stop from cycle g - T_RC - 2, so
  // that a transfer with ready high lands T_RC edges before the gap at the
  // latest, and resume in cycle g + T_RFC - 1, once the gap's last edge has
  // been shown. A pick one cycle earlier could transfer before a disable that
  // leaves the last edge for the next enable. In phases, picks stop from
  // T_REFI - T_RC - 2 and resume at T_RFC - 1.
  logic [14:0] start_sum;
  logic [13:0] start_value;
  logic [14:0] stop_span;
  logic [13:0] stop_value;
  logic [9:0]  resume_value;

  assign start_sum = {5'd0, t_rfc} + 15'(QUARTERS_BEHIND) * {3'd0, t_refi[13:2]};
  assign start_value = (start_sum >= {1'b0, t_refi}) ? 14'(start_sum - {1'b0, t_refi}) : start_sum[13:0];
  assign stop_span = {1'b0, t_refi} - {8'd0, t_rc} - 15'd2;
  assign stop_value = stop_span[14] ? 14'd0 : stop_span[13:0];
  assign resume_value = (t_rfc > 10'd1) ? t_rfc - 10'd1 : 10'd0;

  // Limits one phase early, and the flags of the start phase
  logic [13:0] phase_start;
  logic [13:0] phase_last;
  logic [13:0] stop_phase;
  logic [13:0] stop_before;
  logic        stop_at_zero;
  logic [13:0] resume_before;
  logic        resume_at_zero;
  logic [13:0] gap_before;
  logic        gap_empty;
  logic        start_past_stop;
  logic        start_before_resume;
  logic        start_in_gap;

  always_ff @(posedge clk) begin
    phase_start <= start_value;
    phase_last <= t_refi - 14'd1;
    stop_phase <= stop_value;
    stop_before <= stop_value - 14'd1;
    stop_at_zero <= stop_value == 14'd0;
    resume_before <= 14'(resume_value) - 14'd1;
    resume_at_zero <= resume_value == 10'd0;
    gap_before <= 14'(t_rfc) - 14'd1;
    gap_empty <= t_rfc == 10'd0;
    start_past_stop <= start_value >= stop_value;
    start_before_resume <= (start_value == 14'd0) & (resume_value != 10'd0);
    start_in_gap <= (start_value == 14'd0) & (t_rfc != 10'd0);
  end

  // Refresh phase
  // The phase counts enabled cycles, so it holds while the block is disabled.
  // It restarts after a reset or a new T_REFI or T_RFC, from the start value
  // taken at the next enable.
  logic        started;
  logic [13:0] phase;
  logic [13:0] phase_next;
  logic        phase_wrap;
  logic        phase_clk;

  assign phase_wrap = (phase == phase_last) | (&phase);

  always_comb begin
    if (!started) begin
      phase_next = phase_start;
    end else if (!enable) begin
      phase_next = phase;
    end else if (phase_wrap) begin
      phase_next = '0;
    end else begin
      phase_next = phase + 14'd1;
    end
  end

  pfb_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (~started | enable),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  // Phase flags
  // The flags hold the compares of the current phase against its limits. A
  // step changes them only where the phase meets a limit, so the channel flag
  // sees equality compares alone. While the block is disabled the stop compare
  // is redone in full, because a new T_RC moves that limit without a restart.
  logic past_stop;
  logic before_resume;
  logic in_gap;
  logic past_stop_next;
  logic before_resume_next;
  logic in_gap_next;

  always_comb begin
    if (!started) begin
      past_stop_next = start_past_stop;
      before_resume_next = start_before_resume;
      in_gap_next = start_in_gap;
    end else if (!enable) begin
      past_stop_next = past_stop;
      before_resume_next = before_resume;
      in_gap_next = in_gap;
    end else if (phase_wrap) begin
      past_stop_next = stop_at_zero;
      before_resume_next = ~resume_at_zero;
      in_gap_next = ~gap_empty;
    end else begin
      past_stop_next = past_stop | (phase == stop_before);
      before_resume_next = before_resume & (phase != resume_before);
      in_gap_next = in_gap & (phase != gap_before);
    end
  end

  always_ff @(posedge clk) begin
    past_stop <= (started & ~enable) ? (phase >= stop_phase) : past_stop_next;
    before_resume <= before_resume_next;
    in_gap <= in_gap_next;
  end

  // Flags
  // While the block is disabled inside a gap, the channel stays closed, since
  // the rest of the gap follows the next enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      channel_open <= 1'b0;
      refresh <= 1'b0;
    end else begin
      started <= ~refresh_restart & (started | enable_next);
      channel_open <= rrd_s_zero_next & faw_zero_next[faw_pointer_next] & ~past_stop_next & ~before_resume_next &
                      ~(in_gap_next & ~enable_next) & ~fetch_hold;
      refresh <= enable_next & in_gap_next;
    end
  end

endmodule
