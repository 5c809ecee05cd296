`default_nettype none

module aspp_mac_column (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [31:0] weight,
  input  wire [31:0] tap,
  input  wire        multiply_enable,

  input  wire        accumulate_enable,
  input  wire        accumulate_half,
  input  wire        accumulate_first,

  input  wire        psum_add_enable,
  input  wire        psum_add_half,
  input  wire [31:0] psum,

  output reg  [31:0] sum_0,
  output reg  [31:0] sum_1
);

  // lane products
  reg signed [15:0] product_0;
  reg signed [15:0] product_1;
  reg signed [15:0] product_2;
  reg signed [15:0] product_3;

  wire product_clk;

  aspp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product_0 <= $signed(weight[7:0]) * $signed(tap[7:0]);
    product_1 <= $signed(weight[15:8]) * $signed(tap[15:8]);
    product_2 <= $signed(weight[23:16]) * $signed(tap[23:16]);
    product_3 <= $signed(weight[31:24]) * $signed(tap[31:24]);
  end

  // lane sum and accumulation
  wire [31:0] accumulate_base = accumulate_first ? 32'd0 : (accumulate_half ? sum_1 : sum_0);
  wire [31:0] accumulate_result = accumulate_base
                                + {{16{product_0[15]}}, product_0}
                                + {{16{product_1[15]}}, product_1}
                                + {{16{product_2[15]}}, product_2}
                                + {{16{product_3[15]}}, product_3};

  // stored sum after the last tap
  wire [31:0] psum_result = (psum_add_half ? sum_1 : sum_0) + psum;

  wire load_0 = accumulate_enable & ~accumulate_half;
  wire load_1 = accumulate_enable & accumulate_half;
  wire add_0 = psum_add_enable & ~psum_add_half;
  wire add_1 = psum_add_enable & psum_add_half;

  wire sum_0_clk;
  wire sum_1_clk;

  aspp_clock_gate u_sum_0_gate (
    .clk         (clk),
    .enable      (load_0 | add_0 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_0_clk)
  );

  aspp_clock_gate u_sum_1_gate (
    .clk         (clk),
    .enable      (load_1 | add_1 | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_1_clk)
  );

  always @(posedge sum_0_clk) begin
    if (load_0)
      sum_0 <= accumulate_result;
    else
      sum_0 <= psum_result;
  end

  always @(posedge sum_1_clk) begin
    if (load_1)
      sum_1 <= accumulate_result;
    else
      sum_1 <= psum_result;
  end

endmodule

`default_nettype wire
