`default_nettype none

module aspp_branch #(
  parameter COLUMNS = 8
) (
  input  wire                 core_clk,
  input  wire                 core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire                 scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [9:0]           scan_out,

  input  wire                 tap_valid,
  input  wire [31:0]          tap_data,

  input  wire                 wgt_valid,
  output wire                 wgt_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [255:0]         wgt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                 wgt_last,

  input  wire                 cfg_mode_1x1,
  input  wire [3:0]           cfg_chunks,
  input  wire [3:0]           cfg_chunk_base,
  input  wire [3:0]           cfg_chunk_extra,

  input  wire                 seq_start,
  output wire [1:0]           seq_half_full,
  output wire                 seq_drain_pass,
  output wire [5:0]           seq_drain_count,

  output wire                 out_valid,
  input  wire                 out_ready,
  output wire [8*COLUMNS-1:0] out_data
);

  localparam WIDTH = 32 * COLUMNS;

  // scan is stitched after placement
  assign scan_out = 10'd0;

  // input registers, out_ready aside
  reg         rst_n;
  reg         tap_valid_in;
  reg  [31:0] tap_data_in;
  reg         mode_1x1;
  reg  [3:0]  chunks;
  reg  [3:0]  chunk_base;
  reg  [3:0]  chunk_extra;
  reg         start;

  always @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tap_valid_in <= 1'b0;
      start <= 1'b0;
    end
    else begin
      tap_valid_in <= tap_valid;
      start <= seq_start;
    end
  end

  always @(posedge core_clk) begin
    tap_data_in <= tap_data;
    mode_1x1 <= cfg_mode_1x1;
    chunks <= cfg_chunks;
    chunk_base <= cfg_chunk_base;
    chunk_extra <= cfg_chunk_extra;
  end

  // The port handshakes drop with the reset pin, one cycle before the logic is reset,
  // and rise one cycle after it is released.
  wire ports_enable = core_rst_n & rst_n;

  // controller
  wire       weight_read;
  wire [7:0] weight_address;
  wire       chunk_done;
  wire       chunk_half;
  wire [1:0] header_busy;
  wire       psum_read;
  wire [5:0] psum_read_pixel;
  wire       multiply_enable;
  wire       accumulate_enable;
  wire       accumulate_half;
  wire       accumulate_first;
  wire       psum_add_enable;
  wire       psum_add_half;
  wire       sum_write;
  wire       sum_write_half;
  wire [5:0] sum_write_pixel;
  wire       requant_capture;
  wire       requant_capture_half;
  wire       multiply_valid;
  wire       multiply_high;
  wire       multiply_half;
  wire       multiply_header;
  wire       add_valid;
  wire       add_high;
  wire       add_header;
  wire       finish_valid;
  wire       finish_header;
  wire [5:0] result_pixel;

  aspp_branch_control u_control (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .start                 (start),
    .tap_valid             (tap_valid_in),
    .mode_1x1              (mode_1x1),
    .chunks                (chunks),
    .chunk_base            (chunk_base),
    .chunk_extra           (chunk_extra),
    .weight_read           (weight_read),
    .weight_address        (weight_address),
    .chunk_done            (chunk_done),
    .chunk_half            (chunk_half),
    .header_busy           (header_busy),
    .psum_read             (psum_read),
    .psum_read_pixel       (psum_read_pixel),
    .multiply_enable       (multiply_enable),
    .accumulate_enable     (accumulate_enable),
    .accumulate_half       (accumulate_half),
    .accumulate_first      (accumulate_first),
    .psum_add_enable       (psum_add_enable),
    .psum_add_half         (psum_add_half),
    .sum_write             (sum_write),
    .sum_write_half        (sum_write_half),
    .sum_write_pixel       (sum_write_pixel),
    .requant_capture       (requant_capture),
    .requant_capture_half  (requant_capture_half),
    .multiply_valid        (multiply_valid),
    .multiply_high         (multiply_high),
    .multiply_half         (multiply_half),
    .multiply_header       (multiply_header),
    .add_valid             (add_valid),
    .add_high              (add_high),
    .add_header            (add_header),
    .finish_valid          (finish_valid),
    .finish_header         (finish_header),
    .result_pixel          (result_pixel)
  );

  // weight memory
  wire [WIDTH-1:0]       weight;
  wire [23*COLUMNS-1:0]  header_0;
  wire [23*COLUMNS-1:0]  header_1;

  aspp_wgt_memory #(
    .COLUMNS (COLUMNS)
  ) u_weights (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ports_enable (ports_enable),
    .start        (start),
    .chunks       (chunks),
    .wgt_valid    (wgt_valid),
    .wgt_data     (wgt_data[WIDTH-1:0]),
    .wgt_last     (wgt_last),
    .wgt_ready    (wgt_ready),
    .read_request (weight_read),
    .read_address (weight_address),
    .chunk_done   (chunk_done),
    .chunk_half   (chunk_half),
    .header_busy  (header_busy),
    .half_full    (seq_half_full),
    .weight       (weight),
    .header_0     (header_0),
    .header_1     (header_1)
  );

  // tap delay to meet the weight register
  reg [31:0] tap_delay_1;
  reg [31:0] tap_delay_2;
  reg [31:0] tap_delay_3;

  always @(posedge core_clk) begin
    tap_delay_1 <= tap_data_in;
    tap_delay_2 <= tap_delay_1;
    tap_delay_3 <= tap_delay_2;
  end

  // columns
  wire [WIDTH-1:0]      psum;
  wire [WIDTH-1:0]      sum_0;
  wire [WIDTH-1:0]      sum_1;
  wire [8*COLUMNS-1:0]  result;

  genvar column;

  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      aspp_mac_column u_mac (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .weight            (weight[32*column +: 32]),
        .tap               (tap_delay_3),
        .multiply_enable   (multiply_enable),
        .accumulate_enable (accumulate_enable),
        .accumulate_half   (accumulate_half),
        .accumulate_first  (accumulate_first),
        .psum_add_enable   (psum_add_enable),
        .psum_add_half     (psum_add_half),
        .psum              (psum[32*column +: 32]),
        .sum_0             (sum_0[32*column +: 32]),
        .sum_1             (sum_1[32*column +: 32])
      );

      aspp_requant_unit u_requant (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .header_0        (header_0[23*column +: 23]),
        .header_1        (header_1[23*column +: 23]),
        .capture         (requant_capture),
        .capture_half    (requant_capture_half),
        .sum_0           (sum_0[32*column +: 32]),
        .sum_1           (sum_1[32*column +: 32]),
        .multiply_valid  (multiply_valid),
        .multiply_high   (multiply_high),
        .multiply_half   (multiply_half),
        .multiply_header (multiply_header),
        .add_valid       (add_valid),
        .add_high        (add_high),
        .add_header      (add_header),
        .finish_valid    (finish_valid),
        .finish_header   (finish_header),
        .result          (result[8*column +: 8])
      );
    end
  endgenerate

  // partial sums
  wire drain_space;
  wire drain_read;
  wire drain_data_valid;
  wire [8*COLUMNS-1:0] drain_data;

  aspp_psum_memory #(
    .COLUMNS (COLUMNS)
  ) u_psum (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .read_request     (psum_read),
    .read_pixel       (psum_read_pixel),
    .psum             (psum),
    .sum_request      (sum_write),
    .sum_half         (sum_write_half),
    .sum_pixel        (sum_write_pixel),
    .sum_0            (sum_0),
    .sum_1            (sum_1),
    .result_request   (finish_valid),
    .result_pixel     (result_pixel),
    .result           (result),
    .drain_space      (drain_space),
    .drain_read       (drain_read),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .drain_pass       (seq_drain_pass),
    .drain_count      (seq_drain_count)
  );

  // results
  aspp_branch_drain #(
    .COLUMNS (COLUMNS)
  ) u_drain (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ports_enable     (ports_enable),
    .start            (start),
    .drain_read       (drain_read),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .drain_space      (drain_space),
    .out_ready        (out_ready),
    .out_valid        (out_valid),
    .out_data         (out_data)
  );

endmodule

`default_nettype wire
