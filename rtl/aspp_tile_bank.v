`default_nettype none

module aspp_tile_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        issue_read,
  input  wire [7:0]  issue_word,
  input  wire        write_push,
  input  wire [7:0]  write_word,
  input  wire [31:0] write_data,
  output wire        queue_full,
  output wire [1:0]  queue_slots,
  output wire [31:0] read_data
);

  // write queue
  wire        head_valid;
  wire [7:0]  head_word;
  wire [31:0] head_data;

  // a queued write takes the bank only in a cycle without an issued read
  wire write_enable = head_valid & ~issue_read;
  wire access = issue_read | head_valid;

  aspp_bank_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (write_push),
    .push_word   (write_word),
    .push_data   (write_data),
    .pop         (write_enable),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_data   (head_data),
    .full        (queue_full),
    .slots       (queue_slots)
  );

  // registers at the macro pins
  // The write data are registered with the address, so that the wire from
  // the queue to the bank's pins has a cycle of its own and the bank's
  // early clock costs only the short hop from these registers.
  reg        pin_enable;
  reg        pin_write;
  reg [7:0]  pin_word;
  reg [31:0] pin_data;

  wire pin_word_clk;
  wire pin_data_clk;

  aspp_clock_gate u_pin_word_gate (
    .clk         (clk),
    .enable      (access | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_word_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
    end
    else begin
      pin_enable <= access;
      pin_write <= write_enable;
    end
  end

  always @(posedge pin_word_clk) begin
    pin_word <= issue_read ? issue_word : head_word;
  end

  aspp_clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clk)
  );

  always @(posedge pin_data_clk) begin
    pin_data <= head_data;
  end

  // bank, read data straight to the group select of the crossbar
  aspp_sram_256x32 u_sram (
    .clk    (clk),
    .enable (pin_enable),
    .write  (pin_write),
    .addr   (pin_word),
    .wdata  (pin_data),
    .rdata  (read_data)
  );

endmodule

`default_nettype wire
