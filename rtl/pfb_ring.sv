// Lookahead ring: two 256x64 macros, even slots in one and odd slots in the
// other. Each edge the exit reads one macro and the intake can write the
// other. A decision taken at edge t is written at t + 2 when LATENCY is even
// and held to t + 3 when it is odd, which always puts the write in the other
// macro from the exit read of the same edge.

module pfb_ring (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             latency_odd,

  input  logic             take,
  input  logic [8:0]       take_slot,
  input  logic [63:0]      take_data,

  input  logic             read_valid,
  input  logic [8:0]       read_slot,

  output logic [1:0][63:0] read_data
);

  // Hold stage
  logic        held_valid;
  logic [8:0]  held_slot;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take && latency_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (take && latency_odd) begin
      held_slot <= take_slot;
      held_data <= take_data;
    end
  end

  // Write source
  logic        source_valid;
  logic [8:0]  source_slot;
  logic [63:0] source_data;

  assign source_valid = latency_odd ? held_valid : take;
  assign source_slot  = latency_odd ? held_slot : take_slot;
  assign source_data  = latency_odd ? held_data : take_data;

  // Macro pins, registered one edge ahead of the access
  logic [1:0]       enable;
  logic [1:0]       write;
  logic [1:0][7:0]  address;
  logic [1:0][63:0] write_data;
  logic [1:0]       write_next;
  logic [1:0]       read_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_next[m] = source_valid && (source_slot[0] == 1'(m));
      read_next[m]  = read_valid && (read_slot[0] == 1'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 2'b00;
      write  <= 2'b00;
    end else begin
      enable <= write_next | read_next;
      write  <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_next[m]) begin
        address[m]    <= source_slot[8:1];
        write_data[m] <= source_data;
      end else if (read_next[m]) begin
        address[m] <= read_slot[8:1];
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    pfb_sram_256x64 u_ring (
      .clk        (clk),
      .enable     (enable[m]),
      .write      (write[m]),
      .address    (address[m]),
      .write_data (write_data[m]),
      .read_data  (read_data[m])
    );
  end

endmodule
