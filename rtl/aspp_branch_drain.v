`default_nettype none

module aspp_branch_drain #(
  parameter COLUMNS = 8
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 ports_enable,
  input  wire                 start,

  input  wire                 drain_read,
  input  wire                 drain_data_valid,
  input  wire [8*COLUMNS-1:0] drain_data,
  output wire                 drain_space,

  input  wire                 out_ready,
  output reg                  out_valid,
  output reg  [8*COLUMNS-1:0] out_data
);

  localparam WIDTH = 8 * COLUMNS;

  // two-word queue, reserved at the read
  reg [WIDTH-1:0] entry_0;
  reg [WIDTH-1:0] entry_1;
  reg             write_pointer;
  reg             read_pointer;
  reg [1:0]       reserved;
  reg [1:0]       filled;

  // Standard handshake, so out_ready is not registered first. It only loads the output
  // register, and the space for drain reads is counted from registers alone.
  wire out_free = ~out_valid | out_ready;
  wire pop = out_free & (filled != 2'd0);

  assign drain_space = reserved != 2'd2;

  always @(posedge clk) begin
    if (!rst_n || start) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      reserved <= 2'd0;
      filled <= 2'd0;
    end
    else begin
      write_pointer <= write_pointer ^ drain_data_valid;
      read_pointer <= read_pointer ^ pop;
      reserved <= reserved + {1'b0, drain_read} - {1'b0, pop};
      filled <= filled + {1'b0, drain_data_valid} - {1'b0, pop};
    end
  end

  wire entry_0_clk;
  wire entry_1_clk;

  aspp_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      ((drain_data_valid & ~write_pointer) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  aspp_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      ((drain_data_valid & write_pointer) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  always @(posedge entry_0_clk) begin
    entry_0 <= drain_data;
  end

  always @(posedge entry_1_clk) begin
    entry_1 <= drain_data;
  end

  always @(posedge clk) begin
    if (!rst_n || !ports_enable)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= filled != 2'd0;
  end

  wire out_clk;

  aspp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (read_pointer)
      out_data <= entry_1;
    else
      out_data <= entry_0;
  end

endmodule

`default_nettype wire
