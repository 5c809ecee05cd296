`default_nettype none

module aspp_csr #(
  parameter COLUMNS = 8
) (
  input  wire        ctl_clk,
  input  wire        rst_n,
  input  wire        ports_enable,
  input  wire        scan_en,

  input  wire        csr_awvalid,
  output reg         csr_awready,
  // the two low address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] csr_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        csr_wvalid,
  output reg         csr_wready,
  input  wire [31:0] csr_wdata,
  output reg         csr_bvalid,
  input  wire        csr_bready,
  input  wire        csr_arvalid,
  output reg         csr_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] csr_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         csr_rvalid,
  input  wire        csr_rready,
  output reg  [31:0] csr_rdata,
  output reg         csr_irq,

  input  wire        core_in_reset,
  input  wire        core_busy,
  input  wire        core_done,
  input  wire        core_err_wgt_order,
  input  wire        core_err_tile_last,
  input  wire        core_err_config,
  input  wire        phase_alarm,
  input  wire [31:0] perf_window,
  input  wire [31:0] perf_conflict,
  input  wire [31:0] perf_image_hold,
  input  wire [7:0]  revision,

  output reg         start_req,
  output reg         start_pending,
  input  wire        start_ack,
  output reg         clear_req,
  output reg  [3:0]  clear_flags,
  input  wire        clear_ack,

  output reg         flush,
  output reg  [7:0]  groups,
  output reg  [7:0]  passes,
  output reg  [15:0] tiles,
  output reg  [7:0]  images,
  output reg  [19:0] rates,
  output reg  [3:0]  modes,
  output reg  [23:0] pool_recip
);

  localparam [9:0] ADDR_CTRL = 10'h000;
  localparam [9:0] ADDR_STATUS = 10'h001;
  localparam [9:0] ADDR_STATUS_CLEAR = 10'h002;
  localparam [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam [9:0] ADDR_GROUPS = 10'h004;
  localparam [9:0] ADDR_PASSES = 10'h005;
  localparam [9:0] ADDR_TILES = 10'h006;
  localparam [9:0] ADDR_IMAGES = 10'h007;
  localparam [9:0] ADDR_RATES = 10'h008;
  localparam [9:0] ADDR_MODES = 10'h009;
  localparam [9:0] ADDR_POOL_RECIP = 10'h00A;
  localparam [9:0] ADDR_PERF_WINDOW = 10'h00C;
  localparam [9:0] ADDR_PERF_CONFLICT = 10'h00D;
  localparam [9:0] ADDR_PERF_IMAGE_HOLD = 10'h00E;
  localparam [9:0] ADDR_INFO = 10'h00F;

  reg        write_address_held;
  reg [9:0]  write_address;
  reg        write_data_held;
  // no register uses bits 31 to 29 or 23 to 21
  /* verilator lint_off UNUSEDSIGNAL */
  reg [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  reg        read_address_held;
  reg [9:0]  read_address;

  reg [3:0]  clear_pending;
  reg        err_core_reset;
  reg        core_in_reset_previous;
  reg        err_phase;
  reg [6:1]  irq_enable;
  reg [31:0] read_value;

  wire write_address_accept;
  wire write_data_accept;
  wire read_address_accept;
  wire write_fire;
  wire read_fire;
  wire write_address_held_next;
  wire write_data_held_next;
  wire read_address_held_next;
  wire [6:1] status_flags;
  wire [31:0] status_value;

  wire write_ctrl;
  wire write_status_clear;
  wire start_write;
  wire [3:0] clear_write;
  wire start_launch;
  wire clear_launch;

  wire write_address_clk;
  wire write_data_clk;
  wire read_address_clk;
  wire read_data_clk;
  wire irq_enable_clk;
  wire groups_clk;
  wire passes_clk;
  wire tiles_clk;
  wire images_clk;
  wire rates_clk;
  wire modes_clk;
  wire pool_recip_clk;
  wire clear_flags_clk;

  // write channel
  assign write_address_accept = csr_awvalid & csr_awready;
  assign write_data_accept = csr_wvalid & csr_wready;
  assign write_fire = write_address_held & write_data_held & ~csr_bvalid & ~core_in_reset;
  assign write_address_held_next = write_address_accept | (write_address_held & ~write_fire);
  assign write_data_held_next = write_data_accept | (write_data_held & ~write_fire);

  // Writes are refused while the core is in reset, because START and the
  // status clears are requests that only the core can take.
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_bvalid <= 1'b0;
    end
    else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      csr_awready <= ports_enable & ~core_in_reset & ~write_address_held_next;
      csr_wready <= ports_enable & ~core_in_reset & ~write_data_held_next;
      csr_bvalid <= write_fire | (csr_bvalid & ~csr_bready);
    end
  end

  aspp_clock_gate u_write_address_gate (
    .clk         (ctl_clk),
    .enable      (write_address_accept),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always @(posedge write_address_clk) begin
    write_address <= csr_awaddr[11:2];
  end

  aspp_clock_gate u_write_data_gate (
    .clk         (ctl_clk),
    .enable      (write_data_accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always @(posedge write_data_clk) begin
    write_data <= csr_wdata;
  end

  // read channel
  assign read_address_accept = csr_arvalid & csr_arready;
  assign read_fire = read_address_held & ~csr_rvalid;
  assign read_address_held_next = read_address_accept | (read_address_held & ~read_fire);

  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      csr_arready <= 1'b0;
      csr_rvalid <= 1'b0;
    end
    else begin
      read_address_held <= read_address_held_next;
      csr_arready <= ports_enable & ~read_address_held_next;
      csr_rvalid <= read_fire | (csr_rvalid & ~csr_rready);
    end
  end

  aspp_clock_gate u_read_address_gate (
    .clk         (ctl_clk),
    .enable      (read_address_accept),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always @(posedge read_address_clk) begin
    read_address <= csr_araddr[11:2];
  end

  // read data
  assign status_flags = {err_phase, err_core_reset, core_err_config, core_err_tile_last, core_err_wgt_order, core_done};
  assign status_value = {23'd0, core_in_reset, 1'b0, status_flags, core_busy};

  always @(*) begin
    case (read_address)
      ADDR_CTRL:            read_value = {30'd0, flush, start_pending | start_req};
      ADDR_STATUS:          read_value = status_value;
      ADDR_IRQ_ENABLE:      read_value = {25'd0, irq_enable, 1'b0};
      ADDR_GROUPS:          read_value = {24'd0, groups};
      ADDR_PASSES:          read_value = {24'd0, passes};
      ADDR_TILES:           read_value = {16'd0, tiles};
      ADDR_IMAGES:          read_value = {24'd0, images};
      ADDR_RATES:           read_value = {3'd0, rates[19:15], 3'd0, rates[14:10], 3'd0, rates[9:5], 3'd0, rates[4:0]};
      ADDR_MODES:           read_value = {28'd0, modes};
      ADDR_POOL_RECIP:      read_value = {8'd0, pool_recip};
      ADDR_PERF_WINDOW:     read_value = perf_window;
      ADDR_PERF_CONFLICT:   read_value = perf_conflict;
      ADDR_PERF_IMAGE_HOLD: read_value = perf_image_hold;
      ADDR_INFO:            read_value = {16'd0, revision, 4'd0, COLUMNS[3:0]};
      default:              read_value = 32'd0;
    endcase
  end

  aspp_clock_gate u_read_data_gate (
    .clk         (ctl_clk),
    .enable      (read_fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    if (!rst_n)
      csr_rdata <= 32'd0;
    else
      csr_rdata <= read_value;
  end

  // register writes
  assign write_ctrl = write_fire & (write_address == ADDR_CTRL);
  assign write_status_clear = write_fire & (write_address == ADDR_STATUS_CLEAR);

  always @(posedge ctl_clk) begin
    if (!rst_n)
      flush <= 1'b0;
    else if (write_ctrl)
      flush <= write_data[1];
  end

  aspp_clock_gate u_irq_enable_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_IRQ_ENABLE)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always @(posedge irq_enable_clk) begin
    if (!rst_n)
      irq_enable <= 6'd0;
    else
      irq_enable <= write_data[6:1];
  end

  aspp_clock_gate u_groups_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_GROUPS)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (groups_clk)
  );

  always @(posedge groups_clk) begin
    if (!rst_n)
      groups <= 8'd1;
    else
      groups <= write_data[7:0];
  end

  aspp_clock_gate u_passes_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_PASSES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (passes_clk)
  );

  always @(posedge passes_clk) begin
    if (!rst_n)
      passes <= 8'd1;
    else
      passes <= write_data[7:0];
  end

  aspp_clock_gate u_tiles_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_TILES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tiles_clk)
  );

  always @(posedge tiles_clk) begin
    if (!rst_n)
      tiles <= 16'd1;
    else
      tiles <= write_data[15:0];
  end

  aspp_clock_gate u_images_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_IMAGES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (images_clk)
  );

  always @(posedge images_clk) begin
    if (!rst_n)
      images <= 8'd1;
    else
      images <= write_data[7:0];
  end

  aspp_clock_gate u_rates_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_RATES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rates_clk)
  );

  // rates 1, 6, 12 and 18 after reset
  always @(posedge rates_clk) begin
    if (!rst_n)
      rates <= {5'd18, 5'd12, 5'd6, 5'd1};
    else
      rates <= {write_data[28:24], write_data[20:16], write_data[12:8], write_data[4:0]};
  end

  aspp_clock_gate u_modes_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_MODES)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (modes_clk)
  );

  always @(posedge modes_clk) begin
    if (!rst_n)
      modes <= 4'd0;
    else
      modes <= write_data[3:0];
  end

  aspp_clock_gate u_pool_recip_gate (
    .clk         (ctl_clk),
    .enable      ((write_fire & (write_address == ADDR_POOL_RECIP)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pool_recip_clk)
  );

  always @(posedge pool_recip_clk) begin
    if (!rst_n)
      pool_recip <= 24'd0;
    else
      pool_recip <= write_data[23:0];
  end

  // start request
  // START is a level toward the core, held until the core acknowledges it.
  // A second START written meanwhile waits in start_pending for the next
  // handshake. A core reset drops both.
  assign start_write = write_ctrl & write_data[0];
  assign start_launch = ~start_req & ~start_ack & start_pending;

  always @(posedge ctl_clk) begin
    if (!rst_n || core_in_reset) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end
    else begin
      if (start_launch)
        start_pending <= start_write;
      else
        start_pending <= start_pending | start_write;
      if (start_req & start_ack)
        start_req <= 1'b0;
      else if (start_launch)
        start_req <= 1'b1;
    end
  end

  // status clear request for the flags held in the core
  assign clear_write = write_status_clear ? write_data[4:1] : 4'd0;
  assign clear_launch = ~clear_req & ~clear_ack & (|clear_pending);

  always @(posedge ctl_clk) begin
    if (!rst_n || core_in_reset) begin
      clear_pending <= 4'd0;
      clear_req <= 1'b0;
    end
    else begin
      if (clear_launch)
        clear_pending <= clear_write;
      else
        clear_pending <= clear_pending | clear_write;
      if (clear_req & clear_ack)
        clear_req <= 1'b0;
      else if (clear_launch)
        clear_req <= 1'b1;
    end
  end

  aspp_clock_gate u_clear_flags_gate (
    .clk         (ctl_clk),
    .enable      (clear_launch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_flags_clk)
  );

  always @(posedge clear_flags_clk) begin
    if (!rst_n)
      clear_flags <= 4'd0;
    else
      clear_flags <= clear_pending;
  end

  // flags held in the control domain
  // ERR_CORE_RESET is set when a core reset begins while the control logic
  // runs. The previous value starts high, so a reset of both domains at once
  // leaves it clear.
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      core_in_reset_previous <= 1'b1;
      err_core_reset <= 1'b0;
      err_phase <= 1'b0;
    end
    else begin
      core_in_reset_previous <= core_in_reset;
      if (core_in_reset & ~core_in_reset_previous)
        err_core_reset <= 1'b1;
      else if (write_status_clear & write_data[5])
        err_core_reset <= 1'b0;
      if (phase_alarm)
        err_phase <= 1'b1;
      else if (write_status_clear & write_data[6])
        err_phase <= 1'b0;
    end
  end

  // interrupt
  always @(posedge ctl_clk) begin
    if (!rst_n)
      csr_irq <= 1'b0;
    else
      csr_irq <= |(status_flags & irq_enable);
  end

endmodule

`default_nettype wire
