`default_nettype none

module aspp_wgt_memory #(
  parameter COLUMNS = 8
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   ports_enable,
  input  wire                   start,
  input  wire [3:0]             chunks,

  input  wire                   wgt_valid,
  input  wire [32*COLUMNS-1:0]  wgt_data,
  input  wire                   wgt_last,
  output reg                    wgt_ready,

  input  wire                   read_request,
  input  wire [7:0]             read_address,
  input  wire                   chunk_done,
  input  wire                   chunk_half,
  input  wire [1:0]             header_busy,
  output reg  [1:0]             half_full,

  output reg  [32*COLUMNS-1:0]  weight,
  output reg  [23*COLUMNS-1:0]  header_0,
  output reg  [23*COLUMNS-1:0]  header_1
);

  localparam WIDTH = 32 * COLUMNS;

  // entry register
  reg             entry_valid;
  reg             entry_last;
  reg [WIDTH-1:0] entry_data;

  wire accept = wgt_valid & wgt_ready;
  wire entry_clk;

  aspp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always @(posedge entry_clk) begin
    entry_data <= wgt_data;
    entry_last <= wgt_last;
  end

  // load position
  reg       load_half;
  reg [3:0] load_chunk;
  reg       segment_first;
  reg [6:0] load_address;
  reg       read_now;

  wire header_word = segment_first & (load_chunk == chunks - 4'd1);
  wire write_ok = entry_valid & ~read_now & ~half_full[load_half] & ~(header_word & header_busy[load_half]);
  wire weight_write = write_ok & ~header_word;
  wire header_write = write_ok & header_word;
  wire segment_end = write_ok & entry_last;

  wire load_clk;

  aspp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (write_ok | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk) begin
    if (!rst_n || start) begin
      load_half <= 1'b0;
      load_chunk <= 4'd0;
      segment_first <= 1'b1;
      load_address <= 7'd0;
    end
    else if (entry_last) begin
      load_half <= ~load_half;
      segment_first <= 1'b1;
      load_address <= 7'd0;
      if (load_chunk == chunks - 4'd1)
        load_chunk <= 4'd0;
      else
        load_chunk <= load_chunk + 4'd1;
    end
    else begin
      segment_first <= 1'b0;
      if (!header_word)
        load_address <= load_address + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= accept | (entry_valid & ~write_ok);
  end

  // half full flags
  always @(posedge clk) begin
    if (!rst_n || start) begin
      half_full <= 2'b00;
    end
    else begin
      if (segment_end)
        half_full[load_half] <= 1'b1;
      if (chunk_done)
        half_full[chunk_half] <= 1'b0;
    end
  end

  // Ready is decided a cycle early, so it assumes a beat arrives whenever ready is high
  // and counts only a write that is certain to happen.
  wire entry_busy_next = (entry_valid & ~write_ok) | wgt_ready;
  wire half_free_next = ~half_full[load_half] & ~segment_end;
  wire header_blocked_next = header_word & header_busy[load_half];

  always @(posedge clk) begin
    if (!rst_n)
      wgt_ready <= 1'b0;
    else
      wgt_ready <= ports_enable & half_free_next & (~entry_busy_next | (~read_request & ~header_blocked_next));
  end

  // memory port, reads first
  reg [7:0] read_address_now;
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
    read_address_now <= read_address;
  end

  wire         memory_enable = read_now | weight_write;
  wire [7:0]   memory_address = read_now ? read_address_now : {load_half, load_address};
  wire [255:0] memory_wdata;
  // bits above the last column are unused with fewer than eight columns
  /* verilator lint_off UNUSEDSIGNAL */
  wire [255:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (WIDTH < 256) begin : g_pad
      assign memory_wdata = {{(256 - WIDTH){1'b0}}, entry_data};
    end
    else begin : g_full
      assign memory_wdata = entry_data;
    end
  endgenerate

  aspp_sram_256x128 u_sram_low (
    .clk    (clk),
    .enable (memory_enable),
    .write  (weight_write),
    .addr   (memory_address),
    .wdata  (memory_wdata[127:0]),
    .rdata  (memory_rdata[127:0])
  );

  aspp_sram_256x128 u_sram_high (
    .clk    (clk),
    .enable (memory_enable),
    .write  (weight_write),
    .addr   (memory_address),
    .wdata  (memory_wdata[255:128]),
    .rdata  (memory_rdata[255:128])
  );

  // weight register before the fan-out
  wire weight_clk;

  aspp_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (read_data_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always @(posedge weight_clk) begin
    weight <= memory_rdata[WIDTH-1:0];
  end

  // header fields per half
  reg [23*COLUMNS-1:0] header_fields;
  integer column;

  always @(*) begin
    for (column = 0; column < COLUMNS; column = column + 1) begin
      header_fields[23*column +: 16] = entry_data[32*column +: 16];
      header_fields[23*column + 16 +: 6] = entry_data[32*column + 16 +: 6];
      header_fields[23*column + 22] = entry_data[32*column + 24];
    end
  end

  wire header_0_clk;
  wire header_1_clk;

  aspp_clock_gate u_header_0_gate (
    .clk         (clk),
    .enable      ((header_write & ~load_half) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_0_clk)
  );

  aspp_clock_gate u_header_1_gate (
    .clk         (clk),
    .enable      ((header_write & load_half) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_1_clk)
  );

  always @(posedge header_0_clk) begin
    header_0 <= header_fields;
  end

  always @(posedge header_1_clk) begin
    header_1 <= header_fields;
  end

endmodule

`default_nettype wire
