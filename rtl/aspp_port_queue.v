`default_nettype none

module aspp_port_queue #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             accept_enable,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             out_pop
);

  localparam SLICES = (WIDTH + 31) / 32;

  wire [WIDTH-1:0] entry0;
  wire [WIDTH-1:0] entry1;
  reg              write_pointer;
  reg              read_pointer;
  reg  [1:0]       count;

  wire push;
  wire pop;
  reg  [1:0] count_next;

  genvar slice;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;

  always @(*) begin
    count_next = count;
    if (push & ~pop)
      count_next = count + 2'd1;
    if (pop & ~push)
      count_next = count - 2'd1;
  end

  // entries load straight from the inputs, the gates act as write enables
  // Each gate clocks at most 32 bits of an entry, so it drives a shallow
  // subtree and sits close to its registers in the clock tree.
  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : entry_slice
      localparam LOW = 32 * slice;
      localparam SIZE = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

      reg  [SIZE-1:0] stored0;
      reg  [SIZE-1:0] stored1;
      wire            entry0_clk;
      wire            entry1_clk;

      aspp_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
      );

      aspp_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk) begin
        stored0 <= in_data[LOW +: SIZE];
      end

      always @(posedge entry1_clk) begin
        stored1 <= in_data[LOW +: SIZE];
      end

      assign entry0[LOW +: SIZE] = stored0;
      assign entry1[LOW +: SIZE] = stored1;
    end
  endgenerate

  // pointers and registered ready
  // The ready is registered, so it is raised only while one more beat fits
  // even if nothing leaves in the following cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      in_ready <= accept_enable & ~count_next[1];
    end
  end

  assign out_valid = |count;
  assign out_data = read_pointer ? entry1 : entry0;

endmodule

`default_nettype wire
