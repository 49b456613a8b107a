// Decision intake: west-edge register, slot and lap stamp, window insert
module pfb_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  input  logic        window_full,
  output logic        take,
  output logic [8:0]  take_slot,
  output logic [1:0]  take_lap,
  output logic [63:0] take_data,
  output logic [8:0]  slot_count,
  output logic        insert_valid,
  output logic        ev_window_full,
  output logic        ev_disabled_drop
);

  // Lap and slot as one count
  logic [10:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 11'd1;
    end
  end

  assign slot_count = stamp[8:0];

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      ev_disabled_drop <= 1'b0;
    end else begin
      take <= dec_valid & enable;
      ev_disabled_drop <= dec_valid & ~enable;
    end
  end

  always_ff @(posedge clk) begin
    take_data <= dec_data;
    take_slot <= stamp[8:0];
    take_lap <= stamp[10:9];
  end

  // Window insert
  assign insert_valid = take & ~window_full;
  assign ev_window_full = take & window_full;

endmodule
