`default_nettype none

module aspp_reset_ctrl (
  input  wire core_clk,
  input  wire ctl_clk,
  input  wire scan_mode,
  input  wire core_rst_n,
  input  wire ctl_rst_n,
  output reg  partition_rst_n,
  output reg  job_rst_n,
  output reg  tile_input_rst_n,
  output reg  tap_fetch_rst_n,
  output reg  [3:0] bank_group_rst_n,
  output reg  wgt_dist_rst_n,
  output reg  pool_rst_n,
  output reg  packer_rst_n,
  output wire core_ports_enable,
  output reg  core_in_reset,
  output wire ctl_rst_core_n,
  output reg  ctl_logic_rst_n,
  output wire ctl_ports_enable
);

  wire core_rst_sync_n;
  wire ctl_rst_sync_n;
  reg  core_rst_stage1_n;
  reg  core_logic_rst_n;

  // core reset pipeline
  aspp_reset_sync u_core_sync (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  always @(posedge core_clk) begin
    core_rst_stage1_n <= core_rst_sync_n;
    partition_rst_n <= core_rst_stage1_n;
  end

  // third stage, one copy per unit and per group of four tile banks
  // The partitions register their reset once more, so the top's logic is
  // released from the third stage at the same edge as theirs. Each copy is
  // placed by its own loads, so no reset net crosses the band in one cycle.
  always @(posedge core_clk) begin
    core_logic_rst_n <= partition_rst_n;
    job_rst_n <= partition_rst_n;
    tile_input_rst_n <= partition_rst_n;
    tap_fetch_rst_n <= partition_rst_n;
    bank_group_rst_n <= {4{partition_rst_n}};
    wgt_dist_rst_n <= partition_rst_n;
    pool_rst_n <= partition_rst_n;
    packer_rst_n <= partition_rst_n;
  end

  assign core_ports_enable = partition_rst_n & core_logic_rst_n;

  // high from the synchronised assertion until the logic runs again
  always @(posedge core_clk) begin
    core_in_reset <= ~(core_rst_sync_n & core_rst_stage1_n & partition_rst_n & core_logic_rst_n);
  end

  // control reset as seen by the clock divider
  aspp_reset_sync u_ctl_core_sync (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (ctl_rst_n),
    .rst_n_out (ctl_rst_core_n)
  );

  // control reset pipeline
  aspp_reset_sync u_ctl_sync (
    .clk       (ctl_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (ctl_rst_n),
    .rst_n_out (ctl_rst_sync_n)
  );

  always @(posedge ctl_clk) begin
    ctl_logic_rst_n <= ctl_rst_sync_n;
  end

  assign ctl_ports_enable = ctl_rst_sync_n & ctl_logic_rst_n;

endmodule

`default_nettype wire
