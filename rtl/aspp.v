`default_nettype none

module aspp (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ctl_rst_n,
  input  wire         ctl_phase,

  input  wire         tile_tvalid,
  output wire         tile_tready,
  input  wire [255:0] tile_tdata,
  input  wire         tile_tlast,

  input  wire         wgt_tvalid,
  output wire         wgt_tready,
  input  wire [255:0] wgt_tdata,
  input  wire         wgt_tlast,
  input  wire [1:0]   wgt_tdest,

  output wire         res_tvalid,
  input  wire         res_tready,
  output wire [127:0] res_tdata,
  output wire         res_tlast,
  output wire         res_tuser,

  input  wire         csr_awvalid,
  output wire         csr_awready,
  input  wire [11:0]  csr_awaddr,
  input  wire         csr_wvalid,
  output wire         csr_wready,
  input  wire [31:0]  csr_wdata,
  // every write is a full word
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   csr_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         csr_bvalid,
  input  wire         csr_bready,
  output wire [1:0]   csr_bresp,
  input  wire         csr_arvalid,
  output wire         csr_arready,
  input  wire [11:0]  csr_araddr,
  output wire         csr_rvalid,
  input  wire         csr_rready,
  output wire [31:0]  csr_rdata,
  output wire [1:0]   csr_rresp,
  output wire         csr_irq,

  input  wire         scan_mode,
  input  wire         scan_en,
  // the top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [55:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [55:0]  scan_out
);

  // must match the default of aspp_branch, which is never overridden
  localparam COLUMNS = 8;
  localparam WORD = 8 * COLUMNS;
  localparam [7:0] REVISION = 8'd1;

  wire         ctl_clk;
  wire         partition_rst_n;
  wire         job_rst_n;
  wire         tile_input_rst_n;
  wire         tap_fetch_rst_n;
  wire [3:0]   bank_group_rst_n;
  wire         wgt_dist_rst_n;
  wire         pool_rst_n;
  wire         packer_rst_n;
  wire         core_ports_enable;
  wire         core_in_reset;
  wire         ctl_rst_core_n;
  wire         ctl_logic_rst_n;
  wire         ctl_ports_enable;
  wire         phase_alarm;
  wire [7:0]   revision;

  wire         start_req;
  wire         start_pending;
  wire         start_ack;
  wire         clear_req;
  wire [3:0]   clear_flags;
  wire         clear_ack;
  wire         flush;
  wire         flush_idle;
  wire [7:0]   csr_groups;
  wire [7:0]   csr_passes;
  wire [15:0]  csr_tiles;
  wire [7:0]   csr_images;
  wire [19:0]  csr_rates;
  wire [3:0]   csr_modes;
  wire [23:0]  csr_pool_recip;

  wire         busy;
  wire         done;
  wire         err_wgt_order;
  wire         err_tile_last;
  wire         err_config;
  wire         err_tile_last_pulse;
  wire         err_wgt_order_pulse;
  wire         results_done;
  wire         job_start;
  wire         job_active;
  wire [7:0]   cfg_groups;
  wire [7:0]   cfg_passes;
  wire [15:0]  cfg_tiles;
  wire [7:0]   cfg_images;
  wire [19:0]  cfg_rates;
  wire [3:0]   cfg_modes;
  wire [23:0]  cfg_pool_recip;
  wire [3:0]   cfg_chunks;
  wire [3:0]   cfg_chunk_base;
  wire [3:0]   cfg_chunk_extra;

  wire         load_valid;
  wire         load_ready;
  wire [255:0] load_data;
  wire         load_last;
  wire         beat_accept;
  wire [7:0]   beat_index;
  wire [6:0]   beat_group;
  wire         beat_first_pass;
  wire         beat_first_tile;
  wire         beat_last_tile;
  wire [7:0]   images_read;
  wire         means_valid;
  wire         means_ready;
  wire [127:0] means_data;
  wire         means_last;

  wire [3:0]   tap_valid;
  wire [127:0] tap_data;
  wire [7:0]   half_full;
  wire [3:0]   drain_pass;
  wire [27:0]  drain_count;
  wire [31:0]  perf_window;
  wire [31:0]  perf_conflict;
  wire [31:0]  perf_image_hold;

  wire [3:0]   branch_wgt_valid;
  wire [3:0]   branch_wgt_ready;
  wire [255:0] branch_wgt_data;
  wire         branch_wgt_last;
  wire [3:0]   branch_out_valid;
  wire [3:0]   branch_out_ready;
  wire [4*WORD-1:0] branch_out_data;
  wire [39:0]  branch_scan_out;

  // resets
  aspp_reset_ctrl u_reset_ctrl (
    .core_clk          (core_clk),
    .ctl_clk           (ctl_clk),
    .scan_mode         (scan_mode),
    .core_rst_n        (core_rst_n),
    .ctl_rst_n         (ctl_rst_n),
    .partition_rst_n   (partition_rst_n),
    .job_rst_n         (job_rst_n),
    .tile_input_rst_n  (tile_input_rst_n),
    .tap_fetch_rst_n   (tap_fetch_rst_n),
    .bank_group_rst_n  (bank_group_rst_n),
    .wgt_dist_rst_n    (wgt_dist_rst_n),
    .pool_rst_n        (pool_rst_n),
    .packer_rst_n      (packer_rst_n),
    .core_ports_enable (core_ports_enable),
    .core_in_reset     (core_in_reset),
    .ctl_rst_core_n    (ctl_rst_core_n),
    .ctl_logic_rst_n   (ctl_logic_rst_n),
    .ctl_ports_enable  (ctl_ports_enable)
  );

  // control clock
  aspp_ctl_clock u_ctl_clock (
    .core_clk    (core_clk),
    .rst_n       (ctl_rst_core_n),
    .scan_mode   (scan_mode),
    .ctl_phase   (ctl_phase),
    .ctl_clk     (ctl_clk),
    .phase_alarm (phase_alarm)
  );

  // revision field of the INFO register, from tie cells
  aspp_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // control registers
  aspp_csr #(
    .COLUMNS (COLUMNS)
  ) u_csr (
    .ctl_clk            (ctl_clk),
    .rst_n              (ctl_logic_rst_n),
    .ports_enable       (ctl_ports_enable),
    .scan_en            (scan_en),
    .csr_awvalid        (csr_awvalid),
    .csr_awready        (csr_awready),
    .csr_awaddr         (csr_awaddr),
    .csr_wvalid         (csr_wvalid),
    .csr_wready         (csr_wready),
    .csr_wdata          (csr_wdata),
    .csr_bvalid         (csr_bvalid),
    .csr_bready         (csr_bready),
    .csr_arvalid        (csr_arvalid),
    .csr_arready        (csr_arready),
    .csr_araddr         (csr_araddr),
    .csr_rvalid         (csr_rvalid),
    .csr_rready         (csr_rready),
    .csr_rdata          (csr_rdata),
    .csr_irq            (csr_irq),
    .core_in_reset      (core_in_reset),
    .core_busy          (busy),
    .core_done          (done),
    .core_err_wgt_order (err_wgt_order),
    .core_err_tile_last (err_tile_last),
    .core_err_config    (err_config),
    .phase_alarm        (phase_alarm),
    .perf_window        (perf_window),
    .perf_conflict      (perf_conflict),
    .perf_image_hold    (perf_image_hold),
    .revision           (revision),
    .start_req          (start_req),
    .start_pending      (start_pending),
    .start_ack          (start_ack),
    .clear_req          (clear_req),
    .clear_flags        (clear_flags),
    .clear_ack          (clear_ack),
    .flush              (flush),
    .groups             (csr_groups),
    .passes             (csr_passes),
    .tiles              (csr_tiles),
    .images             (csr_images),
    .rates              (csr_rates),
    .modes              (csr_modes),
    .pool_recip         (csr_pool_recip)
  );

  assign csr_bresp = 2'b00;
  assign csr_rresp = 2'b00;

  // flush drops beats only while no job is busy and no START is kept, so a
  // START written with FLUSH still set cannot lose the first beats of its job
  assign flush_idle = flush & ~busy & ~start_pending & ~start_req;

  // a partition counts its drained words modulo 64 and marks the wrap with
  // seq_drain_pass, so the top bit of each count field is zero
  assign drain_count[6] = 1'b0;
  assign drain_count[13] = 1'b0;
  assign drain_count[20] = 1'b0;
  assign drain_count[27] = 1'b0;

  // job control
  aspp_job_ctrl u_job_ctrl (
    .core_clk            (core_clk),
    .rst_n               (job_rst_n),
    .scan_en             (scan_en),
    .start_req           (start_req),
    .start_ack           (start_ack),
    .clear_req           (clear_req),
    .clear_flags         (clear_flags),
    .clear_ack           (clear_ack),
    .csr_groups          (csr_groups),
    .csr_passes          (csr_passes),
    .csr_tiles           (csr_tiles),
    .csr_images          (csr_images),
    .csr_rates           (csr_rates),
    .csr_modes           (csr_modes),
    .csr_pool_recip      (csr_pool_recip),
    .results_done        (results_done),
    .err_tile_last_pulse (err_tile_last_pulse),
    .err_wgt_order_pulse (err_wgt_order_pulse),
    .busy                (busy),
    .done                (done),
    .err_wgt_order       (err_wgt_order),
    .err_tile_last       (err_tile_last),
    .err_config          (err_config),
    .job_start           (job_start),
    .job_active          (job_active),
    .cfg_groups          (cfg_groups),
    .cfg_passes          (cfg_passes),
    .cfg_tiles           (cfg_tiles),
    .cfg_images          (cfg_images),
    .cfg_rates           (cfg_rates),
    .cfg_modes           (cfg_modes),
    .cfg_pool_recip      (cfg_pool_recip),
    .cfg_chunks          (cfg_chunks),
    .cfg_chunk_base      (cfg_chunk_base),
    .cfg_chunk_extra     (cfg_chunk_extra)
  );

  // tile stream
  aspp_tile_input u_tile_input (
    .core_clk        (core_clk),
    .rst_n           (tile_input_rst_n),
    .scan_en         (scan_en),
    .ports_enable    (core_ports_enable),
    .tile_tvalid     (tile_tvalid),
    .tile_tready     (tile_tready),
    .tile_tdata      (tile_tdata),
    .tile_tlast      (tile_tlast),
    .job_start       (job_start),
    .job_active      (job_active),
    .flush           (flush_idle),
    .cfg_groups      (cfg_groups),
    .cfg_passes      (cfg_passes),
    .cfg_tiles       (cfg_tiles),
    .cfg_images      (cfg_images),
    .images_read     (images_read),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .beat_accept     (beat_accept),
    .beat_index      (beat_index),
    .beat_group      (beat_group),
    .beat_first_pass (beat_first_pass),
    .beat_first_tile (beat_first_tile),
    .beat_last_tile  (beat_last_tile),
    .perf_image_hold (perf_image_hold)
  );

  // tile buffer and tap fetch
  aspp_tap_fetch u_tap_fetch (
    .core_clk        (core_clk),
    .rst_n           (tap_fetch_rst_n),
    .bank_group_rst_n (bank_group_rst_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .cfg_groups      (cfg_groups),
    .cfg_passes      (cfg_passes),
    .cfg_tiles       (cfg_tiles),
    .cfg_images      (cfg_images),
    .cfg_chunks      (cfg_chunks),
    .cfg_chunk_base  (cfg_chunk_base),
    .cfg_chunk_extra (cfg_chunk_extra),
    .cfg_rates       (cfg_rates),
    .cfg_mode_1x1    (cfg_modes),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_last       (load_last),
    .err_tile_last   (err_tile_last_pulse),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .half_full       (half_full),
    .drain_pass      (drain_pass),
    .drain_count     (drain_count),
    // the job ends on its last result beat, which follows the last tap
    /* verilator lint_off PINCONNECTEMPTY */
    .taps_done       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .perf_window     (perf_window),
    .perf_conflict   (perf_conflict)
  );

  // weight stream
  aspp_wgt_dist u_wgt_dist (
    .core_clk     (core_clk),
    .rst_n        (wgt_dist_rst_n),
    .scan_en      (scan_en),
    .ports_enable (core_ports_enable),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tlast    (wgt_tlast),
    .wgt_tdest    (wgt_tdest),
    .job_start    (job_start),
    .job_active   (job_active),
    .flush        (flush_idle),
    .cfg_chunks   (cfg_chunks),
    .cfg_passes   (cfg_passes),
    .cfg_tiles    (cfg_tiles),
    .cfg_images   (cfg_images),
    .branch_valid (branch_wgt_valid),
    .branch_ready (branch_wgt_ready),
    .branch_data  (branch_wgt_data),
    .branch_last  (branch_wgt_last),
    .err_order    (err_wgt_order_pulse)
  );

  // branch partitions
  aspp_branch u_branch0 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:0]),
    .scan_out        (branch_scan_out[9:0]),
    .tap_valid       (tap_valid[0]),
    .tap_data        (tap_data[31:0]),
    .wgt_valid       (branch_wgt_valid[0]),
    .wgt_ready       (branch_wgt_ready[0]),
    .wgt_data        (branch_wgt_data),
    .wgt_last        (branch_wgt_last),
    .cfg_mode_1x1    (cfg_modes[0]),
    .cfg_chunks      (cfg_chunks),
    .cfg_chunk_base  (cfg_chunk_base),
    .cfg_chunk_extra (cfg_chunk_extra),
    .seq_start       (job_start),
    .seq_half_full   (half_full[1:0]),
    .seq_drain_pass  (drain_pass[0]),
    .seq_drain_count (drain_count[5:0]),
    .out_valid       (branch_out_valid[0]),
    .out_ready       (branch_out_ready[0]),
    .out_data        (branch_out_data[WORD-1:0])
  );

  aspp_branch u_branch1 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:10]),
    .scan_out        (branch_scan_out[19:10]),
    .tap_valid       (tap_valid[1]),
    .tap_data        (tap_data[63:32]),
    .wgt_valid       (branch_wgt_valid[1]),
    .wgt_ready       (branch_wgt_ready[1]),
    .wgt_data        (branch_wgt_data),
    .wgt_last        (branch_wgt_last),
    .cfg_mode_1x1    (cfg_modes[1]),
    .cfg_chunks      (cfg_chunks),
    .cfg_chunk_base  (cfg_chunk_base),
    .cfg_chunk_extra (cfg_chunk_extra),
    .seq_start       (job_start),
    .seq_half_full   (half_full[3:2]),
    .seq_drain_pass  (drain_pass[1]),
    .seq_drain_count (drain_count[12:7]),
    .out_valid       (branch_out_valid[1]),
    .out_ready       (branch_out_ready[1]),
    .out_data        (branch_out_data[2*WORD-1:WORD])
  );

  aspp_branch u_branch2 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:20]),
    .scan_out        (branch_scan_out[29:20]),
    .tap_valid       (tap_valid[2]),
    .tap_data        (tap_data[95:64]),
    .wgt_valid       (branch_wgt_valid[2]),
    .wgt_ready       (branch_wgt_ready[2]),
    .wgt_data        (branch_wgt_data),
    .wgt_last        (branch_wgt_last),
    .cfg_mode_1x1    (cfg_modes[2]),
    .cfg_chunks      (cfg_chunks),
    .cfg_chunk_base  (cfg_chunk_base),
    .cfg_chunk_extra (cfg_chunk_extra),
    .seq_start       (job_start),
    .seq_half_full   (half_full[5:4]),
    .seq_drain_pass  (drain_pass[2]),
    .seq_drain_count (drain_count[19:14]),
    .out_valid       (branch_out_valid[2]),
    .out_ready       (branch_out_ready[2]),
    .out_data        (branch_out_data[3*WORD-1:2*WORD])
  );

  aspp_branch u_branch3 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:30]),
    .scan_out        (branch_scan_out[39:30]),
    .tap_valid       (tap_valid[3]),
    .tap_data        (tap_data[127:96]),
    .wgt_valid       (branch_wgt_valid[3]),
    .wgt_ready       (branch_wgt_ready[3]),
    .wgt_data        (branch_wgt_data),
    .wgt_last        (branch_wgt_last),
    .cfg_mode_1x1    (cfg_modes[3]),
    .cfg_chunks      (cfg_chunks),
    .cfg_chunk_base  (cfg_chunk_base),
    .cfg_chunk_extra (cfg_chunk_extra),
    .seq_start       (job_start),
    .seq_half_full   (half_full[7:6]),
    .seq_drain_pass  (drain_pass[3]),
    .seq_drain_count (drain_count[26:21]),
    .out_valid       (branch_out_valid[3]),
    .out_ready       (branch_out_ready[3]),
    .out_data        (branch_out_data[4*WORD-1:3*WORD])
  );

  // pooling
  aspp_pool u_pool (
    .core_clk        (core_clk),
    .rst_n           (pool_rst_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .cfg_groups      (cfg_groups),
    .cfg_pool_recip  (cfg_pool_recip),
    .beat_accept     (beat_accept),
    .beat_data       (load_data),
    .beat_index      (beat_index),
    .beat_group      (beat_group),
    .beat_first_pass (beat_first_pass),
    .beat_first_tile (beat_first_tile),
    .beat_last_tile  (beat_last_tile),
    .images_read     (images_read),
    .means_valid     (means_valid),
    .means_ready     (means_ready),
    .means_data      (means_data),
    .means_last      (means_last)
  );

  // results stream
  aspp_packer #(
    .COLUMNS (COLUMNS)
  ) u_packer (
    .core_clk     (core_clk),
    .rst_n        (packer_rst_n),
    .scan_en      (scan_en),
    .ports_enable (core_ports_enable),
    .job_start    (job_start),
    .cfg_passes   (cfg_passes),
    .cfg_tiles    (cfg_tiles),
    .cfg_images   (cfg_images),
    .branch_valid (branch_out_valid),
    .branch_ready (branch_out_ready),
    .branch_data  (branch_out_data),
    .means_valid  (means_valid),
    .means_ready  (means_ready),
    .means_data   (means_data),
    .means_last   (means_last),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser),
    .results_done (results_done)
  );

  // the top's own chains are stitched after placement, so the RTL ties them low
  assign scan_out[39:0] = branch_scan_out;
  assign scan_out[55:40] = 16'd0;

endmodule

`default_nettype wire
