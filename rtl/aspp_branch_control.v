`default_nettype none

module aspp_branch_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       start,
  input  wire       tap_valid,
  input  wire       mode_1x1,
  input  wire [3:0] chunks,
  input  wire [3:0] chunk_base,
  input  wire [3:0] chunk_extra,

  output wire       weight_read,
  output wire [7:0] weight_address,
  output wire       chunk_done,
  output wire       chunk_half,
  output wire [1:0] header_busy,

  output wire       psum_read,
  output wire [5:0] psum_read_pixel,

  output wire       multiply_enable,
  output wire       accumulate_enable,
  output wire       accumulate_half,
  output wire       accumulate_first,
  output wire       psum_add_enable,
  output wire       psum_add_half,

  output wire       sum_write,
  output wire       sum_write_half,
  output wire [5:0] sum_write_pixel,

  output wire       requant_capture,
  output wire       requant_capture_half,
  output reg        multiply_valid,
  output reg        multiply_high,
  output reg        multiply_half,
  output reg        multiply_header,
  output reg        add_valid,
  output reg        add_high,
  output reg        add_header,
  output reg        finish_valid,
  output reg        finish_header,
  output reg  [5:0] result_pixel
);

  // tap position
  reg       half;
  reg [3:0] tap;
  reg [4:0] pair;
  reg [3:0] group;
  reg [3:0] chunk;
  reg [6:0] group_base;
  reg       read_half;

  wire [5:0] pixel = {pair, half};
  wire [3:0] chunk_size = chunk_base + {3'd0, chunk < chunk_extra};
  wire [3:0] chunk_last = chunks - 4'd1;
  wire       first_tap = mode_1x1 | (tap == 4'd0);
  wire       last_tap = mode_1x1 | (tap == 4'd8);
  wire       pair_end = last_tap & (mode_1x1 | half);
  wire       group_end = last_tap & (pixel == 6'd63);
  wire       last_group_of_chunk = group == chunk_size - 4'd1;
  wire       chunk_end = group_end & last_group_of_chunk;
  wire       pass_end = chunk_end & (chunk == chunk_last);
  wire       first_group = (chunk == 4'd0) & (group == 4'd0);
  wire       last_group = (chunk == chunk_last) & last_group_of_chunk;

  wire position_clk;

  aspp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (tap_valid | start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || start) begin
      half <= 1'b0;
      tap <= 4'd0;
      pair <= 5'd0;
      group <= 4'd0;
      chunk <= 4'd0;
      group_base <= 7'd0;
      read_half <= 1'b0;
    end
    else begin
      half <= ~half;
      pair <= pair + {4'd0, half & last_tap};
      if (half && !mode_1x1) begin
        if (tap == 4'd8)
          tap <= 4'd0;
        else
          tap <= tap + 4'd1;
      end
      if (chunk_end) begin
        group <= 4'd0;
        group_base <= 7'd0;
        read_half <= ~read_half;
        if (pass_end)
          chunk <= 4'd0;
        else
          chunk <= chunk + 4'd1;
      end
      else if (group_end) begin
        group <= group + 4'd1;
        if (mode_1x1)
          group_base <= group_base + 7'd1;
        else
          group_base <= group_base + 7'd9;
      end
    end
  end

  // weight read per pair or 1x1 group
  assign weight_read = tap_valid & (mode_1x1 ? (pixel == 6'd0) : ~half);
  assign weight_address = {read_half, group_base + {3'd0, tap}};

  assign chunk_done = tap_valid & chunk_end;
  assign chunk_half = read_half;

  // tap pipeline by stage
  reg [6:1] stage_valid;
  reg [4:1] stage_first_tap;
  reg [5:1] stage_last_tap;
  reg [6:1] stage_pair_end;
  reg [5:1] stage_first_group;
  reg [6:1] stage_last_group;
  reg [6:1] stage_read_half;
  reg [35:0] stage_pixel;

  wire [5:0] pixel_2 = stage_pixel[11:6];
  wire [5:0] pixel_4 = stage_pixel[23:18];
  wire [5:0] pixel_5 = stage_pixel[29:24];
  wire [5:0] pixel_6 = stage_pixel[35:30];

  always @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 6'd0;
    else
      stage_valid <= {stage_valid[5:1], tap_valid};
  end

  always @(posedge clk) begin
    stage_first_tap <= {stage_first_tap[3:1], first_tap};
    stage_last_tap <= {stage_last_tap[4:1], last_tap};
    stage_pair_end <= {stage_pair_end[5:1], pair_end};
    stage_first_group <= {stage_first_group[4:1], first_group};
    stage_last_group <= {stage_last_group[5:1], last_group};
    stage_read_half <= {stage_read_half[5:1], read_half};
    stage_pixel <= {stage_pixel[29:0], pixel};
  end

  // stored sum read
  assign psum_read = stage_valid[2] & stage_last_tap[2] & ~stage_first_group[2];
  assign psum_read_pixel = pixel_2;

  assign multiply_enable = stage_valid[3];
  assign accumulate_enable = stage_valid[4];
  assign accumulate_half = pixel_4[0];
  assign accumulate_first = stage_first_tap[4];
  assign psum_add_enable = stage_valid[5] & stage_last_tap[5] & ~stage_first_group[5];
  assign psum_add_half = pixel_5[0];

  // Both pixels of a 3x3 pair are written only after the pair's last tap, because the
  // drain interlock of the next pass holds exactly that tap.
  wire pair_low_ready = stage_valid[4] & stage_pair_end[4] & ~mode_1x1;
  wire pixel_ready = stage_valid[5] & stage_pair_end[5];

  assign sum_write = (pair_low_ready & ~stage_last_group[4]) | (pixel_ready & ~stage_last_group[5]);
  assign sum_write_half = ~pair_low_ready & pixel_5[0];
  assign sum_write_pixel = pair_low_ready ? {pixel_4[5:1], 1'b0} : pixel_5;

  // requantizer events
  wire requant_low = stage_valid[5] & stage_pair_end[5] & ~mode_1x1 & stage_last_group[5];
  wire requant_pixel = stage_valid[6] & stage_pair_end[6] & stage_last_group[6];
  wire requant_event_header = requant_low ? stage_read_half[5] : stage_read_half[6];
  wire [5:0] requant_event_pixel = requant_low ? {pixel_5[5:1], 1'b0} : pixel_6;

  assign requant_capture = requant_low | requant_pixel;
  assign requant_capture_half = ~requant_low & pixel_6[0];

  // Each column multiplies by the scale's low byte and then by its high byte. The second
  // pixel of a 3x3 pair arrives one cycle after the first and waits two cycles.
  reg       waiting;
  reg       waiting_half;
  reg       waiting_header;
  reg [5:0] waiting_pixel;
  reg [5:0] multiply_pixel;
  reg [5:0] add_pixel;

  wire multiply_next_high = multiply_valid & ~multiply_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      multiply_valid <= 1'b0;
      add_valid <= 1'b0;
      finish_valid <= 1'b0;
    end
    else begin
      waiting <= multiply_next_high & requant_capture;
      multiply_valid <= multiply_next_high | waiting | requant_capture;
      add_valid <= multiply_valid;
      finish_valid <= add_valid & add_high;
    end
  end

  wire waiting_clk;
  wire multiply_clk;

  aspp_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (multiply_next_high | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  aspp_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (~multiply_next_high | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always @(posedge waiting_clk) begin
    waiting_half <= requant_capture_half;
    waiting_header <= requant_event_header;
    waiting_pixel <= requant_event_pixel;
  end

  always @(posedge multiply_clk) begin
    if (waiting) begin
      multiply_half <= waiting_half;
      multiply_header <= waiting_header;
      multiply_pixel <= waiting_pixel;
    end
    else begin
      multiply_half <= requant_capture_half;
      multiply_header <= requant_event_header;
      multiply_pixel <= requant_event_pixel;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      multiply_high <= 1'b0;
    else
      multiply_high <= multiply_next_high;
  end

  always @(posedge clk) begin
    add_high <= multiply_high;
    add_header <= multiply_header;
    add_pixel <= multiply_pixel;
    finish_header <= add_header;
    result_pixel <= add_pixel;
  end

  // A header may be replaced only when no requantization of its half is in flight.
  wire [6:1] stage_busy = stage_valid & stage_last_group;
  wire [1:0] requant_busy;
  wire [1:0] busy;

  assign requant_busy[0] = (waiting & ~waiting_header) | (multiply_valid & ~multiply_header) | (add_valid & ~add_header) | (finish_valid & ~finish_header);
  assign requant_busy[1] = (waiting & waiting_header) | (multiply_valid & multiply_header) | (add_valid & add_header) | (finish_valid & finish_header);
  assign busy[0] = |(stage_busy & ~stage_read_half) | requant_busy[0];
  assign busy[1] = |(stage_busy & stage_read_half) | requant_busy[1];

  assign header_busy = busy;

endmodule

`default_nettype wire
