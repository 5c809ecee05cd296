`default_nettype none

module aspp_requant_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [22:0] header_0,
  input  wire [22:0] header_1,

  input  wire        capture,
  input  wire        capture_half,
  input  wire [31:0] sum_0,
  input  wire [31:0] sum_1,

  input  wire        multiply_valid,
  input  wire        multiply_high,
  input  wire        multiply_half,
  input  wire        multiply_header,

  input  wire        add_valid,
  input  wire        add_high,
  input  wire        add_header,

  input  wire        finish_valid,
  input  wire        finish_header,

  output reg  [7:0]  result
);

  // header fields: scale in 15:0, shift in 21:16, relu in 22
  wire [15:0] scale = multiply_header ? header_1[15:0] : header_0[15:0];
  wire [5:0]  add_shift = add_header ? header_1[21:16] : header_0[21:16];
  wire [5:0]  finish_shift = finish_header ? header_1[21:16] : header_0[21:16];
  wire        finish_relu = finish_header ? header_1[22] : header_0[22];

  // final sums per accumulator
  reg [31:0] operand_0;
  reg [31:0] operand_1;

  wire operand_0_clk;
  wire operand_1_clk;

  aspp_clock_gate u_operand_0_gate (
    .clk         (clk),
    .enable      ((capture & ~capture_half) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_0_clk)
  );

  aspp_clock_gate u_operand_1_gate (
    .clk         (clk),
    .enable      ((capture & capture_half) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_1_clk)
  );

  always @(posedge operand_0_clk) begin
    operand_0 <= sum_0;
  end

  always @(posedge operand_1_clk) begin
    operand_1 <= sum_1;
  end

  // scale multiply, low byte first
  wire signed [31:0] operand = multiply_half ? operand_1 : operand_0;
  wire        [7:0]  scale_byte = multiply_high ? scale[15:8] : scale[7:0];
  reg  signed [40:0] partial;

  wire multiply_clk;

  aspp_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always @(posedge multiply_clk) begin
    partial <= operand * $signed({1'b0, scale_byte});
  end

  // Shifts of 48 and more always round to zero because the product stays below 2**47,
  // so the rounding term is only built up to bit 46.
  wire        shift_small = add_shift < 6'd48;
  wire [48:0] rounding = (add_shift != 6'd0 && shift_small) ? (49'd1 << (add_shift - 6'd1)) : 49'd0;
  wire [48:0] partial_low = {{8{partial[40]}}, partial};
  wire [48:0] partial_high = {partial, 8'd0};
  reg  [48:0] rounded;

  wire add_clk;

  aspp_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always @(posedge add_clk) begin
    if (add_high)
      rounded <= rounded + partial_high + rounding;
    else
      rounded <= partial_low;
  end

  // shift, relu and saturation to symmetric int8
  wire signed [48:0] shifted = $signed(rounded) >>> finish_shift;
  wire               negative = shifted[48];
  wire               fits = (shifted[48:7] == {42{shifted[7]}});
  wire               zero = (finish_shift >= 6'd48) | (finish_relu & negative);
  wire               lowest = (shifted[7:0] == 8'h80);
  wire [7:0]         saturated = negative ? 8'h81 : 8'h7f;
  wire [7:0]         finished = zero ? 8'h00 : ((fits & ~lowest) ? shifted[7:0] : saturated);

  wire finish_clk;

  aspp_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always @(posedge finish_clk) begin
    result <= finished;
  end

endmodule

`default_nettype wire
