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
  output wire [31:0] popped_data,
  output wire        full,
  output wire [1:0]  slots
);

  reg [1:0]  entry_valid;
  reg        write_pointer;
  reg        read_pointer;
  reg [7:0]  entry0_word;
  reg [31:0] entry0_data;
  reg [7:0]  entry1_word;
  reg [31:0] entry1_data;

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
  wire entry0_clk;
  wire entry1_clk;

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
    entry0_word <= push_word;
    entry0_data <= push_data;
  end

  always @(posedge entry1_clk) begin
    entry1_word <= push_word;
    entry1_data <= push_data;
  end

  // head and status
  assign head_valid = read_pointer ? entry_valid[1] : entry_valid[0];
  assign head_word = read_pointer ? entry1_word : entry0_word;
  // the entry popped in the previous cycle keeps its data until the bank has written it,
  // because a push never goes to that entry before the next edge
  assign popped_data = read_pointer ? entry0_data : entry1_data;
  assign full = &entry_valid;
  assign slots[0] = (entry_valid[0] & ~entry0_word[7]) | (entry_valid[1] & ~entry1_word[7]);
  assign slots[1] = (entry_valid[0] & entry0_word[7]) | (entry_valid[1] & entry1_word[7]);

endmodule

`default_nettype wire
