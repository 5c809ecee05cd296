`default_nettype none

module aspp_tap_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   group_rst_n,
  input  wire         scan_en,
  input  wire [3:0]   grant,
  input  wire [15:0]  grant_bank,
  input  wire [511:0] bank_data,
  output reg  [3:0]   tap_valid,
  output wire [127:0] tap_data,
  output wire         busy
);

  // granted bank of each branch, following its read to the group registers
  reg [3:0]  issue_valid;
  reg [15:0] issue_bank;
  reg [3:0]  pin_valid;
  reg [15:0] pin_bank;
  reg [3:0]  read_valid;
  reg [3:0]  read_half;
  reg [15:0] read_bank_west;
  reg [15:0] read_bank_east;
  reg [3:0]  data_valid;
  reg [3:0]  data_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 4'd0;
      pin_valid <= 4'd0;
      read_valid <= 4'd0;
      data_valid <= 4'd0;
      tap_valid <= 4'd0;
    end
    else begin
      issue_valid <= grant;
      pin_valid <= issue_valid;
      read_valid <= pin_valid;
      data_valid <= read_valid;
      tap_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    issue_bank <= grant_bank;
    pin_bank <= issue_bank;
    read_half <= {pin_bank[15], pin_bank[11], pin_bank[7], pin_bank[3]};
    read_bank_west <= pin_bank;
    read_bank_east <= pin_bank;
    data_half <= read_half;
  end

  // The floorplan places banks 0 to 7 at the band's west end and banks 8 to 15 in the east
  // column. Each half selects a word for every branch from its own SRAM outputs into registers
  // beside it, and the register in front of each partition picks one of the two halves, so
  // only that last stage crosses between them. Each half takes its selects from a copy of the
  // granted banks of its own, which stands beside it.
  wire [255:0] half_data;
  wire [31:0]  half_bank = {read_bank_east, read_bank_west};

  genvar b;
  genvar h;

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      localparam HALF = h;
      wire [255:0] half_banks = bank_data[256*h+255:256*h];

      for (b = 0; b < 4; b = b + 1) begin : g_branch
        wire       load = read_valid[b] & (half_bank[16*h+4*b+3] == HALF);
        wire       word_clk;
        reg [31:0] word;

        aspp_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (load | ~(&group_rst_n[2*h+1:2*h])),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always @(posedge word_clk) begin
          word <= half_banks[32*half_bank[16*h+4*b+2:16*h+4*b] +: 32];
        end

        assign half_data[128*h+32*b+31:128*h+32*b] = word;
      end
    end
  endgenerate

  // half select per branch
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_branch
      wire       tap_clk;
      reg [31:0] tap_word;

      aspp_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (data_valid[b] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
      );

      always @(posedge tap_clk) begin
        tap_word <= half_data[128*data_half[b]+32*b +: 32];
      end

      assign tap_data[32*b+31:32*b] = tap_word;
    end
  endgenerate

  assign busy = |{issue_valid, pin_valid, read_valid, data_valid, tap_valid};

endmodule

`default_nettype wire
