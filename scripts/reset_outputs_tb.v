`timescale 1ns/1ps

module reset_outputs_tb;

  localparam real PERIOD_NS = 0.909;
  localparam integer OBSERVED_CYCLES = 64;

  reg          core_clk;
  reg          core_rst_n;
  reg          ctl_rst_n;
  reg          ctl_phase;
  reg          tile_tvalid;
  wire         tile_tready;
  reg  [255:0] tile_tdata;
  reg          tile_tlast;
  reg          wgt_tvalid;
  wire         wgt_tready;
  reg  [255:0] wgt_tdata;
  reg          wgt_tlast;
  reg  [1:0]   wgt_tdest;
  wire         res_tvalid;
  reg          res_tready;
  wire [127:0] res_tdata;
  wire         res_tlast;
  wire         res_tuser;
  reg          csr_awvalid;
  wire         csr_awready;
  reg  [11:0]  csr_awaddr;
  reg          csr_wvalid;
  wire         csr_wready;
  reg  [31:0]  csr_wdata;
  reg  [3:0]   csr_wstrb;
  wire         csr_bvalid;
  reg          csr_bready;
  wire [1:0]   csr_bresp;
  reg          csr_arvalid;
  wire         csr_arready;
  reg  [11:0]  csr_araddr;
  wire         csr_rvalid;
  reg          csr_rready;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire         csr_irq;
  reg          scan_mode;
  reg          scan_en;
  reg  [55:0]  scan_in;
  wire [55:0]  scan_out;

  integer core_cycles;
  integer ctl_cycles;
  integer order;
  integer cycle;
  integer unknown;

  aspp dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .ctl_phase   (ctl_phase),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tdata  (tile_tdata),
    .tile_tlast  (tile_tlast),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tdata   (wgt_tdata),
    .wgt_tlast   (wgt_tlast),
    .wgt_tdest   (wgt_tdest),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_irq     (csr_irq),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock and the chip's divider phase
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial ctl_phase = 1'b0;
  always @(posedge core_clk)
    ctl_phase <= ~ctl_phase;

  // idle sources, data left unknown
  initial begin
    tile_tvalid = 1'b0;
    tile_tdata = 'x;
    tile_tlast = 1'bx;
    wgt_tvalid = 1'b0;
    wgt_tdata = 'x;
    wgt_tlast = 1'bx;
    wgt_tdest = 'x;
    res_tready = 1'b1;
    csr_awvalid = 1'b0;
    csr_awaddr = 'x;
    csr_wvalid = 1'b0;
    csr_wdata = 'x;
    csr_wstrb = 'x;
    csr_bready = 1'b1;
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    csr_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // Each reset is held for its minimum length in core_clk cycles, both together (order 0),
  // the core reset first (1) or the control reset first (2).
  task hold_reset;
    input integer which;
    input integer cycles;
    begin
      @(posedge core_clk);
      if (which == 0 || which == 1)
        core_rst_n <= 1'b0;
      if (which == 0 || which == 2)
        ctl_rst_n <= 1'b0;
      repeat (cycles) @(posedge core_clk);
      core_rst_n <= 1'b1;
      ctl_rst_n <= 1'b1;
    end
  endtask

  function known;
    input [255:0] value;
    begin
      known = ^value !== 1'bx;
    end
  endfunction

  task check_outputs;
    begin
      if (!known(tile_tready) || !known(wgt_tready) || !known(res_tvalid) || !known(csr_awready) ||
          !known(csr_wready) || !known(csr_bvalid) || !known(csr_arready) || !known(csr_rvalid) ||
          !known(csr_irq) || !known(scan_out) ||
          (res_tvalid === 1'b1 && !known({res_tdata, res_tlast, res_tuser})) ||
          (csr_bvalid === 1'b1 && !known(csr_bresp)) ||
          (csr_rvalid === 1'b1 && !known({csr_rdata, csr_rresp}))) begin
        if (unknown < 5)
          $display("cycle %0d after release: tile_tready %b wgt_tready %b res_tvalid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b scan_out %h",
                   cycle, tile_tready, wgt_tready, res_tvalid, csr_awready, csr_wready, csr_bvalid,
                   csr_arready, csr_rvalid, csr_irq, scan_out);
        unknown = unknown + 1;
      end
    end
  endtask

  initial begin
    core_rst_n = 1'bx;
    ctl_rst_n = 1'bx;
    unknown = 0;
    if (!$value$plusargs("core_cycles=%d", core_cycles))
      core_cycles = 8;
    if (!$value$plusargs("ctl_cycles=%d", ctl_cycles))
      ctl_cycles = 16;
    if (!$value$plusargs("order=%d", order))
      order = 0;

    case (order)
      0: hold_reset(0, core_cycles > ctl_cycles ? core_cycles : ctl_cycles);
      1: begin
        hold_reset(1, core_cycles);
        hold_reset(2, ctl_cycles);
      end
      default: begin
        hold_reset(2, ctl_cycles);
        hold_reset(1, core_cycles);
      end
    endcase

    for (cycle = 0; cycle < OBSERVED_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs;
    end
    if (unknown != 0)
      $error("RESET FAIL: a control output is unknown in %0d of %0d cycles after the release", unknown, OBSERVED_CYCLES);
    else
      $display("RESET PASS: order %0d, core reset %0d cycles, control reset %0d cycles, %0d cycles observed",
               order, core_cycles, ctl_cycles, OBSERVED_CYCLES);
    $finish;
  end

endmodule
