`default_nettype none

module aspp_psum_memory #(
  parameter COLUMNS = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  scan_en,
  input  wire                  start,

  input  wire                  read_request,
  input  wire [5:0]            read_pixel,
  output reg  [32*COLUMNS-1:0] psum,

  input  wire                  sum_request,
  input  wire                  sum_half,
  input  wire [5:0]            sum_pixel,
  input  wire [32*COLUMNS-1:0] sum_0,
  input  wire [32*COLUMNS-1:0] sum_1,

  input  wire                  result_request,
  input  wire [5:0]            result_pixel,
  input  wire [8*COLUMNS-1:0]  result,

  input  wire                  drain_space,
  output wire                  drain_read,
  output reg                   drain_data_valid,
  output wire [8*COLUMNS-1:0]  drain_data,
  output wire                  drain_pass,
  output wire [5:0]            drain_count
);

  localparam WIDTH = 32 * COLUMNS;

  // stored sum read
  reg       read_now;
  reg [5:0] read_pixel_now;
  reg       read_data_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      read_data_valid <= 1'b0;
    end
    else begin
      read_now <= read_request;
      read_data_valid <= read_now;
    end
  end

  always @(posedge clk) begin
    read_pixel_now <= read_pixel;
  end

  // Writes wait for a cycle without a read. The schedule never delays a write by more
  // than one cycle, which the accumulators and the result register hold for.
  reg       result_pending;
  reg [5:0] result_pending_pixel;
  reg       sum_pending;
  reg       sum_pending_half;
  reg [5:0] sum_pending_pixel;

  wire result_write = result_pending & ~read_now;
  wire sum_write = sum_pending & ~read_now & ~result_pending;
  wire memory_write = result_write | sum_write;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      result_pending <= 1'b0;
      sum_pending <= 1'b0;
    end
    else begin
      result_pending <= result_request | (result_pending & ~result_write);
      sum_pending <= sum_request | (sum_pending & ~sum_write);
    end
  end

  wire result_pixel_clk;
  wire sum_pixel_clk;

  aspp_clock_gate u_result_pixel_gate (
    .clk         (clk),
    .enable      (result_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_pixel_clk)
  );

  aspp_clock_gate u_sum_pixel_gate (
    .clk         (clk),
    .enable      (sum_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_pixel_clk)
  );

  always @(posedge result_pixel_clk) begin
    result_pending_pixel <= result_pixel;
  end

  always @(posedge sum_pixel_clk) begin
    sum_pending_half <= sum_half;
    sum_pending_pixel <= sum_pixel;
  end

  // drain counters over two passes
  reg [6:0] written;
  reg [6:0] drained;

  assign drain_read = (written != drained) & drain_space & ~read_now & ~result_pending & ~sum_pending;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      written <= 7'd0;
      drained <= 7'd0;
      drain_data_valid <= 1'b0;
    end
    else begin
      written <= written + {6'd0, result_write};
      drained <= drained + {6'd0, drain_read};
      drain_data_valid <= drain_read;
    end
  end

  assign drain_pass = drained[6];
  assign drain_count = drained[5:0];

  // memory port
  wire         memory_enable = read_now | memory_write | drain_read;
  reg  [5:0]   memory_address;
  reg  [255:0] memory_wdata;
  // bits above the last column are unused with fewer than eight columns
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(*) begin
    if (read_now)
      memory_address = read_pixel_now;
    else if (result_pending)
      memory_address = result_pending_pixel;
    else if (sum_pending)
      memory_address = sum_pending_pixel;
    else
      memory_address = drained[5:0];
  end

  always @(*) begin
    memory_wdata = 256'd0;
    if (result_pending)
      memory_wdata[8*COLUMNS-1:0] = result;
    else if (sum_pending_half)
      memory_wdata[WIDTH-1:0] = sum_1;
    else
      memory_wdata[WIDTH-1:0] = sum_0;
  end

  aspp_sram_64x256 u_sram (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_address),
    .wdata  (memory_wdata),
    .rdata  (memory_rdata)
  );

  // stored sum register
  wire psum_clk;

  aspp_clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (read_data_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (psum_clk)
  );

  always @(posedge psum_clk) begin
    psum <= memory_rdata[WIDTH-1:0];
  end

  assign drain_data = memory_rdata[8*COLUMNS-1:0];

endmodule

`default_nettype wire
