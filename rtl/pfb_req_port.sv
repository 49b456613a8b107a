// Fetch request port of one channel, north edge
module pfb_req_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_valid,
  input  logic [26:0] load_addr,
  input  logic [10:0] load_tag,
  input  logic        mem_ready,
  output logic        mem_valid,
  output logic [26:0] mem_addr,
  output logic [10:0] mem_tag,
  output logic        accept_valid,
  output logic [10:0] accept_tag
);

  // Address and tag, loaded from the grant
  logic load_clk;

  pfb_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_valid),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    mem_addr <= load_addr;
    mem_tag <= load_tag;
  end

  // Handshake
  // The window loads only an empty port, so a load never meets a waiting request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      mem_valid <= load_valid | (mem_valid & ~mem_ready);
      accept_valid <= mem_valid & mem_ready;
    end
  end

  // The tag register is not reloaded before the cycle after the transfer.
  assign accept_tag = mem_tag;

endmodule
