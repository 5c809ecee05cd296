`default_nettype none

module aspp_tap_fetch (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire [3:0]   bank_group_rst_n,
  input  wire         scan_en,
  input  wire         job_start,
  // the chunk split already carries the group count
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   cfg_groups,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]   cfg_passes,
  input  wire [15:0]  cfg_tiles,
  input  wire [7:0]   cfg_images,
  input  wire [3:0]   cfg_chunks,
  input  wire [3:0]   cfg_chunk_base,
  input  wire [3:0]   cfg_chunk_extra,
  input  wire [19:0]  cfg_rates,
  input  wire [3:0]   cfg_mode_1x1,
  input  wire         load_valid,
  output wire         load_ready,
  input  wire [255:0] load_data,
  input  wire         load_last,
  output reg          err_tile_last,
  output wire [3:0]   tap_valid,
  output wire [127:0] tap_data,
  input  wire [7:0]   half_full,
  input  wire [3:0]   drain_pass,
  input  wire [27:0]  drain_count,
  output reg          taps_done,
  output wire [31:0]  perf_window,
  output wire [31:0]  perf_conflict
);

  // partition status, registered on arrival from the partitions
  reg [7:0]  half_full_in;
  reg [3:0]  drain_pass_in;
  reg [27:0] drain_count_in;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      half_full_in <= 8'd0;
      drain_pass_in <= 4'd0;
      drain_count_in <= 28'd0;
    end
    else begin
      half_full_in <= half_full;
      drain_pass_in <= drain_pass;
      drain_count_in <= drain_count;
    end
  end

  // chunks started, by branch and weight half
  // A branch a group ahead can use up a chunk of one group, so its partition
  // clears seq_half_full before the other branches have checked that half. The
  // flag stands in for it until all four branches have started the chunk.
  wire [7:0] chunk_start;
  reg  [7:0] chunk_started;
  wire [1:0] chunk_all_started;

  assign chunk_all_started[0] = chunk_started[0] & chunk_started[2] & chunk_started[4] & chunk_started[6];
  assign chunk_all_started[1] = chunk_started[1] & chunk_started[3] & chunk_started[5] & chunk_started[7];

  always @(posedge core_clk) begin
    if (!rst_n || job_start)
      chunk_started <= 8'd0;
    else
      chunk_started <= (chunk_started & ~{4{chunk_all_started}}) | chunk_start;
  end

  wire [7:0] weights_held = half_full_in | chunk_started;
  wire [1:0] weights_ready;

  assign weights_ready[0] = weights_held[0] & weights_held[2] & weights_held[4] & weights_held[6];
  assign weights_ready[1] = weights_held[1] & weights_held[3] & weights_held[5] & weights_held[7];

  // address generators
  wire [3:0]   request;
  wire [15:0]  request_bank;
  wire [63:0]  request_select;
  wire [31:0]  request_word;
  wire [3:0]   last_tap;
  wire [3:0]   request_slot;
  wire [3:0]   finished;
  wire [3:0]   grant;
  wire [7:0]   slot_open;

  genvar b;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_branch
      aspp_addr_gen u_addr_gen (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .cfg_passes      (cfg_passes),
        .cfg_tiles       (cfg_tiles),
        .cfg_images      (cfg_images),
        .cfg_chunks      (cfg_chunks),
        .cfg_chunk_base  (cfg_chunk_base),
        .cfg_chunk_extra (cfg_chunk_extra),
        .cfg_rate        (cfg_rates[5*b+4:5*b]),
        .cfg_mode_1x1    (cfg_mode_1x1[b]),
        .slot_open       (slot_open[2*b+1:2*b]),
        .weights_ready   (weights_ready),
        .drain_pass      (drain_pass_in[b]),
        .drain_count     (drain_count_in[7*b+6:7*b]),
        .grant           (grant[b]),
        .request         (request[b]),
        .bank            (request_bank[4*b+3:4*b]),
        .bank_select     (request_select[16*b+15:16*b]),
        .word            (request_word[8*b+7:8*b]),
        .last_tap        (last_tap[b]),
        .slot            (request_slot[b]),
        .chunk_start     (chunk_start[2*b+1:2*b]),
        .finished        (finished[b])
      );
    end
  endgenerate

  // bank arbiter and issue register
  wire         conflict;
  wire [15:0]  issue_read;
  wire [127:0] issue_word;

  aspp_bank_arbiter u_arbiter (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .request        (request),
    .request_bank   (request_bank),
    .request_select (request_select),
    .request_word   (request_word),
    .grant          (grant),
    .conflict       (conflict),
    .issue_read     (issue_read),
    .issue_word     (issue_word)
  );

  // tile loader
  wire [15:0]  queue_full;
  wire [31:0]  queue_slots;
  wire [15:0]  push;
  wire [127:0] push_word;
  wire [511:0] push_data;
  wire         tile_last_error;

  aspp_tile_loader u_loader (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .taps_done     (taps_done),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .load_last     (load_last),
    .err_tile_last (tile_last_error),
    .queue_full    (queue_full),
    .queue_slots   (queue_slots),
    .group_end     (grant & last_tap),
    .group_slot    (request_slot),
    .push          (push),
    .push_word     (push_word),
    .push_data     (push_data),
    .slot_open     (slot_open)
  );

  always @(*) begin
    err_tile_last = tile_last_error;
  end

  // tile banks
  wire [511:0] bank_data;

  genvar k;

  generate
    for (k = 0; k < 16; k = k + 1) begin : g_bank
      aspp_tile_bank u_bank (
        .clk         (core_clk),
        .rst_n       (bank_group_rst_n[k/4]),
        .scan_en     (scan_en),
        .issue_read  (issue_read[k]),
        .issue_word  (issue_word[8*k+7:8*k]),
        .write_push  (push[k]),
        .write_word  (push_word[8*k+7:8*k]),
        .write_data  (push_data[32*k+31:32*k]),
        .queue_full  (queue_full[k]),
        .queue_slots (queue_slots[2*k+1:2*k]),
        .read_data   (bank_data[32*k+31:32*k])
      );
    end
  endgenerate

  // tap crossbar
  wire taps_in_flight;

  aspp_tap_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .group_rst_n (bank_group_rst_n),
    .scan_en     (scan_en),
    .grant       (grant),
    .grant_bank  (request_bank),
    .bank_data   (bank_data),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .busy        (taps_in_flight)
  );

  always @(posedge core_clk) begin
    if (!rst_n || job_start)
      taps_done <= 1'b0;
    else
      taps_done <= &finished;
  end

  // performance counters
  // Each counter is two 16-bit halves, and a carry out of the low half reaches
  // the high half one cycle later. A read is therefore exact once the counters
  // have stopped for a cycle, which they have long before the job ends.
  reg        tap_seen;
  reg        conflict_seen;
  reg        window_started;
  reg        window_closed;
  reg [15:0] window_run_low;
  reg [15:0] window_run_high;
  reg        window_run_carry;
  reg [15:0] window_count_low;
  reg [15:0] window_count_high;
  reg        window_count_carry;
  reg [15:0] conflict_count_low;
  reg [15:0] conflict_count_high;
  reg        conflict_count_carry;

  // the window is timed at the partition inputs, one edge after tap_valid
  always @(posedge core_clk) begin
    if (!rst_n) begin
      tap_seen <= 1'b0;
      conflict_seen <= 1'b0;
    end
    else begin
      tap_seen <= |tap_valid;
      conflict_seen <= conflict;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      window_started <= 1'b0;
      window_closed <= 1'b0;
    end
    else begin
      if (tap_seen)
        window_started <= 1'b1;
      if (taps_done && !taps_in_flight)
        window_closed <= 1'b1;
    end
  end

  wire window_counting = (tap_seen | window_started) & ~window_closed;
  wire window_run_wrap = &window_run_low;
  wire conflict_count_wrap = &conflict_count_low;
  wire [15:0] window_run_low_next = window_run_low + 16'd1;

  // carries into the high halves
  always @(posedge core_clk) begin
    if (!rst_n || job_start) begin
      window_run_carry <= 1'b0;
      window_count_carry <= 1'b0;
      conflict_count_carry <= 1'b0;
    end
    else begin
      window_run_carry <= window_counting & window_run_wrap;
      window_count_carry <= tap_seen & (window_run_carry | window_run_wrap);
      conflict_count_carry <= conflict_seen & conflict_count_wrap;
    end
  end

  wire window_run_low_clk;
  wire window_run_high_clk;
  wire window_count_low_clk;
  wire window_count_high_clk;
  wire conflict_count_low_clk;
  wire conflict_count_high_clk;

  aspp_clock_gate u_window_run_low_gate (
    .clk         (core_clk),
    .enable      (window_counting | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_run_low_clk)
  );

  aspp_clock_gate u_window_run_high_gate (
    .clk         (core_clk),
    .enable      (window_run_carry | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_run_high_clk)
  );

  aspp_clock_gate u_window_count_low_gate (
    .clk         (core_clk),
    .enable      (tap_seen | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_count_low_clk)
  );

  aspp_clock_gate u_window_count_high_gate (
    .clk         (core_clk),
    .enable      (tap_seen | window_count_carry | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_count_high_clk)
  );

  aspp_clock_gate u_conflict_count_low_gate (
    .clk         (core_clk),
    .enable      (conflict_seen | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (conflict_count_low_clk)
  );

  aspp_clock_gate u_conflict_count_high_gate (
    .clk         (core_clk),
    .enable      (conflict_count_carry | job_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (conflict_count_high_clk)
  );

  // window length
  always @(posedge window_run_low_clk) begin
    if (!rst_n || job_start)
      window_run_low <= 16'd0;
    else
      window_run_low <= window_run_low_next;
  end

  always @(posedge window_run_high_clk) begin
    if (!rst_n || job_start)
      window_run_high <= 16'd0;
    else
      window_run_high <= window_run_high + 16'd1;
  end

  // window length at the last tap so far
  // A tap copies the running count plus one, with a carry still owed to the
  // high half kept in window_count_carry.
  always @(posedge window_count_low_clk) begin
    if (!rst_n || job_start)
      window_count_low <= 16'd0;
    else
      window_count_low <= window_run_low_next;
  end

  always @(posedge window_count_high_clk) begin
    if (!rst_n || job_start)
      window_count_high <= 16'd0;
    else if (tap_seen)
      window_count_high <= window_run_high;
    else
      window_count_high <= window_count_high + 16'd1;
  end

  // conflict cycles
  always @(posedge conflict_count_low_clk) begin
    if (!rst_n || job_start)
      conflict_count_low <= 16'd0;
    else
      conflict_count_low <= conflict_count_low + 16'd1;
  end

  always @(posedge conflict_count_high_clk) begin
    if (!rst_n || job_start)
      conflict_count_high <= 16'd0;
    else
      conflict_count_high <= conflict_count_high + 16'd1;
  end

  assign perf_window = {window_count_high, window_count_low};
  assign perf_conflict = {conflict_count_high, conflict_count_low};

endmodule

`default_nettype wire
