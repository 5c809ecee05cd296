`default_nettype none

module aspp_addr_gen (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        job_start,
  input  wire [7:0]  cfg_passes,
  input  wire [15:0] cfg_tiles,
  input  wire [7:0]  cfg_images,
  input  wire [3:0]  cfg_chunks,
  input  wire [3:0]  cfg_chunk_base,
  input  wire [3:0]  cfg_chunk_extra,
  input  wire [4:0]  cfg_rate,
  input  wire        cfg_mode_1x1,
  input  wire [1:0]  slot_open,
  input  wire [1:0]  weights_ready,
  input  wire        drain_pass,
  input  wire [6:0]  drain_count,
  input  wire        grant,
  output wire        request,
  output wire [3:0]  bank,
  output reg  [15:0] bank_select,
  output wire [7:0]  word,
  output wire        last_tap,
  output reg         slot,
  output reg  [1:0]  chunk_start,
  output reg         finished
);

  // output pixel (0, 0) sits at haloed (18, 18), padded index 46*18 + 18
  localparam [10:0] CENTRE = 11'd846;

  // index steps for the rate, modulo 2048
  wire [10:0] rate_value = {6'd0, cfg_rate};
  wire [10:0] rate_times_44 = (rate_value << 5) + (rate_value << 3) + (rate_value << 2);
  wire [10:0] rate_times_47 = rate_times_44 + (rate_value << 1) + rate_value;
  wire [10:0] rate_times_94 = rate_times_47 << 1;
  wire [10:0] first_value = cfg_mode_1x1 ? CENTRE : CENTRE - rate_times_47;

  reg        mode_1x1;
  reg [10:0] tap_step;
  reg [10:0] row_step;
  reg [10:0] pair_step;
  reg [10:0] quad_step;
  reg [10:0] first_index;

  wire setting_clk;

  aspp_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  // in 1x1 mode the pair steps walk the centre tap along a row and to the next row
  always @(posedge setting_clk) begin
    if (!rst_n) begin
      mode_1x1 <= 1'b0;
      tap_step <= 11'd0;
      row_step <= 11'd0;
      pair_step <= 11'd0;
      quad_step <= 11'd0;
      first_index <= 11'd0;
    end
    else begin
      mode_1x1 <= cfg_mode_1x1;
      tap_step <= rate_value - 11'd1;
      row_step <= rate_times_44 - 11'd1;
      pair_step <= cfg_mode_1x1 ? 11'd1 : 11'd1 - rate_times_94;
      quad_step <= cfg_mode_1x1 ? 11'd39 : 11'd39 - rate_times_94;
      first_index <= first_value;
    end
  end

  // tap position: pair, tap row and column, half; index is the padded index of the request
  reg [4:0]  pair;
  reg [1:0]  tap_row;
  reg [1:0]  tap_column;
  reg        half;
  reg [10:0] index;
  reg        pair_end;
  reg        last_tap_seen;
  reg [10:0] step;
  reg        index_restart;

  wire tap_end = mode_1x1 | (tap_row == 2'd2 && tap_column == 2'd2);
  wire quad_end = pair[1:0] == 2'b11;

  assign last_tap = last_tap_seen;

  // Pair end, last tap and the index step of the position are registered with
  // the position, from the position before it, to keep them off the request
  // and index paths. A first half always steps by one to the second.
  wire [10:0] second_half_step = tap_end ? (quad_end ? quad_step : pair_step) : ((tap_column == 2'd2) ? row_step : tap_step);

  wire [10:0] index_next = last_tap_seen ? first_index : index + step;

  // The first index is taken from its setting register in the cycle after the
  // job start, so the rate products never reach the index in one cycle. A
  // request is raised at that edge at the earliest.
  always @(posedge clk) begin
    if (!rst_n)
      index_restart <= 1'b0;
    else
      index_restart <= job_start;
  end

  wire position_clk;

  aspp_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (grant | job_start | index_restart | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      pair_end <= 1'b0;
      last_tap_seen <= 1'b0;
      step <= 11'd1;
    end
    else if (grant) begin
      pair_end <= ~half & tap_end;
      last_tap_seen <= ~half & tap_end & (pair == 5'd31);
      step <= half ? 11'd1 : second_half_step;
    end
  end

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      pair <= 5'd0;
      tap_row <= 2'd0;
      tap_column <= 2'd0;
      half <= 1'b0;
    end
    else if (grant) begin
      if (!half) begin
        half <= 1'b1;
      end
      else if (!tap_end) begin
        half <= 1'b0;
        tap_column <= (tap_column == 2'd2) ? 2'd0 : tap_column + 2'd1;
        tap_row <= (tap_column == 2'd2) ? tap_row + 2'd1 : tap_row;
      end
      else begin
        half <= 1'b0;
        tap_column <= 2'd0;
        tap_row <= 2'd0;
        pair <= pair + 5'd1;
      end
    end
  end

  always @(posedge position_clk) begin
    if (!rst_n) begin
      index <= 11'd0;
      bank_select <= 16'd0;
    end
    else if (index_restart) begin
      index <= first_index;
      bank_select <= 16'd1 << first_index[3:0];
    end
    else if (grant) begin
      index <= index_next;
      bank_select <= 16'd1 << index_next[3:0];
    end
  end

  assign bank = index[3:0];
  assign word = {slot, index[10:4]};

  // group, chunk, pass, tile and image of the request
  reg        weight_half;
  reg        pass_parity;
  reg        first_of_chunk;
  reg        first_of_pass;
  reg [3:0]  group_left;
  reg [3:0]  chunk_index;
  reg [7:0]  passes_left;
  reg [15:0] tiles_left;
  reg [7:0]  images_left;

  wire group_end = grant & last_tap;
  wire chunk_end = group_left == 4'd0;
  wire pass_end = chunk_end & (chunk_index == cfg_chunks - 4'd1);
  wire tile_end = pass_end & (passes_left == 8'd0);
  wire image_end = tile_end & (tiles_left == 16'd0);
  wire job_end = image_end & (images_left == 8'd0);

  wire [3:0] chunk_next = pass_end ? 4'd0 : chunk_index + 4'd1;
  wire       chunk_next_short = chunk_next >= cfg_chunk_extra;
  wire       chunk_first_short = cfg_chunk_extra == 4'd0;

  wire group_clk;

  aspp_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_end | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    if (!rst_n || job_start) begin
      slot <= 1'b0;
      weight_half <= 1'b0;
      pass_parity <= 1'b0;
      first_of_chunk <= 1'b1;
      first_of_pass <= 1'b1;
      group_left <= cfg_chunk_base - {3'd0, chunk_first_short};
      chunk_index <= 4'd0;
      passes_left <= cfg_passes - 8'd1;
      tiles_left <= cfg_tiles - 16'd1;
      images_left <= cfg_images - 8'd1;
    end
    else begin
      slot <= ~slot;
      first_of_chunk <= chunk_end;
      first_of_pass <= pass_end;
      if (chunk_end) begin
        weight_half <= ~weight_half;
        chunk_index <= chunk_next;
        group_left <= cfg_chunk_base - {3'd0, chunk_next_short};
      end
      else begin
        group_left <= group_left - 4'd1;
      end
      if (pass_end) begin
        pass_parity <= ~pass_parity;
        passes_left <= tile_end ? cfg_passes - 8'd1 : passes_left - 8'd1;
      end
      if (tile_end)
        tiles_left <= image_end ? cfg_tiles - 16'd1 : tiles_left - 16'd1;
      if (image_end)
        images_left <= images_left - 8'd1;
    end
  end

  // start conditions of the group at the position and of the one after it
  wire start_ready = slot_open[slot] & (~first_of_chunk | weights_ready[weight_half]);
  wire next_start_ready = slot_open[~slot] & (~chunk_end | weights_ready[~weight_half]);

  reg request_valid;
  reg running;
  reg cooldown;
  reg drain_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      running <= 1'b0;
      finished <= 1'b0;
    end
    else if (job_start) begin
      request_valid <= 1'b0;
      running <= 1'b1;
      finished <= 1'b0;
    end
    else if (group_end) begin
      request_valid <= ~job_end & next_start_ready;
      running <= ~job_end;
      finished <= job_end;
    end
    else if (!request_valid) begin
      request_valid <= running & start_ready;
    end
  end

  // first group of a chunk started, one bit per weight half
  // At a group end the new chunk's half is the one that weight_half turns to.
  always @(posedge clk) begin
    if (!rst_n || job_start)
      chunk_start <= 2'b00;
    else if (group_end)
      chunk_start <= {2{~job_end & next_start_ready & chunk_end}} & {~weight_half, weight_half};
    else if (!request_valid)
      chunk_start <= {2{running & start_ready & first_of_chunk}} & {weight_half, ~weight_half};
    else
      chunk_start <= 2'b00;
  end

  // a 1x1 branch requests at most every second cycle
  always @(posedge clk) begin
    if (!rst_n)
      cooldown <= 1'b0;
    else
      cooldown <= grant & mode_1x1;
  end

  // drain interlock of the first group of a pass, one cycle behind the position,
  // which holds the pair or 1x1 pixel for at least a cycle before the checked tap
  wire [6:0] drain_need = {1'b0, pair, mode_1x1 ? half : 1'b1};
  wire       drain_check = first_of_pass & (mode_1x1 | pair_end);

  always @(posedge clk) begin
    if (!rst_n)
      drain_ok <= 1'b0;
    else
      drain_ok <= (drain_pass == pass_parity) | (drain_count > drain_need);
  end

  assign request = request_valid & ~cooldown & (~drain_check | drain_ok);

endmodule

`default_nettype wire
