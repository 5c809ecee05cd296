`default_nettype none

module aspp_packer #(
  parameter COLUMNS = 8
) (
  input  wire                   core_clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  input  wire                   ports_enable,

  input  wire                   job_start,
  input  wire [7:0]             cfg_passes,
  input  wire [15:0]            cfg_tiles,
  input  wire [7:0]             cfg_images,

  input  wire [3:0]             branch_valid,
  output wire [3:0]             branch_ready,
  input  wire [32*COLUMNS-1:0]  branch_data,

  input  wire                   means_valid,
  output wire                   means_ready,
  input  wire [127:0]           means_data,
  input  wire                   means_last,

  output reg                    res_tvalid,
  input  wire                   res_tready,
  output reg  [127:0]           res_tdata,
  output reg                    res_tlast,
  output reg                    res_tuser,

  output reg                    results_done
);

  localparam WORD = 8 * COLUMNS;

  wire [3:0]        queue_valid;
  wire [4*WORD-1:0] queue_data;
  wire [3:0]        queue_pop;

  reg  [6:0]        beat;
  reg  [7:0]        pass;
  reg  [15:0]       tile;
  reg  [7:0]        image;
  reg               means_phase;
  reg               final_loaded;
  reg               settings_load;
  reg  [7:0]        passes;
  reg  [15:0]       tiles;
  reg  [7:0]        images;

  wire              output_free;
  wire              hold_free;
  reg               hold_valid;
  reg  [127:0]      hold_data;
  reg               hold_last;
  reg               hold_user;
  wire              new_last;
  wire              new_user;
  wire [127:0]      new_data;
  wire              pair_high;
  wire              results_ready;
  wire              load_results;
  wire              load_means;
  wire              load;
  wire              pass_end;
  wire              tile_end;
  wire              image_end;
  wire [127:0]      results_beat;
  wire              settings_clk;
  wire              position_clk;
  wire              output_clk;
  wire              hold_clk;

  genvar branch;

  // result word queues
  // One queue per branch keeps out_ready a register at the partition pins.
  generate
    for (branch = 0; branch < 4; branch = branch + 1) begin : result_queue
      aspp_port_queue #(
        .WIDTH (WORD)
      ) u_queue (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .accept_enable (ports_enable),
        .in_valid      (branch_valid[branch]),
        .in_ready      (branch_ready[branch]),
        .in_data       (branch_data[WORD*branch +: WORD]),
        .out_valid     (queue_valid[branch]),
        .out_data      (queue_data[WORD*branch +: WORD]),
        .out_pop       (queue_pop[branch])
      );
    end
  endgenerate

  // beat selection
  // Beat 2p carries pixel p of branches 0 and 1, beat 2p+1 that of
  // branches 2 and 3, the even branch in the low half.
  // A beat is loaded whenever the hold register is empty, so res_tready reaches only the
  // output and hold register enables and not the queues, the pool or the position counters.
  assign output_free = ~res_tvalid | res_tready;
  assign hold_free = ~hold_valid;
  assign pair_high = beat[0];
  assign results_ready = pair_high ? (queue_valid[2] & queue_valid[3]) : (queue_valid[0] & queue_valid[1]);
  assign load_results = hold_free & ~means_phase & results_ready;
  assign load_means = hold_free & means_phase & means_valid;
  assign load = load_results | load_means;
  assign means_ready = load_means;

  assign queue_pop[0] = load_results & ~pair_high;
  assign queue_pop[1] = load_results & ~pair_high;
  assign queue_pop[2] = load_results & pair_high;
  assign queue_pop[3] = load_results & pair_high;

  generate
    if (WORD < 64) begin : narrow
      assign results_beat = pair_high ?
        {{(64-WORD){1'b0}}, queue_data[3*WORD +: WORD], {(64-WORD){1'b0}}, queue_data[2*WORD +: WORD]} :
        {{(64-WORD){1'b0}}, queue_data[WORD +: WORD], {(64-WORD){1'b0}}, queue_data[0 +: WORD]};
    end
    else begin : full
      assign results_beat = pair_high ?
        {queue_data[3*WORD +: WORD], queue_data[2*WORD +: WORD]} :
        {queue_data[WORD +: WORD], queue_data[0 +: WORD]};
    end
  endgenerate

  // job settings
  // The job control holds its settings for the whole job, so they are copied
  // once, in the cycle after job_start, to keep its long wires out of the
  // position logic. They are first read with the 128th result beat of a
  // pass, and the beat count restarts at job_start, so no earlier than 128
  // cycles after job_start.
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
      passes <= 8'd0;
      tiles <= 16'd0;
      images <= 8'd0;
    end
    else begin
      passes <= cfg_passes;
      tiles <= cfg_tiles;
      images <= cfg_images;
    end
  end

  // position in the results stream
  assign pass_end = load_results & (beat == 7'd127) & (pass == passes - 8'd1);
  assign tile_end = pass_end & (tile == tiles - 16'd1);
  assign image_end = load_means & means_last;

  aspp_clock_gate u_position_gate (
    .clk         (core_clk),
    .enable      (load | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge position_clk) begin
    if (!rst_n || job_start) begin
      beat <= 7'd0;
      pass <= 8'd0;
      tile <= 16'd0;
      image <= 8'd0;
      means_phase <= 1'b0;
      final_loaded <= 1'b0;
    end
    else if (load_results) begin
      beat <= beat + 7'd1;
      if (beat == 7'd127) begin
        if (pass_end) begin
          pass <= 8'd0;
          if (tile_end) begin
            tile <= 16'd0;
            means_phase <= 1'b1;
          end
          else begin
            tile <= tile + 16'd1;
          end
        end
        else begin
          pass <= pass + 8'd1;
        end
      end
    end
    else if (image_end) begin
      means_phase <= 1'b0;
      if (image == images - 8'd1)
        final_loaded <= 1'b1;
      else
        image <= image + 8'd1;
    end
  end

  // output and hold registers
  assign new_data = load_means ? means_data : results_beat;
  assign new_last = load_means ? means_last : (beat == 7'd127);
  assign new_user = load_means;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      hold_valid <= 1'b0;
      results_done <= 1'b0;
    end
    else begin
      res_tvalid <= ports_enable & (hold_valid | load | (res_tvalid & ~res_tready));
      hold_valid <= ~output_free & (hold_valid | load);
      results_done <= final_loaded & ~hold_valid & res_tvalid & res_tready & ~results_done;
    end
  end

  aspp_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      ((output_free & (hold_valid | load)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n) begin
      res_tdata <= 128'd0;
      res_tlast <= 1'b0;
      res_tuser <= 1'b0;
    end
    else if (hold_valid) begin
      res_tdata <= hold_data;
      res_tlast <= hold_last;
      res_tuser <= hold_user;
    end
    else begin
      res_tdata <= new_data;
      res_tlast <= new_last;
      res_tuser <= new_user;
    end
  end

  aspp_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    if (!rst_n) begin
      hold_data <= 128'd0;
      hold_last <= 1'b0;
      hold_user <= 1'b0;
    end
    else begin
      hold_data <= new_data;
      hold_last <= new_last;
      hold_user <= new_user;
    end
  end

endmodule

`default_nettype wire
