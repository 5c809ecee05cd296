`default_nettype none

module aspp_job_ctrl (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        start_req,
  output reg         start_ack,
  input  wire        clear_req,
  input  wire [3:0]  clear_flags,
  output reg         clear_ack,

  input  wire [7:0]  csr_groups,
  input  wire [7:0]  csr_passes,
  input  wire [15:0] csr_tiles,
  input  wire [7:0]  csr_images,
  input  wire [19:0] csr_rates,
  input  wire [3:0]  csr_modes,
  input  wire [23:0] csr_pool_recip,

  input  wire        results_done,
  input  wire        err_tile_last_pulse,
  input  wire        err_wgt_order_pulse,

  output reg         busy,
  output reg         done,
  output reg         err_wgt_order,
  output reg         err_tile_last,
  output reg         err_config,

  output reg         job_start,
  output reg         job_active,
  output reg  [7:0]  cfg_groups,
  output reg  [7:0]  cfg_passes,
  output reg  [15:0] cfg_tiles,
  output reg  [7:0]  cfg_images,
  output reg  [19:0] cfg_rates,
  output reg  [3:0]  cfg_modes,
  output reg  [23:0] cfg_pool_recip,
  output reg  [3:0]  cfg_chunks,
  output reg  [3:0]  cfg_chunk_base,
  output reg  [3:0]  cfg_chunk_extra
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_CHECK = 2'd1;
  localparam [1:0] STATE_SPLIT = 2'd2;
  localparam [1:0] STATE_RUN = 2'd3;

  reg  [1:0] state;
  reg  [7:0] split_remainder;
  reg  [3:0] chunks_next;
  reg        config_bad;
  wire       take;
  wire       clear_take;
  wire       split_step;
  wire       split_end;
  wire       config_clk;
  wire       split_clk;
  integer    branch;
  integer    count;

  // start handshake
  assign take = start_req & ~start_ack & (state == STATE_IDLE);

  always @(posedge core_clk) begin
    if (!rst_n)
      start_ack <= 1'b0;
    else if (take)
      start_ack <= 1'b1;
    else if (!start_req)
      start_ack <= 1'b0;
  end

  // settings copied at start
  // The job runs on these copies, so a control reset cannot change it.
  aspp_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_groups <= 8'd0;
      cfg_passes <= 8'd0;
      cfg_tiles <= 16'd0;
      cfg_images <= 8'd0;
      cfg_rates <= 20'd0;
      cfg_modes <= 4'd0;
      cfg_pool_recip <= 24'd0;
    end
    else begin
      cfg_groups <= csr_groups;
      cfg_passes <= csr_passes;
      cfg_tiles <= csr_tiles;
      cfg_images <= csr_images;
      cfg_rates <= csr_rates;
      cfg_modes <= csr_modes;
      cfg_pool_recip <= csr_pool_recip;
    end
  end

  // settings check
  always @(*) begin
    config_bad = (cfg_groups == 8'd0) | (cfg_groups > 8'd128) | (cfg_passes == 8'd0) | (cfg_tiles == 16'd0) | (cfg_images == 8'd0);
    for (branch = 0; branch < 4; branch = branch + 1) begin
      if ((cfg_rates[5*branch +: 5] == 5'd0) || (cfg_rates[5*branch +: 5] > 5'd18))
        config_bad = 1'b1;
    end
  end

  // chunk count, ceil(G / 14)
  always @(*) begin
    chunks_next = 4'd10;
    for (count = 9; count >= 1; count = count - 1) begin
      if ({24'd0, cfg_groups} <= 14 * count)
        chunks_next = count[3:0];
    end
  end

  // chunk split
  // base = floor(G / K) by repeated subtraction, at most 14 steps because
  // K is ceil(G / 14). The remainder left is extra.
  assign split_step = (state == STATE_SPLIT) & (split_remainder >= {4'd0, cfg_chunks});
  assign split_end = (state == STATE_SPLIT) & ~split_step;

  aspp_clock_gate u_split_gate (
    .clk         (core_clk),
    .enable      ((state == STATE_CHECK) | split_step | split_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always @(posedge split_clk) begin
    if (!rst_n) begin
      cfg_chunks <= 4'd0;
      cfg_chunk_base <= 4'd0;
      cfg_chunk_extra <= 4'd0;
      split_remainder <= 8'd0;
    end
    else if (state == STATE_CHECK) begin
      cfg_chunks <= chunks_next;
      cfg_chunk_base <= 4'd0;
      split_remainder <= cfg_groups;
    end
    else if (split_step) begin
      cfg_chunk_base <= cfg_chunk_base + 4'd1;
      split_remainder <= split_remainder - {4'd0, cfg_chunks};
    end
    else begin
      cfg_chunk_extra <= split_remainder[3:0];
    end
  end

  // job sequence
  always @(posedge core_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      job_start <= 1'b0;
      job_active <= 1'b0;
    end
    else begin
      job_start <= split_end;
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_CHECK;
            busy <= 1'b1;
          end
        end
        STATE_CHECK: begin
          if (config_bad) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
          end
          else begin
            state <= STATE_SPLIT;
          end
        end
        STATE_SPLIT: begin
          if (split_end)
            state <= STATE_RUN;
        end
        default: begin
          if (job_start)
            job_active <= 1'b1;
          if (results_done) begin
            state <= STATE_IDLE;
            busy <= 1'b0;
            job_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // status flags
  // Flags stay set until the control domain asks for a clear. A new event in
  // the cycle of the clear wins.
  assign clear_take = clear_req & ~clear_ack;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      clear_ack <= 1'b0;
      done <= 1'b0;
      err_wgt_order <= 1'b0;
      err_tile_last <= 1'b0;
      err_config <= 1'b0;
    end
    else begin
      if (clear_take)
        clear_ack <= 1'b1;
      else if (!clear_req)
        clear_ack <= 1'b0;
      if (results_done || ((state == STATE_CHECK) && config_bad))
        done <= 1'b1;
      else if (clear_take & clear_flags[0])
        done <= 1'b0;
      if (err_wgt_order_pulse)
        err_wgt_order <= 1'b1;
      else if (clear_take & clear_flags[1])
        err_wgt_order <= 1'b0;
      if (err_tile_last_pulse)
        err_tile_last <= 1'b1;
      else if (clear_take & clear_flags[2])
        err_tile_last <= 1'b0;
      if ((state == STATE_CHECK) && config_bad)
        err_config <= 1'b1;
      else if (clear_take & clear_flags[3])
        err_config <= 1'b0;
    end
  end

endmodule

`default_nettype wire
