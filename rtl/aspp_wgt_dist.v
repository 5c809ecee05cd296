`default_nettype none

module aspp_wgt_dist (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         ports_enable,

  input  wire         wgt_tvalid,
  output wire         wgt_tready,
  input  wire [255:0] wgt_tdata,
  input  wire         wgt_tlast,
  input  wire [1:0]   wgt_tdest,

  input  wire         job_start,
  input  wire         job_active,
  input  wire         flush,
  input  wire [3:0]   cfg_chunks,
  input  wire [7:0]   cfg_passes,
  input  wire [15:0]  cfg_tiles,
  input  wire [7:0]   cfg_images,

  output reg  [3:0]   branch_valid,
  input  wire [3:0]   branch_ready,
  output reg  [255:0] branch_data,
  output reg          branch_last,

  output reg          err_order
);

  reg  [1:0]   expected;
  reg  [3:0]   chunk;
  reg  [7:0]   pass;
  reg  [15:0]  tile;
  reg  [7:0]   image;
  reg          weights_done;
  reg          settings_load;
  reg  [3:0]   chunks;
  reg  [7:0]   passes;
  reg  [15:0]  tiles;
  reg  [7:0]   images;

  wire         head_valid;
  wire [255:0] head_data;
  wire         head_last;
  wire [1:0]   head_dest;
  wire         head_pop;
  wire         active;
  wire         forward_free;
  wire         forward;
  wire         wrong_order;
  wire         flush_drop;
  wire         segment_end;
  wire         chunk_end;
  wire         pass_end;
  wire         tile_end;
  wire         image_end;
  wire         settings_clk;
  wire         position_clk;
  wire         forward_clk;

  // port queue
  aspp_port_queue #(
    .WIDTH (259)
  ) u_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept_enable (ports_enable),
    .in_valid      (wgt_tvalid),
    .in_ready      (wgt_tready),
    .in_data       ({wgt_tdest, wgt_tlast, wgt_tdata}),
    .out_valid     (head_valid),
    .out_data      ({head_dest, head_last, head_data}),
    .out_pop       (head_pop)
  );

  // order check
  // A beat for another branch than the expected one is taken and dropped,
  // so a wrong stream never blocks the port.
  assign active = job_active & ~weights_done;
  assign forward_free = ~(|branch_valid) | (|(branch_valid & branch_ready));
  assign forward = head_valid & active & (head_dest == expected) & forward_free;
  assign wrong_order = head_valid & active & (head_dest != expected);
  assign flush_drop = head_valid & flush & ~job_active;
  assign head_pop = forward | wrong_order | flush_drop;

  always @(posedge core_clk) begin
    if (!rst_n)
      err_order <= 1'b0;
    else
      err_order <= wrong_order;
  end

  // forward register
  always @(posedge core_clk) begin
    if (!rst_n)
      branch_valid <= 4'd0;
    else if (forward)
      branch_valid <= 4'd1 << expected;
    else if (|(branch_valid & branch_ready))
      branch_valid <= 4'd0;
  end

  aspp_clock_gate u_forward_gate (
    .clk         (core_clk),
    .enable      (forward | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always @(posedge forward_clk) begin
    if (!rst_n) begin
      branch_data <= 256'd0;
      branch_last <= 1'b0;
    end
    else begin
      branch_data <= head_data;
      branch_last <= head_last;
    end
  end

  // job settings
  // The job control holds its settings for the whole job, so they are copied
  // once, in the cycle after job_start, to keep its long wires out of the
  // position logic. They are first read at the end of the first chunk, whose
  // four segments are forwarded from the cycle after job_start on, so no
  // earlier than the fourth cycle after job_start.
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
      chunks <= 4'd0;
      passes <= 8'd0;
      tiles <= 16'd0;
      images <= 8'd0;
    end
    else begin
      chunks <= cfg_chunks;
      passes <= cfg_passes;
      tiles <= cfg_tiles;
      images <= cfg_images;
    end
  end

  // position in the weight stream
  assign segment_end = forward & head_last;
  assign chunk_end = segment_end & (expected == 2'd3);
  assign pass_end = chunk_end & (chunk == chunks - 4'd1);
  assign tile_end = pass_end & (pass == passes - 8'd1);
  assign image_end = tile_end & (tile == tiles - 16'd1);

  aspp_clock_gate u_position_gate (
    .clk         (core_clk),
    .enable      (segment_end | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      expected <= 2'd0;
      chunk <= 4'd0;
      pass <= 8'd0;
      tile <= 16'd0;
      image <= 8'd0;
      weights_done <= 1'b0;
    end
    else begin
      expected <= expected + 2'd1;
      if (chunk_end) begin
        if (pass_end) begin
          chunk <= 4'd0;
          if (tile_end) begin
            pass <= 8'd0;
            if (image_end) begin
              tile <= 16'd0;
              if (image == images - 8'd1)
                weights_done <= 1'b1;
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
          chunk <= chunk + 4'd1;
        end
      end
    end
  end

endmodule

`default_nettype wire
