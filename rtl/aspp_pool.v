`default_nettype none

module aspp_pool (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         job_start,
  input  wire [7:0]   cfg_groups,
  input  wire [23:0]  cfg_pool_recip,

  input  wire         beat_accept,
  input  wire [255:0] beat_data,
  input  wire [7:0]   beat_index,
  input  wire [6:0]   beat_group,
  input  wire         beat_first_pass,
  input  wire         beat_first_tile,
  input  wire         beat_last_tile,

  output reg  [7:0]   images_read,

  output reg          means_valid,
  input  wire         means_ready,
  output reg  [127:0] means_data,
  output reg          means_last
);

  localparam [7:0] FIRST_INTERIOR_BEAT = 8'd101;
  localparam [7:0] LAST_INTERIOR_BEAT = 8'd140;

  reg  [7:0]   interior_mask;
  reg  [43:0]  lane_sum_next;
  reg  [43:0]  lane_sum;
  reg          lane_valid;
  reg          lane_first;
  reg          lane_last;
  reg  [6:0]   lane_group;
  reg          lane_first_tile;
  reg          lane_last_tile;
  reg  [59:0]  group_sum;
  reg          group_done;
  reg  [6:0]   group_index;
  reg          group_first_tile;
  reg          group_image_end;
  reg          update_read;
  reg          update_data;
  reg          update_write;
  reg          settings_load;
  reg  [7:0]   groups;
  reg  [23:0]  pool_recip;

  reg          sram_enable;
  reg          sram_write;
  reg  [5:0]   sram_address;
  wire [255:0] sram_rdata;
  reg  [255:0] word;
  reg  [127:0] half_update;
  wire [255:0] sram_wdata;

  reg          readout_active;
  reg  [7:0]   readout_pair;
  reg  [1:0]   beats_outstanding;
  wire         readout_last;
  wire         readout_issue;
  wire         readout_read;
  wire         pair_in_range;
  wire         means_take;
  reg  [7:0]   stage1_tag;
  reg  [7:0]   stage2_tag;
  reg  [6:0]   stage3_tag;
  reg  [5:0]   stage4_tag;
  reg  [5:0]   stage5_tag;
  reg  [5:0]   stage6_tag;
  reg  [5:0]   stage7_tag;
  reg  [63:0]  pair_select;
  reg  [63:0]  pair_sums;
  reg  [23:0]  low0_byte0;
  reg  [23:0]  low0_byte1;
  reg  [23:0]  low0_byte2;
  reg  [23:0]  low1_byte0;
  reg  [23:0]  low1_byte1;
  reg  [23:0]  low1_byte2;
  reg  [24:0]  high0_byte0;
  reg  [24:0]  high0_byte1;
  reg  [24:0]  high0_byte2;
  reg  [24:0]  high1_byte0;
  reg  [24:0]  high1_byte1;
  reg  [24:0]  high1_byte2;
  reg  [49:0]  upper0;
  reg  [49:0]  upper1;
  reg  [41:0]  lower0;
  reg  [41:0]  lower1;
  // the low 24 bits of the rounded products are dropped by the scaling
  /* verilator lint_off UNUSEDSIGNAL */
  wire [57:0]  total0;
  wire [57:0]  total1;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [33:0]  scaled0;
  reg  [33:0]  scaled1;
  reg  [15:0]  mean_pair;
  wire [127:0] assembly;
  reg          assembly_full;
  reg          assembly_last;
  wire         assembly_move;

  wire         settings_clk;
  wire         lane_clk;
  wire         group_sum_clk;
  wire         group_tag_clk;
  wire         sram_address_clk;
  wire         word_clk;
  wire         pair_clk;
  wire         product_clk;
  wire         partial_clk;
  wire         scaled_clk;
  wire         means_clk;
  wire         readout_pair_clk;
  wire         images_read_clk;
  wire [7:0]   assembly_clk;

  integer      lane;
  integer      slot;
  genvar       position;

  // job settings
  // The job control holds its settings for the whole job, so they are copied
  // once, in the cycle after job_start, to keep its long wires out of the
  // pool's paths. The pool first reads them for the first group's last
  // interior beat, at least 140 cycles after job_start.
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
      pool_recip <= 24'd0;
    end
    else begin
      groups <= cfg_groups;
      pool_recip <= cfg_pool_recip;
    end
  end

  // interior pixels of a beat
  // Rows 18 to 25 of the haloed tile, columns 18 to 25. Even rows start
  // at pixel slot 2 of a beat, odd rows at slot 6, and each spans two beats.
  always @(*) begin
    case (beat_index)
      8'd101, 8'd112, 8'd123, 8'd134: interior_mask = 8'b1111_1100;
      8'd102, 8'd113, 8'd124, 8'd135: interior_mask = 8'b0000_0011;
      8'd106, 8'd117, 8'd128, 8'd139: interior_mask = 8'b1100_0000;
      8'd107, 8'd118, 8'd129, 8'd140: interior_mask = 8'b0011_1111;
      default:                        interior_mask = 8'b0000_0000;
    endcase
  end

  // lane sums of one beat
  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_sum_next[11*lane +: 11] = 11'd0;
      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (interior_mask[slot])
          lane_sum_next[11*lane +: 11] = lane_sum_next[11*lane +: 11] + {{3{beat_data[32*slot+8*lane+7]}}, beat_data[32*slot+8*lane +: 8]};
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= beat_accept & beat_first_pass & (|interior_mask);
  end

  aspp_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (beat_accept & beat_first_pass & (|interior_mask)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_sum <= lane_sum_next;
    lane_first <= (beat_index == FIRST_INTERIOR_BEAT);
    lane_last <= (beat_index == LAST_INTERIOR_BEAT);
    lane_group <= beat_group;
    lane_first_tile <= beat_first_tile;
    lane_last_tile <= beat_last_tile;
  end

  // group sums
  aspp_clock_gate u_group_sum_gate (
    .clk         (core_clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (group_sum_clk)
  );

  always @(posedge group_sum_clk) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_first)
        group_sum[15*lane +: 15] <= {{4{lane_sum[11*lane+10]}}, lane_sum[11*lane +: 11]};
      else
        group_sum[15*lane +: 15] <= group_sum[15*lane +: 15] + {{4{lane_sum[11*lane+10]}}, lane_sum[11*lane +: 11]};
    end
  end

  aspp_clock_gate u_group_tag_gate (
    .clk         (core_clk),
    .enable      ((lane_valid & lane_last) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_tag_clk)
  );

  always @(posedge group_tag_clk) begin
    if (!rst_n) begin
      group_index <= 7'd0;
      group_first_tile <= 1'b0;
      group_image_end <= 1'b0;
    end
    else begin
      group_index <= lane_group;
      group_first_tile <= lane_first_tile;
      group_image_end <= lane_last_tile & ({1'b0, lane_group} == groups - 8'd1);
    end
  end

  // read, add and write back one sum word
  // The group's four sums go to one half of word group/2. The first tile of
  // an image replaces the old sums instead of adding to them.
  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      group_done <= 1'b0;
      update_read <= 1'b0;
      update_data <= 1'b0;
      update_write <= 1'b0;
    end
    else begin
      group_done <= lane_valid & lane_last;
      update_read <= group_done;
      update_data <= update_read;
      update_write <= update_data;
    end
  end

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (group_first_tile)
        half_update[32*lane +: 32] = {{17{group_sum[15*lane+14]}}, group_sum[15*lane +: 15]};
      else if (group_index[0])
        half_update[32*lane +: 32] = word[128+32*lane +: 32] + {{17{group_sum[15*lane+14]}}, group_sum[15*lane +: 15]};
      else
        half_update[32*lane +: 32] = word[32*lane +: 32] + {{17{group_sum[15*lane+14]}}, group_sum[15*lane +: 15]};
    end
  end

  assign sram_wdata = group_index[0] ? {half_update, word[127:0]} : {word[255:128], half_update};

  // memory port
  always @(posedge core_clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end
    else begin
      sram_enable <= group_done | update_data | readout_read;
      sram_write <= update_data;
    end
  end

  aspp_clock_gate u_sram_address_gate (
    .clk         (core_clk),
    .enable      (group_done | readout_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_address_clk)
  );

  always @(posedge sram_address_clk) begin
    if (!rst_n)
      sram_address <= 6'd0;
    else if (group_done)
      sram_address <= group_index[6:1];
    else
      sram_address <= readout_pair[7:2];
  end

  aspp_sram_64x256 u_sram (
    .clk    (core_clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_address),
    .wdata  (sram_wdata),
    .rdata  (sram_rdata)
  );

  aspp_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (update_data | (stage2_tag[0] & stage2_tag[1])),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word <= sram_rdata;
  end

  // readout of the means
  // Sixteen channels form a beat, two channels a cycle. A beat is started
  // only while fewer than two beats wait for the packer, so the pipeline
  // below never stalls.
  assign readout_last = (readout_pair[2:0] == 3'd7) & (({1'b0, readout_pair[7:3], 2'd0} + 8'd4) >= groups);
  assign readout_issue = readout_active & ((readout_pair[2:0] != 3'd0) | ~beats_outstanding[1]);
  assign readout_read = readout_issue & (readout_pair[1:0] == 2'd0) & ({1'b0, readout_pair[7:2], 1'b0} < groups);
  assign pair_in_range = {1'b0, readout_pair[7:1]} < groups;
  assign means_take = means_valid & means_ready;

  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      readout_active <= 1'b0;
      beats_outstanding <= 2'd0;
    end
    else begin
      if (update_write & group_image_end)
        readout_active <= 1'b1;
      else if (readout_issue & readout_last)
        readout_active <= 1'b0;
      if ((readout_issue & (readout_pair[2:0] == 3'd0)) & ~means_take)
        beats_outstanding <= beats_outstanding + 2'd1;
      else if (~(readout_issue & (readout_pair[2:0] == 3'd0)) & means_take)
        beats_outstanding <= beats_outstanding - 2'd1;
    end
  end

  aspp_clock_gate u_images_read_gate (
    .clk         (core_clk),
    .enable      ((readout_issue & readout_last) | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (images_read_clk)
  );

  always @(posedge images_read_clk) begin
    if (!rst_n || job_start)
      images_read <= 8'd0;
    else
      images_read <= images_read + 8'd1;
  end

  aspp_clock_gate u_readout_pair_gate (
    .clk         (core_clk),
    .enable      (readout_issue | (update_write & group_image_end) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_pair_clk)
  );

  always @(posedge readout_pair_clk) begin
    if (!rst_n || !readout_active)
      readout_pair <= 8'd0;
    else
      readout_pair <= readout_pair + 8'd1;
  end

  // tags: image end, beat end, slot in the beat, in range, read, valid
  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      stage1_tag <= 8'd0;
      stage2_tag <= 8'd0;
      stage3_tag <= 7'd0;
      stage4_tag <= 6'd0;
      stage5_tag <= 6'd0;
      stage6_tag <= 6'd0;
      stage7_tag <= 6'd0;
    end
    else begin
      stage1_tag <= {readout_issue & readout_last, readout_issue & (readout_pair[2:0] == 3'd7), readout_pair[2:0], pair_in_range, readout_read, readout_issue};
      stage2_tag <= stage1_tag;
      stage3_tag <= {stage2_tag[7:2], stage2_tag[0]};
      stage4_tag <= {stage3_tag[6:2], stage3_tag[0]};
      stage5_tag <= stage4_tag;
      stage6_tag <= stage5_tag;
      stage7_tag <= stage6_tag;
    end
  end

  // pair select
  always @(*) begin
    case (stage3_tag[3:2])
      2'd0:    pair_select = word[63:0];
      2'd1:    pair_select = word[127:64];
      2'd2:    pair_select = word[191:128];
      default: pair_select = word[255:192];
    endcase
    if (!stage3_tag[1])
      pair_select = 64'd0;
  end

  aspp_clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (stage3_tag[0]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_sums <= pair_select;
  end

  // multiply each half sum by each reciprocal byte
  // A 32 by 8 multiply does not fit one cycle, so each sum is split into an
  // unsigned low half and a signed high half.
  aspp_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (stage4_tag[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    low0_byte0 <= pair_sums[15:0] * pool_recip[7:0];
    low0_byte1 <= pair_sums[15:0] * pool_recip[15:8];
    low0_byte2 <= pair_sums[15:0] * pool_recip[23:16];
    low1_byte0 <= pair_sums[47:32] * pool_recip[7:0];
    low1_byte1 <= pair_sums[47:32] * pool_recip[15:8];
    low1_byte2 <= pair_sums[47:32] * pool_recip[23:16];
    high0_byte0 <= $signed(pair_sums[31:16]) * $signed({1'b0, pool_recip[7:0]});
    high0_byte1 <= $signed(pair_sums[31:16]) * $signed({1'b0, pool_recip[15:8]});
    high0_byte2 <= $signed(pair_sums[31:16]) * $signed({1'b0, pool_recip[23:16]});
    high1_byte0 <= $signed(pair_sums[63:48]) * $signed({1'b0, pool_recip[7:0]});
    high1_byte1 <= $signed(pair_sums[63:48]) * $signed({1'b0, pool_recip[15:8]});
    high1_byte2 <= $signed(pair_sums[63:48]) * $signed({1'b0, pool_recip[23:16]});
  end

  // partial sums of bytes 2 and 1, and of byte 0 with the rounding constant 2**23
  aspp_clock_gate u_partial_gate (
    .clk         (core_clk),
    .enable      (stage5_tag[0]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    upper0 <= {high0_byte2[24], high0_byte2, 24'd0} + {18'd0, low0_byte2, 8'd0} + {{9{high0_byte1[24]}}, high0_byte1, 16'd0} + {26'd0, low0_byte1};
    upper1 <= {high1_byte2[24], high1_byte2, 24'd0} + {18'd0, low1_byte2, 8'd0} + {{9{high1_byte1[24]}}, high1_byte1, 16'd0} + {26'd0, low1_byte1};
    lower0 <= {high0_byte0[24], high0_byte0, 16'd0} + {17'd0, low0_byte0} + 42'd8388608;
    lower1 <= {high1_byte0[24], high1_byte0, 16'd0} + {17'd0, low1_byte0} + 42'd8388608;
  end

  // full sum, scaled by 2**-24
  aspp_clock_gate u_scaled_gate (
    .clk         (core_clk),
    .enable      (stage6_tag[0]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  assign total0 = {upper0, 8'd0} + {{16{lower0[41]}}, lower0};
  assign total1 = {upper1, 8'd0} + {{16{lower1[41]}}, lower1};

  always @(posedge scaled_clk) begin
    scaled0 <= total0[57:24];
    scaled1 <= total1[57:24];
  end

  // saturation to symmetric INT8
  always @(*) begin
    if ($signed(scaled0) > 34'sd127)
      mean_pair[7:0] = 8'h7f;
    else if ($signed(scaled0) < -34'sd127)
      mean_pair[7:0] = 8'h81;
    else
      mean_pair[7:0] = scaled0[7:0];
    if ($signed(scaled1) > 34'sd127)
      mean_pair[15:8] = 8'h7f;
    else if ($signed(scaled1) < -34'sd127)
      mean_pair[15:8] = 8'h81;
    else
      mean_pair[15:8] = scaled1[7:0];
  end

  // beat assembly
  generate
    for (position = 0; position < 8; position = position + 1) begin : assembly_slot
      aspp_clock_gate u_assembly_gate (
        .clk         (core_clk),
        .enable      (stage7_tag[0] & (stage7_tag[3:1] == position)),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk[position])
      );

      reg [15:0] value;

      always @(posedge assembly_clk[position]) begin
        value <= mean_pair;
      end

      assign assembly[16*position +: 16] = value;
    end
  endgenerate

  assign assembly_move = assembly_full & (~means_valid | means_ready);

  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      assembly_full <= 1'b0;
      assembly_last <= 1'b0;
      means_valid <= 1'b0;
      means_last <= 1'b0;
    end
    else begin
      if (stage7_tag[0] & stage7_tag[4]) begin
        assembly_full <= 1'b1;
        assembly_last <= stage7_tag[5];
      end
      else if (assembly_move) begin
        assembly_full <= 1'b0;
      end
      if (assembly_move) begin
        means_valid <= 1'b1;
        means_last <= assembly_last;
      end
      else if (means_ready) begin
        means_valid <= 1'b0;
      end
    end
  end

  aspp_clock_gate u_means_gate (
    .clk         (core_clk),
    .enable      (assembly_move),
    .test_enable (scan_en),
    .gated_clk   (means_clk)
  );

  always @(posedge means_clk) begin
    means_data <= assembly;
  end

endmodule

`default_nettype wire
