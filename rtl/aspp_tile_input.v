`default_nettype none

module aspp_tile_input (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ports_enable,

  input  wire         tile_tvalid,
  output wire         tile_tready,
  input  wire [255:0] tile_tdata,
  input  wire         tile_tlast,

  input  wire         job_start,
  input  wire         job_active,
  input  wire         flush,
  input  wire [7:0]   cfg_groups,
  input  wire [7:0]   cfg_passes,
  input  wire [15:0]  cfg_tiles,
  input  wire [7:0]   cfg_images,
  input  wire [7:0]   images_read,

  output wire         load_valid,
  input  wire         load_ready,
  output wire [255:0] load_data,
  output wire         load_last,

  output wire         beat_accept,
  output reg  [7:0]   beat_index,
  output reg  [6:0]   beat_group,
  output wire         beat_first_pass,
  output wire         beat_first_tile,
  output wire         beat_last_tile,

  output reg  [31:0]  perf_image_hold
);

  localparam [7:0] LAST_BEAT = 8'd241;

  reg  [7:0]  pass;
  reg  [15:0] tile;
  reg  [7:0]  image;
  reg         image_start;
  reg         tiles_done;
  reg         settings_load;
  reg  [7:0]  groups;
  reg  [7:0]  passes;
  reg  [15:0] tiles;
  reg  [7:0]  images;

  wire        head_valid;
  wire        head_pop;
  wire        flush_drop;
  wire        hold;
  wire        waiting;
  wire        group_end;
  wire        pass_end;
  wire        tile_end;
  wire        image_end;
  wire        settings_clk;
  wire        position_clk;
  wire        hold_count_clk;

  // port queue
  aspp_port_queue #(
    .WIDTH (257)
  ) u_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (ports_enable),
    .in_valid      (tile_tvalid),
    .in_ready      (tile_tready),
    .in_data       ({tile_tlast, tile_tdata}),
    .out_valid     (head_valid),
    .out_data      ({load_last, load_data}),
    .out_pop       (head_pop)
  );

  // image hold
  // The pool memory holds the sums of one image only, so the first beat of
  // the next image waits until the pool has read the last sum of this one.
  assign hold = image_start & (images_read != image);
  assign waiting = head_valid & job_active & ~tiles_done & hold;

  assign load_valid = head_valid & job_active & ~tiles_done & ~hold;
  assign beat_accept = load_valid & load_ready;
  assign flush_drop = head_valid & flush & ~job_active;
  assign head_pop = beat_accept | flush_drop;

  // job settings
  // The job control holds its settings for the whole job, so they are copied
  // once, in the cycle after job_start, to keep its long wires out of the
  // position logic and beat_last_tile. The beat count restarts at job_start,
  // the pool first samples beat_last_tile with beat 101 and the position
  // logic reads them only with beat 241, so no earlier than 102 cycles after
  // job_start.
  always @(posedge core_clk) begin
    if (!rst_n)
      settings_load <= 1'b0;
    else
      settings_load <= job_start;
  end

  aspp_clock_gate u_settings_gate (
    .clk         (core_clk),
    .enable      (settings_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always @(posedge settings_clk) begin
    if (!rst_n) begin
      groups <= 8'd0;
      passes <= 8'd0;
      tiles <= 16'd0;
      images <= 8'd0;
    end
    else begin
      groups <= cfg_groups;
      passes <= cfg_passes;
      tiles <= cfg_tiles;
      images <= cfg_images;
    end
  end

  // position in the job
  assign group_end = (beat_index == LAST_BEAT) & ({1'b0, beat_group} == groups - 8'd1);
  assign pass_end = group_end & (pass == passes - 8'd1);
  assign tile_end = pass_end & (tile == tiles - 16'd1);
  assign image_end = tile_end & (image == images - 8'd1);

  assign beat_first_pass = (pass == 8'd0);
  assign beat_first_tile = (tile == 16'd0);
  assign beat_last_tile = (tile == tiles - 16'd1);

  aspp_clock_gate u_position_gate (
    .clk         (core_clk),
    .enable      (beat_accept | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      beat_index <= 8'd0;
      beat_group <= 7'd0;
      pass <= 8'd0;
      tile <= 16'd0;
      image <= 8'd0;
      image_start <= 1'b0;
      tiles_done <= 1'b0;
    end
    else begin
      image_start <= tile_end & ~image_end;
      if (beat_index == LAST_BEAT) begin
        beat_index <= 8'd0;
        if (group_end) begin
          beat_group <= 7'd0;
          if (pass_end) begin
            pass <= 8'd0;
            if (tile_end) begin
              tile <= 16'd0;
              if (image_end)
                tiles_done <= 1'b1;
              else
                image <= image + 8'd1;
            end
            else begin
              tile <= tile + 16'd1;
            end
          end
          else begin
            pass <= pass + 8'd1;
          end
        end
        else begin
          beat_group <= beat_group + 7'd1;
        end
      end
      else begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  // image hold counter
  aspp_clock_gate u_hold_count_gate (
    .clk         (core_clk),
    .enable      (waiting | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_count_clk)
  );

  always @(posedge hold_count_clk) begin
    if (!rst_n || job_start)
      perf_image_hold <= 32'd0;
    else
      perf_image_hold <= perf_image_hold + 32'd1;
  end

endmodule

`default_nettype wire
