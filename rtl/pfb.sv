// Maipo-PFB lookahead prefetch buffer, one egress slice

module pfb #(
  parameter int WINDOW_DEPTH = 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         dec_valid,
  input  logic [63:0]  dec_data,

  output logic         mem0_valid,
  input  logic         mem0_ready,
  output logic [26:0]  mem0_addr,
  output logic [10:0]  mem0_tag,
  output logic         mem0_refresh,
  output logic         mem1_valid,
  input  logic         mem1_ready,
  output logic [26:0]  mem1_addr,
  output logic [10:0]  mem1_tag,
  output logic         mem1_refresh,
  output logic         mem2_valid,
  input  logic         mem2_ready,
  output logic [26:0]  mem2_addr,
  output logic [10:0]  mem2_tag,
  output logic         mem2_refresh,
  output logic         mem3_valid,
  input  logic         mem3_ready,
  output logic [26:0]  mem3_addr,
  output logic [10:0]  mem3_tag,
  output logic         mem3_refresh,

  input  logic         mem_ret_valid,
  input  logic [10:0]  mem_ret_tag,
  input  logic [511:0] mem_ret_data,

  output logic         cell_valid,
  output logic         cell_error,
  output logic [63:0]  cell_desc,
  output logic [511:0] cell_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  pfb_reg_cdc u_reg_cdc (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // Registers, counters and idle
  logic             enable;
  logic             enable_next;
  logic             fetch_hold;
  logic             refresh_restart;
  logic [8:0]       latency;
  logic [7:0]       fetch_guard;
  logic [6:0]       t_rc;
  logic [3:0]       t_rrd_s;
  logic [3:0]       t_rrd_l;
  logic [5:0]       t_faw;
  logic [13:0]      t_refi;
  logic [9:0]       t_rfc;

  logic             take;
  logic [8:0]       take_slot;
  logic [1:0]       take_lap;
  logic [63:0]      take_data;
  logic [8:0]       slot_count;
  logic             insert_valid;
  logic             ev_window_full;
  logic             ev_disabled_drop;

  logic [3:0]       grant_valid;
  logic [3:0][26:0] grant_addr;
  logic [3:0][10:0] grant_tag;
  logic             window_full;
  logic             window_empty;
  logic             guard_drop;

  logic [3:0]       mem_valid;
  logic [3:0]       mem_ready;
  logic [3:0][26:0] mem_addr;
  logic [3:0][10:0] mem_tag;
  logic [3:0]       mem_refresh;
  logic [3:0]       accept_valid;
  logic [3:0][10:0] accept_tag;
  logic [3:0][15:0] bank_open;
  logic [3:0]       channel_open;

  logic [2:0]       ev_late_accept_count;
  logic             ev_cell;
  logic             ev_error_cell;
  logic             ev_ret_written;
  logic [3:0]       ev_ret_late_count;
  logic [3:0]       ev_ret_stale_count;
  logic             ev_ret_overflow;
  logic             slots_empty;
  logic             retq_empty;

  pfb_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .read_data            (read_data),
    .ev_decision          (take),
    .ev_window_full       (ev_window_full),
    .ev_disabled_drop     (ev_disabled_drop),
    .ev_guard_drop        (guard_drop),
    .accept_valid         (accept_valid),
    .ev_late_accept_count (ev_late_accept_count),
    .ev_cell              (ev_cell),
    .ev_error_cell        (ev_error_cell),
    .ev_ret_written       (ev_ret_written),
    .ev_ret_late_count    (ev_ret_late_count),
    .ev_ret_stale_count   (ev_ret_stale_count),
    .ev_ret_overflow      (ev_ret_overflow),
    .slots_empty          (slots_empty),
    .retq_empty           (retq_empty),
    .window_empty         (window_empty),
    .grant_pending        (grant_valid),
    .request_waiting      (mem_valid),
    .enable               (enable),
    .enable_next          (enable_next),
    .fetch_hold           (fetch_hold),
    .refresh_restart      (refresh_restart),
    .latency              (latency),
    .fetch_guard          (fetch_guard),
    .t_rc                 (t_rc),
    .t_rrd_s              (t_rrd_s),
    .t_rrd_l              (t_rrd_l),
    .t_faw                (t_faw),
    .t_refi               (t_refi),
    .t_rfc                (t_rfc)
  );

  // Decision intake
  pfb_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data),
    .window_full      (window_full),
    .take             (take),
    .take_slot        (take_slot),
    .take_lap         (take_lap),
    .take_data        (take_data),
    .slot_count       (slot_count),
    .insert_valid     (insert_valid),
    .ev_window_full   (ev_window_full),
    .ev_disabled_drop (ev_disabled_drop)
  );

  // Fetch window
  pfb_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .insert_valid    (insert_valid),
    .insert_address  (take_data[28:0]),
    .insert_tag      ({take_lap, take_slot}),
    .slot_count      (slot_count),
    .latency         (latency),
    .fetch_guard     (fetch_guard),
    .channel_open    (channel_open),
    .bank_open       (bank_open),
    .request_waiting (mem_valid),
    .accept_valid    (accept_valid),
    .grant_valid     (grant_valid),
    .grant_addr      (grant_addr),
    .grant_tag       (grant_tag),
    .full            (window_full),
    .empty           (window_empty),
    .guard_drop      (guard_drop)
  );

  // Channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    pfb_bank_timers #(
      .CHANNEL (c)
    ) u_bank_timers (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .enable          (enable),
      .enable_next     (enable_next),
      .fetch_hold      (fetch_hold),
      .refresh_restart (refresh_restart),
      .t_rc            (t_rc),
      .t_rrd_s         (t_rrd_s),
      .t_rrd_l         (t_rrd_l),
      .t_faw           (t_faw),
      .t_refi          (t_refi),
      .t_rfc           (t_rfc),
      .grant_valid     (grant_valid[c]),
      .grant_bank      (grant_addr[c][3:0]),
      .accept_valid    (accept_valid[c]),
      .accept_bank     (mem_addr[c][3:0]),
      .bank_open       (bank_open[c]),
      .channel_open    (channel_open[c]),
      .refresh         (mem_refresh[c])
    );

    pfb_req_port u_req_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load_valid   (grant_valid[c]),
      .load_addr    (grant_addr[c]),
      .load_tag     (grant_tag[c]),
      .mem_ready    (mem_ready[c]),
      .mem_valid    (mem_valid[c]),
      .mem_addr     (mem_addr[c]),
      .mem_tag      (mem_tag[c]),
      .accept_valid (accept_valid[c]),
      .accept_tag   (accept_tag[c])
    );
  end

  assign mem_ready = {mem3_ready, mem2_ready, mem1_ready, mem0_ready};

  assign mem0_valid   = mem_valid[0];
  assign mem0_addr    = mem_addr[0];
  assign mem0_tag     = mem_tag[0];
  assign mem0_refresh = mem_refresh[0];
  assign mem1_valid   = mem_valid[1];
  assign mem1_addr    = mem_addr[1];
  assign mem1_tag     = mem_tag[1];
  assign mem1_refresh = mem_refresh[1];
  assign mem2_valid   = mem_valid[2];
  assign mem2_addr    = mem_addr[2];
  assign mem2_tag     = mem_tag[2];
  assign mem2_refresh = mem_refresh[2];
  assign mem3_valid   = mem_valid[3];
  assign mem3_addr    = mem_addr[3];
  assign mem3_tag     = mem_tag[3];
  assign mem3_refresh = mem_refresh[3];

  // Slot table
  logic [8:0] exit_lookup_slot;
  logic       exit_lookup_present;
  logic       exit_lookup_filled;
  logic [8:0] exit_slot;
  logic [8:0] return_lookup_slot;
  logic       return_lookup_present;
  logic [1:0] return_lookup_lap;
  logic       return_lookup_requested;
  logic       return_lookup_filled;
  logic       fill_valid;
  logic [8:0] fill_slot;

  pfb_slots u_slots (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .take                    (take),
    .take_slot               (take_slot),
    .take_lap                (take_lap),
    .clear_slot              (exit_slot),
    .fill_valid              (fill_valid),
    .fill_slot               (fill_slot),
    .slot_count              (slot_count),
    .latency                 (latency),
    .accept_valid            (accept_valid),
    .accept_tag              (accept_tag),
    .exit_lookup_slot        (exit_lookup_slot),
    .exit_lookup_present     (exit_lookup_present),
    .exit_lookup_filled      (exit_lookup_filled),
    .return_lookup_slot      (return_lookup_slot),
    .return_lookup_present   (return_lookup_present),
    .return_lookup_lap       (return_lookup_lap),
    .return_lookup_requested (return_lookup_requested),
    .return_lookup_filled    (return_lookup_filled),
    .ev_late_accept_count    (ev_late_accept_count),
    .slots_empty             (slots_empty)
  );

  // Return path
  logic [7:0]   write_bank;
  logic [5:0]   write_row;
  logic [511:0] write_data;

  pfb_return u_return (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .mem_ret_valid      (mem_ret_valid),
    .mem_ret_tag        (mem_ret_tag),
    .mem_ret_data       (mem_ret_data),
    .exit_slot          (exit_slot),
    .next_exit_bank     (exit_lookup_slot[2:0]),
    .slot_count         (slot_count),
    .take               (take),
    .lookup_slot        (return_lookup_slot),
    .lookup_present     (return_lookup_present),
    .lookup_lap         (return_lookup_lap),
    .lookup_requested   (return_lookup_requested),
    .lookup_filled      (return_lookup_filled),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .ev_ret_written     (ev_ret_written),
    .ev_ret_late_count  (ev_ret_late_count),
    .ev_ret_stale_count (ev_ret_stale_count),
    .ev_ret_overflow    (ev_ret_overflow),
    .retq_empty         (retq_empty)
  );

  // Prefetch buffer
  logic              buffer_read_valid;
  logic [7:0][511:0] buffer_data;

  pfb_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_valid  (buffer_read_valid),
    .read_slot   (exit_lookup_slot),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_data   (buffer_data)
  );

  // Lookahead ring
  logic             ring_read_valid;
  logic [1:0][63:0] ring_data;

  pfb_ring u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .latency_odd (latency[0]),
    .take        (take),
    .take_slot   (take_slot),
    .take_data   (take_data),
    .read_valid  (ring_read_valid),
    .read_slot   (exit_lookup_slot),
    .read_data   (ring_data)
  );

  // Exit
  pfb_exit u_exit (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_count        (slot_count),
    .latency           (latency),
    .lookup_slot       (exit_lookup_slot),
    .lookup_present    (exit_lookup_present),
    .lookup_filled     (exit_lookup_filled),
    .exit_slot         (exit_slot),
    .ring_read_valid   (ring_read_valid),
    .buffer_read_valid (buffer_read_valid),
    .ring_data         (ring_data),
    .buffer_data       (buffer_data),
    .cell_valid        (cell_valid),
    .cell_error        (cell_error),
    .cell_desc         (cell_desc),
    .cell_data         (cell_data),
    .ev_cell           (ev_cell),
    .ev_error_cell     (ev_error_cell)
  );

endmodule
