// Prefetch buffer: eight banks of two 64x256 macros, slot s in bank s[2:0], row s[8:3]

module pfb_buffer (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               read_valid,
  input  logic [8:0]         read_slot,

  input  logic [7:0]         write_bank,
  input  logic [5:0]         write_row,
  input  logic [511:0]       write_data,

  output logic [7:0][511:0]  read_data
);

  // Read pins, registered one edge ahead of the read
  logic [7:0]      read_enable;
  logic [7:0][5:0] read_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        read_enable[b] <= 1'b0;
      end else begin
        read_enable[b] <= read_valid && (read_slot[2:0] == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_valid && (read_slot[2:0] == 3'(b))) begin
        read_row[b] <= read_slot[8:3];
      end
    end
  end

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       enable;
    logic [5:0] address;

    assign enable  = read_enable[b] || write_bank[b];
    assign address = write_bank[b] ? write_row : read_row[b];

    pfb_sram_64x256 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write_bank[b]),
      .address    (address),
      .write_data (write_data[255:0]),
      .read_data  (read_data[b][255:0])
    );

    pfb_sram_64x256 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write_bank[b]),
      .address    (address),
      .write_data (write_data[511:256]),
      .read_data  (read_data[b][511:256])
    );
  end

endmodule
