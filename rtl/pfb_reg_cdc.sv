// Register port crossing. The reg_clk side captures an access, raises a
// request level to the core and lowers it once the core's acknowledge comes
// back, then answers the host from its own registers. The payload and the
// core's read data stay steady while the levels that qualify them are high.
module pfb_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // reg_clk side
  logic        host_req;
  logic        pending;
  logic        core_req;
  logic        core_ack_seen;
  logic        core_recovering_seen;
  logic        start;
  logic        raise;
  logic        answer;
  logic        withdraw;
  logic        payload_clk;
  logic [31:0] core_read_data;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  // A new access starts, and an unanswered one is repeated, only once the core
  // has dropped both its acknowledge and its recovery flag.
  assign start = host_req & ~pending & ~reg_ack;
  assign raise = (start | (pending & ~core_req)) & ~core_ack_seen & ~core_recovering_seen;
  assign answer = core_req & core_ack_seen;
  assign withdraw = core_req & ~core_ack_seen & core_recovering_seen;

  pfb_clock_gate u_payload_gate (
    .clk       (reg_clk),
    .enable    (start & raise),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pending <= 1'b0;
      core_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (answer) begin
        pending <= 1'b0;
      end else if (start & raise) begin
        pending <= 1'b1;
      end
      if (answer | withdraw) begin
        core_req <= 1'b0;
      end else if (raise) begin
        core_req <= 1'b1;
      end
      if (answer) begin
        reg_ack <= 1'b1;
        reg_rdata <= access_write ? 32'd0 : core_read_data;
      end else if (!host_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // clk side
  // After a core reset the core serves nothing until it has seen the request
  // low. Otherwise a request still high from before the reset would be served
  // again, and the host would see its acknowledge drop and rise within one
  // access, taking the previous read data for the next one.
  logic request_seen;
  logic core_ack;
  logic core_recovering;
  logic read_clk;

  pfb_sync u_request_sync (
    .clk (clk),
    .d   (core_req),
    .q   (request_seen)
  );

  assign access_valid = rst_n & request_seen & ~core_ack & ~core_recovering;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_recovering <= 1'b1;
    end else begin
      if (access_valid) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
      if (!request_seen) begin
        core_recovering <= 1'b0;
      end
    end
  end

  pfb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_data;
  end

  // Back to reg_clk
  pfb_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_seen)
  );

  pfb_sync u_recovering_sync (
    .clk (reg_clk),
    .d   (core_recovering),
    .q   (core_recovering_seen)
  );

endmodule
