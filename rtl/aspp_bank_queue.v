`default_nettype none

module aspp_bank_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [7:0]  push_word,
  input  wire [31:0] push_data,
  input  wire        pop,
  output wire        head_valid,
  output wire [7:0]  head_word,
  output wire [31:0] head_data,
  output wire        full,
  output wire [1:0]  slots
);

  localparam WIDTH = 40;
  localparam SLICES = (WIDTH + 31) / 32;

  reg  [1:0]       entry_valid;
  reg              write_pointer;
  reg              read_pointer;
  wire [WIDTH-1:0] push_entry;
  wire [WIDTH-1:0] entry0;
  wire [WIDTH-1:0] entry1;
  wire [7:0]       entry0_word;
  wire [31:0]      entry0_data;
  wire [7:0]       entry1_word;
  wire [31:0]      entry1_data;

  genvar slice;

  wire entry0_load = push & ~write_pointer;
  wire entry1_load = push & write_pointer;

  // pointers and valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      if (entry0_load)
        entry_valid[0] <= 1'b1;
      else if (pop && !read_pointer)
        entry_valid[0] <= 1'b0;
      if (entry1_load)
        entry_valid[1] <= 1'b1;
      else if (pop && read_pointer)
        entry_valid[1] <= 1'b0;
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  // entry storage
  // Each gate clocks at most 32 bits of an entry, so it drives a shallow
  // subtree and sits close to its registers in the clock tree.
  assign push_entry = {push_word, push_data};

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
        .enable      (entry0_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
      );

      aspp_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (entry1_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk) begin
        stored0 <= push_entry[LOW +: SIZE];
      end

      always @(posedge entry1_clk) begin
        stored1 <= push_entry[LOW +: SIZE];
      end

      assign entry0[LOW +: SIZE] = stored0;
      assign entry1[LOW +: SIZE] = stored1;
    end
  endgenerate

  assign entry0_word = entry0[39:32];
  assign entry0_data = entry0[31:0];
  assign entry1_word = entry1[39:32];
  assign entry1_data = entry1[31:0];

  // head and status
  assign head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
  assign head_word = read_pointer ? entry1_word : entry0_word;
  assign head_data = read_pointer ? entry1_data : entry0_data;
  assign full = &entry_valid;
  assign slots[0] = (entry_valid[0] & ~entry0_word[7]) | (entry_valid[1] & ~entry1_word[7]);
  assign slots[1] = (entry_valid[0] & entry0_word[7]) | (entry_valid[1] & entry1_word[7]);

endmodule

`default_nettype wire
