`timescale 1ns/1ps

module aspp_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] STATUS_CLEAR = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] GROUPS = 12'h010;
  localparam logic [11:0] PASSES = 12'h014;
  localparam logic [11:0] TILES = 12'h018;
  localparam logic [11:0] IMAGES = 12'h01C;
  localparam logic [11:0] RATES = 12'h020;
  localparam logic [11:0] MODES = 12'h024;
  localparam logic [11:0] POOL_RECIP = 12'h028;
  localparam logic [11:0] PERF_WINDOW = 12'h030;
  localparam logic [11:0] PERF_CONFLICT = 12'h034;
  localparam logic [11:0] PERF_IMAGE_HOLD = 12'h038;
  localparam logic [11:0] INFO = 12'h03C;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERR_WGT_ORDER = 2;
  localparam int ERR_TILE_LAST = 3;
  localparam int ERR_CONFIG = 4;
  localparam int ERR_CORE_RESET = 5;
  localparam int ERR_PHASE = 6;
  localparam int CORE_IN_RESET = 8;
  localparam logic [31:0] STICKY_BITS = 32'h0000_007E;

  localparam int TILE_BEATS = 242;
  localparam int MAX_JOBS = 4;
  localparam int MAX_HEADERS = 1024;
  localparam int MAX_EXPECTED = 8192;
  localparam int SAMPLE_BEATS = 4;

  // minimum reset lengths in core cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CONTROL_RESET_CYCLES = 16;
  localparam int BOTH_RESET_CYCLES = 16;

  // Port handshakes around a reset, from the interface manual's tables. Edge 1 is the first edge
  // that samples the new level of the reset pin. A ready that falls at edge n can still complete a
  // transfer at edge n, and one that rises at edge n completes its first transfer at edge n+1.
  localparam int CORE_PORTS_FALL = 5;
  localparam int CORE_PORTS_RISE = 6;
  localparam int CORE_WRITES_FALL = 5;
  localparam int CORE_WRITES_RISE = 8;
  localparam int CONTROL_PORTS_FALL = 3;
  localparam int CONTROL_PORTS_RISE = 4;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ctl_rst_n = 0;
  wire ctl_phase;

  logic tile_tvalid = 0;
  wire tile_tready;
  logic [255:0] tile_tdata = '0;
  logic tile_tlast = 0;

  logic wgt_tvalid = 0;
  wire wgt_tready;
  logic [255:0] wgt_tdata = '0;
  logic wgt_tlast = 0;
  logic [1:0] wgt_tdest = 0;

  wire res_tvalid;
  logic res_tready = 0;
  wire [127:0] res_tdata;
  wire res_tlast;
  wire res_tuser;

  logic csr_awvalid = 0;
  wire csr_awready;
  logic [11:0] csr_awaddr = 0;
  logic csr_wvalid = 0;
  wire csr_wready;
  logic [31:0] csr_wdata = 0;
  logic [3:0] csr_wstrb = 0;
  wire csr_bvalid;
  logic csr_bready = 0;
  wire [1:0] csr_bresp;
  logic csr_arvalid = 0;
  wire csr_arready;
  logic [11:0] csr_araddr = 0;
  wire csr_rvalid;
  logic csr_rready = 0;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  wire csr_irq;

  logic scan_mode = 0;
  logic scan_en = 0;
  logic [55:0] scan_in = '0;
  wire [55:0] scan_out;

  aspp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .ctl_phase(ctl_phase),
    .tile_tvalid(tile_tvalid),
    .tile_tready(tile_tready),
    .tile_tdata(tile_tdata),
    .tile_tlast(tile_tlast),
    .wgt_tvalid(wgt_tvalid),
    .wgt_tready(wgt_tready),
    .wgt_tdata(wgt_tdata),
    .wgt_tlast(wgt_tlast),
    .wgt_tdest(wgt_tdest),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  int period_ps;
  int errors = 0;
  int max_errors = 10;
  longint unsigned watchdog_cycles;
  int columns = 8;

  // run-time bounds, so that the loops are not unrolled
  int clear_offsets = 6;
  int sweep_offsets = 7;
  int reset_kinds = 3;

  // clocks
  // Every driver and checker of the bench runs on bench_clk, a quarter period after each core_clk
  // edge, so that no input changes at an edge and every registered output is settled when read.
  // ctl_bench_clk ticks with it after the edges at which ctl_clk rises.
  logic bench_clk = 0;
  logic ctl_bench_clk = 0;
  bit phase_state = 0;
  bit phase_hold = 0;
  bit phase_disturb = 0;
  longint unsigned core_cycle = 0;

  assign ctl_phase = phase_state ^ phase_disturb;

  initial begin
    real first;
    real second;
    real third;
    real fourth;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    first = (period_ps / 4) / 1000.0;
    second = (period_ps / 2 - period_ps / 4) / 1000.0;
    third = ((3 * period_ps) / 4 - period_ps / 2) / 1000.0;
    fourth = (period_ps - (3 * period_ps) / 4) / 1000.0;
    forever begin
      core_clk = 1;
      #(first);
      core_cycle++;
      ctl_bench_clk = phase_state;
      // a realignment lengthens a low phase, so ctl_clk is never faster than half core_clk
      if (phase_hold && !phase_state)
        phase_hold = 0;
      else
        phase_state = !phase_state;
      bench_clk = 1;
      #(second);
      core_clk = 0;
      #(third);
      bench_clk = 0;
      ctl_bench_clk = 0;
      #(fourth);
    end
  end

  // reset inputs as sampled at the clock edges
  int core_low_run = 0;
  int core_high_run = 0;
  int ctl_low_run = 0;
  int ctl_high_run = 0;
  bit reset_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_high_run <= core_high_run + 1;
      core_low_run <= 0;
    end
    else begin
      core_low_run <= core_low_run + 1;
      core_high_run <= 0;
    end
    if (phase_state) begin
      if (ctl_rst_n) begin
        ctl_high_run <= ctl_high_run + 1;
        ctl_low_run <= 0;
      end
      else begin
        ctl_low_run <= ctl_low_run + 1;
        ctl_high_run <= 0;
      end
    end
    // outputs are judged once both resets have acted for their minimum length
    if (core_low_run >= CORE_RESET_CYCLES && ctl_low_run >= CONTROL_RESET_CYCLES / 2)
      reset_seen <= 1;
  end

  // Each is judged in the cycle before the edge in question, with the samples up to the last
  // edge of the port's clock. The core's AXI4-Lite writes are judged in the first core cycle of a
  // control cycle, so one core edge earlier.
  function automatic bit core_ports_closed();
    return core_low_run >= CORE_PORTS_FALL || core_low_run == 0 && core_high_run < CORE_PORTS_RISE;
  endfunction

  function automatic bit core_writes_closed();
    return core_low_run >= CORE_WRITES_FALL - 1 || core_low_run == 0 && core_high_run < CORE_WRITES_RISE - 1;
  endfunction

  function automatic bit control_ports_closed();
    return ctl_low_run >= CONTROL_PORTS_FALL || ctl_low_run == 0 && ctl_high_run < CONTROL_PORTS_RISE;
  endfunction

  // reports
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (at %0.3f ns, core cycle %0d)", test_name, message, $realtime, core_cycle);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%s: %s (core cycle %0d)", test_name, message, core_cycle);
  endtask

  always @(posedge bench_clk) begin
    if (core_cycle > watchdog_cycles && watchdog_cycles != 0) begin
      $display("BENCH FAIL %s: watchdog expired after %0d core cycles", test_name, core_cycle);
      $finish;
    end
  end

  // stimulus, the same functions as the reference model
  function automatic int unsigned mix(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned shape(input int unsigned word, input int pattern);
    int unsigned shaped;
    if (pattern == 0)
      return word;
    shaped = 0;
    for (int lane = 0; lane < 4; lane++)
      shaped |= (word[8 * lane + 7] ? 32'h80 : 32'h7f) << (8 * lane);
    return shaped;
  endfunction

  function automatic int unsigned tile_key(input int unsigned job_seed, input int image, input int tile,
                                           input int pass_index, input int group);
    int unsigned key;
    key = mix(job_seed ^ 32'h54494c45);
    key = mix(key ^ image);
    key = mix(key ^ tile);
    return mix(key ^ ((pass_index << 8) | group));
  endfunction

  function automatic int unsigned weight_key(input int unsigned job_seed, input int image, input int tile,
                                             input int pass_index, input int branch, input int group);
    int unsigned key;
    key = mix(job_seed ^ 32'h57474854);
    key = mix(key ^ image);
    key = mix(key ^ tile);
    key = mix(key ^ pass_index);
    return mix(key ^ ((branch << 8) | group));
  endfunction

  // job queue
  string job_name [MAX_JOBS];
  int job_groups [MAX_JOBS];
  int job_passes [MAX_JOBS];
  int job_tiles [MAX_JOBS];
  int job_images [MAX_JOBS];
  int unsigned job_rates [MAX_JOBS];
  int unsigned job_modes [MAX_JOBS];
  int unsigned job_recip [MAX_JOBS];
  int unsigned job_seed [MAX_JOBS];
  int job_pattern [MAX_JOBS];
  int job_beats [MAX_JOBS];
  int job_header_base [MAX_JOBS];
  int job_expected_base [MAX_JOBS];
  int job_count = 0;
  int header_fill = 0;
  int expected_fill = 0;

  logic [255:0] header_memory [MAX_HEADERS];
  logic [131:0] expected_memory [MAX_EXPECTED];
  logic [31:0] job_file [16];
  logic [255:0] header_file [MAX_HEADERS];
  logic [131:0] expected_file [MAX_EXPECTED];
  logic [259:0] sample_file [2 * SAMPLE_BEATS];

  function automatic int chunk_count(input int groups);
    return (groups + 13) / 14;
  endfunction

  function automatic int chunk_size(input int groups, input int chunk);
    int chunks;
    chunks = chunk_count(groups);
    return groups / chunks + ((chunk < groups % chunks) ? 1 : 0);
  endfunction

  function automatic int chunk_first(input int groups, input int chunk);
    int chunks;
    int extra;
    chunks = chunk_count(groups);
    extra = groups % chunks;
    return chunk * (groups / chunks) + ((chunk < extra) ? chunk : extra);
  endfunction

  function automatic int branch_taps(input int job, input int branch);
    return job_modes[job][branch] ? 1 : 9;
  endfunction

  function automatic int segment_length(input int job, input int chunk, input int branch);
    int header;
    header = (chunk == chunk_count(job_groups[job]) - 1) ? 1 : 0;
    return header + chunk_size(job_groups[job], chunk) * branch_taps(job, branch);
  endfunction

  function automatic logic [255:0] tile_data(input int job, input int image, input int tile,
                                             input int pass_index, input int group, input int beat);
    logic [255:0] data;
    int unsigned key;
    key = tile_key(job_seed[job], image, tile, pass_index, group);
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = shape(mix(key ^ (8 * beat + k)), job_pattern[job]);
    return data;
  endfunction

  function automatic logic [255:0] weight_data(input int job, input int image, input int tile,
                                               input int pass_index, input int chunk, input int branch,
                                               input int index);
    logic [255:0] data;
    int header;
    int word;
    int group;
    int tap;
    int unsigned key;
    header = (chunk == chunk_count(job_groups[job]) - 1) ? 1 : 0;
    if (header == 1 && index == 0)
      return header_memory[job_header_base[job]
                           + (((image * job_tiles[job] + tile) * job_passes[job] + pass_index) * 4) + branch];
    word = index - header;
    group = chunk_first(job_groups[job], chunk) + word / branch_taps(job, branch);
    tap = (branch_taps(job, branch) == 1) ? 4 : word % 9;
    key = weight_key(job_seed[job], image, tile, pass_index, branch, group);
    for (int column = 0; column < 8; column++)
      data[32 * column +: 32] = shape(mix(key ^ ((tap << 4) | column)), job_pattern[job]);
    return data;
  endfunction

  // stream positions
  typedef struct packed {
    int job;
    int image;
    int tile;
    int pass_index;
    int group;
    int beat;
  } tile_position_t;

  typedef struct packed {
    int job;
    int image;
    int tile;
    int pass_index;
    int chunk;
    int branch;
    int index;
  } weight_position_t;

  function automatic bit tile_step(inout tile_position_t position);
    position.beat++;
    if (position.beat < TILE_BEATS)
      return 1;
    position.beat = 0;
    position.group++;
    if (position.group < job_groups[position.job])
      return 1;
    position.group = 0;
    position.pass_index++;
    if (position.pass_index < job_passes[position.job])
      return 1;
    position.pass_index = 0;
    position.tile++;
    if (position.tile < job_tiles[position.job])
      return 1;
    position.tile = 0;
    position.image++;
    if (position.image < job_images[position.job])
      return 1;
    position.image = 0;
    position.job++;
    return position.job < job_count;
  endfunction

  // the first and second segments of a swapped job trade places
  bit weight_swap = 0;

  function automatic int presented_branch(input weight_position_t position);
    if (weight_swap && position.job == 0 && position.image == 0 && position.tile == 0
        && position.pass_index == 0 && position.chunk == 0 && position.branch < 2)
      return 1 - position.branch;
    return position.branch;
  endfunction

  function automatic bit weight_step(inout weight_position_t position);
    position.index++;
    if (position.index < segment_length(position.job, position.chunk, presented_branch(position)))
      return 1;
    position.index = 0;
    position.branch++;
    if (position.branch < 4)
      return 1;
    position.branch = 0;
    position.chunk++;
    if (position.chunk < chunk_count(job_groups[position.job]))
      return 1;
    position.chunk = 0;
    position.pass_index++;
    if (position.pass_index < job_passes[position.job])
      return 1;
    position.pass_index = 0;
    position.tile++;
    if (position.tile < job_tiles[position.job])
      return 1;
    position.tile = 0;
    position.image++;
    if (position.image < job_images[position.job])
      return 1;
    position.image = 0;
    position.job++;
    return position.job < job_count;
  endfunction

  function automatic logic [258:0] weight_beat(input weight_position_t position);
    int branch;
    logic last;
    branch = presented_branch(position);
    last = (position.index == segment_length(position.job, position.chunk, branch) - 1);
    return {branch[1:0], last, weight_data(position.job, position.image, position.tile, position.pass_index,
                                           position.chunk, branch, position.index)};
  endfunction

  // cases
  task automatic queue_clear();
    job_count = 0;
    header_fill = 0;
    expected_fill = 0;
  endtask

  string load_name;
  bit load_pending = 0;

  initial begin : case_loader
    string name;
    string folder;
    int job;
    int header_words;
    weight_position_t weight_position;
    weight_position_t ring [SAMPLE_BEATS];
    int seen;
    logic [258:0] beat;
    forever begin
      wait (load_pending);
      name = load_name;
      folder = {"tests/cases/", name, "/"};
      job = job_count;
      for (int i = 0; i < 16; i++)
        job_file[i] = 32'hdeadbeef;
      $readmemh({folder, "job.hex"}, job_file);
      if (job_file[10] == 32'hdeadbeef) begin
        fail({"cannot read ", folder, "job.hex"});
        $finish;
    end
    job_name[job] = name;
    job_groups[job] = job_file[0];
    job_passes[job] = job_file[1];
    job_tiles[job] = job_file[2];
    job_images[job] = job_file[3];
    job_rates[job] = job_file[4];
    job_modes[job] = job_file[5];
    job_recip[job] = job_file[6];
    job_seed[job] = job_file[7];
    job_pattern[job] = job_file[8];
    job_beats[job] = job_file[9];
    header_words = job_file[10];
    job_header_base[job] = header_fill;
    job_expected_base[job] = expected_fill;
    $readmemh({folder, "headers.hex"}, header_file);
    for (int i = 0; i < header_words; i++)
      header_memory[header_fill + i] = header_file[i];
    header_fill += header_words;
    $readmemh({folder, "expected.hex"}, expected_file);
    for (int i = 0; i < job_beats[job]; i++)
      expected_memory[expected_fill + i] = expected_file[i];
    expected_fill += job_beats[job];
    job_count++;

    // the bench's stimulus against the model's first and last beats
    $readmemh({folder, "tile_sample.hex"}, sample_file);
    for (int i = 0; i < SAMPLE_BEATS; i++) begin
      if (sample_file[i][255:0] !== tile_data(job, 0, 0, 0, 0, i) || sample_file[i][256] !== 1'b0)
        fail($sformatf("case %s: tile beat %0d differs from the model", name, i));
      if (sample_file[SAMPLE_BEATS + i][255:0] !== tile_data(job, job_images[job] - 1, job_tiles[job] - 1,
                                                            job_passes[job] - 1, job_groups[job] - 1,
                                                            TILE_BEATS - SAMPLE_BEATS + i)
          || sample_file[SAMPLE_BEATS + i][256] !== (i == SAMPLE_BEATS - 1))
        fail($sformatf("case %s: last tile beats differ from the model", name));
    end
    $readmemh({folder, "weight_sample.hex"}, sample_file);
    weight_position = '{job: job, default: 0};
    for (int i = 0; i < SAMPLE_BEATS; i++) begin
      beat = weight_beat(weight_position);
      if (sample_file[i][258:0] !== beat)
        fail($sformatf("case %s: weight beat %0d differs from the model", name, i));
      void'(weight_step(weight_position));
    end
    weight_position = '{job: job, image: job_images[job] - 1, tile: job_tiles[job] - 1,
                        pass_index: job_passes[job] - 1, default: 0};
    seen = 0;
    do begin
      ring[seen % SAMPLE_BEATS] = weight_position;
      seen++;
    end while (weight_step(weight_position) && weight_position.job == job);
    for (int i = 0; i < SAMPLE_BEATS; i++) begin
      beat = weight_beat(ring[(seen + i) % SAMPLE_BEATS]);
      if (sample_file[SAMPLE_BEATS + i][258:0] !== beat)
        fail($sformatf("case %s: last weight beats differ from the model", name));
    end
    load_pending = 0;
    end
  end

  task automatic queue_add(input string name);
    load_name = name;
    load_pending = 1;
    wait (!load_pending);
  endtask

  // tile source
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_RUN = 1;
  localparam int SOURCE_FINISH_PACKET = 2;

  int tile_state = SOURCE_IDLE;
  tile_position_t tile_position;
  bit tile_exhausted = 0;
  bit tile_pending = 0;
  bit tile_rewind = 0;
  int tile_command = -1;
  int tile_stall_percent = 0;
  longint tile_taken = 0;
  longint tile_sent = 0;
  int tile_bad_last_at = -1;
  int tile_pause_at = -1;
  int tile_pause_length = 0;
  bit tile_seeded = 0;

  always @(posedge bench_clk) begin
    if (!tile_seeded) begin
      void'($urandom(seed + 11));
      tile_seeded = 1;
    end
    if (tile_pending) begin
      tile_pending = 0;
      tile_taken++;
      tile_sent++;
      if (tile_state == SOURCE_FINISH_PACKET && tile_tlast)
        tile_state = SOURCE_IDLE;
      tile_exhausted = !tile_step(tile_position);
      tile_tvalid = 0;
    end
    if (tile_rewind) begin
      tile_rewind = 0;
      tile_position = '{default: 0};
      tile_exhausted = (job_count == 0);
      tile_sent = 0;
      tile_tvalid = 0;
    end
    if (tile_command >= 0) begin
      tile_state = tile_command;
      tile_command = -1;
      if (tile_state == SOURCE_IDLE)
        tile_tvalid = 0;
    end
    if (tile_pause_at >= 0 && tile_sent == tile_pause_at && tile_pause_length > 0)
      tile_pause_length--;
    else if (tile_state != SOURCE_IDLE && !tile_exhausted && !tile_tvalid
             && $urandom_range(99) >= tile_stall_percent) begin
      tile_tdata = tile_data(tile_position.job, tile_position.image, tile_position.tile,
                             tile_position.pass_index, tile_position.group, tile_position.beat);
      tile_tlast = (tile_position.beat == TILE_BEATS - 1);
      if (tile_bad_last_at >= 0 && tile_sent == tile_bad_last_at)
        tile_tlast = !tile_tlast;
      tile_tvalid = 1;
    end
    tile_pending = tile_tvalid && tile_tready;
  end

  // weight source
  int weight_state = SOURCE_IDLE;
  weight_position_t weight_position;
  bit weight_exhausted = 0;
  bit weight_pending = 0;
  bit weight_rewind = 0;
  int weight_command = -1;
  int weight_stall_percent = 0;
  longint weight_taken = 0;
  longint weight_sent = 0;
  int weight_stray_at = -1;
  bit weight_stray = 0;
  bit weight_seeded = 0;

  always @(posedge bench_clk) begin
    if (!weight_seeded) begin
      void'($urandom(seed + 23));
      weight_seeded = 1;
    end
    if (weight_pending) begin
      weight_pending = 0;
      weight_taken++;
      if (weight_stray) begin
        weight_stray = 0;
        weight_stray_at = -1;
      end
      else begin
        weight_sent++;
        if (weight_state == SOURCE_FINISH_PACKET && wgt_tlast)
          weight_state = SOURCE_IDLE;
        weight_exhausted = !weight_step(weight_position);
      end
      wgt_tvalid = 0;
    end
    if (weight_rewind) begin
      weight_rewind = 0;
      weight_position = '{default: 0};
      weight_exhausted = (job_count == 0);
      weight_sent = 0;
      wgt_tvalid = 0;
    end
    if (weight_command >= 0) begin
      weight_state = weight_command;
      weight_command = -1;
      if (weight_state == SOURCE_IDLE)
        wgt_tvalid = 0;
    end
    if (weight_state != SOURCE_IDLE && !weight_exhausted && !wgt_tvalid
        && $urandom_range(99) >= weight_stall_percent) begin
      if (weight_stray_at >= 0 && weight_sent == weight_stray_at) begin
        weight_stray = 1;
        wgt_tdata = {8{mix(seed ^ 32'h5354)}};
        wgt_tdest = weight_position.branch[1:0] + 2'd2;
        wgt_tlast = 1;
      end
      else
        {wgt_tdest, wgt_tlast, wgt_tdata} = weight_beat(weight_position);
      wgt_tvalid = 1;
    end
    weight_pending = wgt_tvalid && wgt_tready;
  end

  // results sink and checker
  int sink_index = 0;
  int sink_total = 0;
  bit sink_rewind = 0;
  int ready_percent = 100;
  int hold_left = 0;
  int hold_at_index = -1;
  int hold_length = 0;
  bit sink_seeded = 0;
  bit res_was_waiting = 0;
  logic [129:0] res_held = '0;

  function automatic string beat_place(input int index);
    int job;
    int local_index;
    int per_image;
    int pool_beats;
    int image;
    int rest;
    job = 0;
    while (job + 1 < job_count && index >= job_expected_base[job + 1])
      job++;
    local_index = index - job_expected_base[job];
    pool_beats = (4 * job_groups[job] + 15) / 16;
    per_image = job_tiles[job] * job_passes[job] * 128 + pool_beats;
    image = local_index / per_image;
    rest = local_index % per_image;
    if (rest >= job_tiles[job] * job_passes[job] * 128)
      return $sformatf("beat %0d (case %s, image %0d, pooled means beat %0d)", index, job_name[job], image,
                       rest - job_tiles[job] * job_passes[job] * 128);
    return $sformatf("beat %0d (case %s, image %0d, tile %0d, pass %0d, pixel %0d, branches %0d and %0d)",
                     index, job_name[job], image, rest / (128 * job_passes[job]),
                     (rest / 128) % job_passes[job], (rest % 128) / 2, 2 * (rest % 2), 2 * (rest % 2) + 1);
  endfunction

  function automatic logic [127:0] column_mask();
    logic [127:0] mask;
    mask = '0;
    for (int c = 0; c < columns; c++) begin
      mask[8 * c +: 8] = 8'hff;
      mask[64 + 8 * c +: 8] = 8'hff;
    end
    return mask;
  endfunction

  // bytes of a beat that carry results or means
  function automatic logic [127:0] value_mask(input int index, input logic user);
    logic [127:0] mask;
    int job;
    int per_image;
    int results_per_image;
    int means_beat;
    if (!user)
      return column_mask();
    if (index >= sink_total)
      return '1;
    job = 0;
    while (job + 1 < job_count && index >= job_expected_base[job + 1])
      job++;
    results_per_image = job_tiles[job] * job_passes[job] * 128;
    per_image = results_per_image + (4 * job_groups[job] + 15) / 16;
    means_beat = (index - job_expected_base[job]) % per_image - results_per_image;
    mask = '0;
    for (int i = 0; i < 16; i++)
      if (16 * means_beat + i < 4 * job_groups[job])
        mask[8 * i +: 8] = 8'hff;
    return mask;
  endfunction

  // symmetric INT8, so -128 never leaves on res_
  longint values_judged = 0;

  function automatic int lowest_byte(input logic [127:0] data, input logic [127:0] mask);
    for (int i = 0; i < 16; i++)
      if (mask[8 * i] && data[8 * i +: 8] === 8'h80)
        return i;
    return -1;
  endfunction

  always @(posedge bench_clk) begin
    logic [131:0] expected;
    logic [127:0] expected_data;
    logic [127:0] mask;
    int lowest;
    if (!sink_seeded) begin
      void'($urandom(seed + 37));
      sink_seeded = 1;
    end
    if (sink_rewind) begin
      sink_rewind = 0;
      sink_index = 0;
      sink_total = expected_fill;
    end
    if (reset_seen && core_low_run == 0 && core_high_run > 1 && res_was_waiting
        && (!res_tvalid || {res_tuser, res_tlast, res_tdata} !== res_held))
      fail("res_ changed or dropped a beat before it was accepted");
    if (hold_at_index >= 0 && sink_index == hold_at_index) begin
      hold_left = hold_length;
      hold_at_index = -1;
    end
    if (hold_left > 0) begin
      hold_left--;
      res_tready = 0;
    end
    else
      res_tready = ($urandom_range(99) < ready_percent);
    if (reset_seen && res_tvalid && res_tready) begin
      mask = value_mask(sink_index, res_tuser);
      lowest = lowest_byte(res_tdata, mask);
      for (int i = 0; i < 16; i++)
        values_judged += mask[8 * i];
      if (lowest >= 0)
        fail($sformatf("-128 in byte %0d of %s: data %h", lowest, beat_place(sink_index), res_tdata));
      if (sink_index >= sink_total)
        fail($sformatf("unexpected results beat %0d: data %h last %b user %b", sink_index, res_tdata, res_tlast,
                       res_tuser));
      else begin
        expected = expected_memory[sink_index];
        expected_data = expected[129] ? expected[127:0] : expected[127:0] & column_mask();
        if (res_tdata !== expected_data || res_tlast !== expected[128] || res_tuser !== expected[129])
          fail($sformatf("results %s: expected data %h last %b user %b, seen data %h last %b user %b",
                         beat_place(sink_index), expected_data, expected[128], expected[129], res_tdata,
                         res_tlast, res_tuser));
      end
      sink_index++;
    end
    res_was_waiting = res_tvalid && !res_tready;
    res_held = {res_tuser, res_tlast, res_tdata};
  end

  // port checks in the core domain
  always @(posedge bench_clk) begin
    if (reset_seen) begin
      if (core_ports_closed() && (tile_tready || wgt_tready || res_tvalid))
        fail($sformatf("a core port is open in core reset (low %0d, high %0d edges): tile_tready %b wgt_tready %b res_tvalid %b",
                       core_low_run, core_high_run, tile_tready, wgt_tready, res_tvalid));
    end
  end

  bit outputs_checked = 0;

  always @(posedge bench_clk) begin
    if (outputs_checked) begin
      if ($isunknown({tile_tready, wgt_tready, res_tvalid, res_tlast, res_tuser, csr_irq}))
        fail("a control output of the stream ports or csr_irq is unknown");
      if ($isunknown(res_tdata))
        fail("res_tdata is unknown");
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp}))
        fail("an AXI4-Lite control output is unknown");
      if ($isunknown(csr_rdata))
        fail("csr_rdata is unknown");
      if ($isunknown(scan_out))
        fail("scan_out is unknown");
    end
  end

  // AXI4-Lite slave rules, at the control clock
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  bit b_was_waiting = 0;
  bit r_was_waiting = 0;
  logic [1:0] b_held = 0;
  logic [33:0] r_held = 0;
  longint write_accepted_core_cycle = 0;
  event write_accepted;

  // monitors sample half a cycle after the drivers, so that they see this cycle's inputs
  // While ctl_phase is stuck in a control reset the bench cannot know the ctl_clk edges, so these
  // checks rest until the divider has realigned.
  bit control_checks_paused = 0;

  always @(negedge ctl_bench_clk) begin
    bit closing_write;
    if (reset_seen && !control_checks_paused) begin
      if (ctl_low_run > 0) begin
        write_addresses = 0;
        write_data = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
        b_was_waiting = 0;
        r_was_waiting = 0;
      end
      if (control_ports_closed() && (csr_awready || csr_wready || csr_arready))
        fail($sformatf("an AXI4-Lite ready is high in control reset (low %0d, high %0d edges)", ctl_low_run,
                       ctl_high_run));
      if (ctl_low_run >= CONTROL_PORTS_RISE && (csr_bvalid || csr_rvalid || csr_irq))
        fail("csr_bvalid, csr_rvalid or csr_irq is high in control reset");
      if (ctl_low_run == 0 && b_was_waiting && (!csr_bvalid || csr_bresp !== b_held))
        fail("the write response changed before it was accepted");
      if (ctl_low_run == 0 && r_was_waiting && (!csr_rvalid || {csr_rresp, csr_rdata} !== r_held))
        fail("the read response changed before it was accepted");
      if (csr_bvalid && ctl_low_run == 0
          && write_responses >= (write_addresses < write_data ? write_addresses : write_data))
        fail("csr_bvalid without an accepted write");
      if (csr_rvalid && read_responses >= read_addresses && ctl_low_run == 0)
        fail("csr_rvalid without an accepted read address");
      if (csr_bvalid && csr_bresp !== 2'b00)
        fail($sformatf("write response %b is not OKAY", csr_bresp));
      if (csr_rvalid && csr_rresp !== 2'b00)
        fail($sformatf("read response %b is not OKAY", csr_rresp));
      closing_write = 0;
      if (csr_awvalid && csr_awready) begin
        write_addresses++;
        closing_write = write_addresses <= write_data;
      end
      if (csr_wvalid && csr_wready) begin
        write_data++;
        closing_write = closing_write || write_data <= write_addresses;
      end
      if (closing_write) begin
        if (core_writes_closed())
          fail("an AXI4-Lite write was accepted while the core is in reset");
        write_accepted_core_cycle = core_cycle;
        -> write_accepted;
      end
      if (csr_bvalid && csr_bready)
        write_responses++;
      if (csr_arvalid && csr_arready)
        read_addresses++;
      if (csr_rvalid && csr_rready)
        read_responses++;
      b_was_waiting = csr_bvalid && !csr_bready;
      r_was_waiting = csr_rvalid && !csr_rready;
      b_held = csr_bresp;
      r_held = {csr_rresp, csr_rdata};
    end
  end

  // AXI4-Lite master
  localparam int CSR_TIMEOUT = 4000;

  // The master is reset through its own two-stage synchroniser, so it drops a request two
  // control edges after the reset input falls, as a master in another block would.
  function automatic bit master_reset();
    return ctl_low_run >= 2;
  endfunction

  // The master runs as one process that serves requests, because the simulator copies a task's
  // body into every place that calls it, and hundreds of register accesses would bloat the build.
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [11:0] request_second_address;
  logic [31:0] request_second_data;
  bit request_pair = 0;
  bit request_write = 0;
  bit request_pending = 0;
  bit request_accepted = 0;

  // The master offers a write's address and data together or either one up to three cycles
  // ahead of the other, and may wait up to two cycles before it takes a response, unless
  // response_prompt asks it to take the response in the first cycle.
  bit master_seeded = 0;
  bit response_prompt = 0;

  initial begin : csr_master
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int response_delay;
    int order;
    int waited;
    forever begin
      wait (request_pending);
      if (!master_seeded) begin
        void'($urandom(seed + 41));
        master_seeded = 1;
      end
      request_accepted = 0;
      order = $urandom_range(9);
      address_delay = (order >= 8) ? $urandom_range(1, 3) : 0;
      data_delay = (order == 6 || order == 7) ? $urandom_range(1, 3) : 0;
      response_delay = ($urandom_range(3) == 0) ? $urandom_range(1, 2) : 0;
      if (response_prompt)
        response_delay = 0;
      @(posedge ctl_bench_clk);
      if (master_reset()) begin
        request_pending = 0;
        continue;
      end
      if (request_write && request_pair) begin
        // The data of two writes go first, and the first address follows the second data by a
        // cycle, so that a slave that holds the first data must refuse the second.
        bit address_fire;
        bit data_fire;
        bit response_fire;
        int data_step;
        int address_step;
        bit address_due;
        int responses;
        csr_wdata = request_data;
        csr_wstrb = 4'hf;
        csr_wvalid = 1;
        csr_bready = 1;
        data_step = 0;
        address_step = 0;
        address_due = 0;
        responses = 0;
        waited = 0;
        while (responses < 2 && !master_reset() && waited <= CSR_TIMEOUT) begin
          if (address_due) begin
            csr_awaddr = request_address;
            csr_awvalid = 1;
            address_step = 1;
            address_due = 0;
          end
          data_fire = csr_wvalid && csr_wready;
          address_fire = csr_awvalid && csr_awready;
          response_fire = csr_bvalid && csr_bready;
          @(posedge ctl_bench_clk);
          waited++;
          if (response_fire)
            responses++;
          if (data_fire && data_step == 0) begin
            data_step = 1;
            csr_wdata = request_second_data;
            address_due = 1;
          end
          else if (data_fire) begin
            data_step = 2;
            csr_wvalid = 0;
          end
          if (address_fire && address_step == 1) begin
            address_step = 2;
            csr_awaddr = request_second_address;
          end
          else if (address_fire) begin
            address_step = 3;
            csr_awvalid = 0;
          end
        end
        csr_awvalid = 0;
        csr_wvalid = 0;
        csr_bready = 0;
        if (waited > CSR_TIMEOUT)
          fail($sformatf("pair of writes to %h and %h not completed", request_address, request_second_address));
        request_accepted = (responses == 2);
      end
      else if (request_write) begin
        csr_awaddr = request_address;
        csr_wdata = request_data;
        csr_wstrb = 4'hf;
        address_done = 0;
        data_done = 0;
        waited = 0;
        forever begin
          if (!address_done && address_delay == 0)
            csr_awvalid = 1;
          if (!data_done && data_delay == 0)
            csr_wvalid = 1;
          if (csr_awvalid && csr_awready)
            address_done = 1;
          if (csr_wvalid && csr_wready)
            data_done = 1;
          @(posedge ctl_bench_clk);
          waited++;
          if (address_delay > 0)
            address_delay--;
          if (data_delay > 0)
            data_delay--;
          if (address_done)
            csr_awvalid = 0;
          if (data_done)
            csr_wvalid = 0;
          if (master_reset() || address_done && data_done || waited > CSR_TIMEOUT)
            break;
        end
        csr_awvalid = 0;
        csr_wvalid = 0;
        if (waited > CSR_TIMEOUT)
          fail($sformatf("write of %h to %h not accepted", request_data, request_address));
        if (!master_reset() && address_done && data_done) begin
          repeat (response_delay) @(posedge ctl_bench_clk);
          csr_bready = 1;
          waited = 0;
          while (!csr_bvalid && !master_reset() && waited <= CSR_TIMEOUT) begin
            @(posedge ctl_bench_clk);
            waited++;
          end
          if (waited > CSR_TIMEOUT)
            fail($sformatf("no response to the write of %h to %h", request_data, request_address));
          else if (!master_reset()) begin
            @(posedge ctl_bench_clk);
            request_accepted = 1;
          end
          csr_bready = 0;
        end
      end
      else begin
        csr_araddr = request_address;
        csr_arvalid = 1;
        waited = 0;
        while (!csr_arready && !master_reset() && waited <= CSR_TIMEOUT) begin
          @(posedge ctl_bench_clk);
          waited++;
        end
        if (!master_reset() && waited <= CSR_TIMEOUT)
          @(posedge ctl_bench_clk);
        csr_arvalid = 0;
        if (waited > CSR_TIMEOUT)
          fail($sformatf("read of %h not accepted", request_address));
        if (!master_reset() && waited <= CSR_TIMEOUT) begin
          repeat (response_delay) @(posedge ctl_bench_clk);
          csr_rready = 1;
          waited = 0;
          while (!csr_rvalid && !master_reset() && waited <= CSR_TIMEOUT) begin
            @(posedge ctl_bench_clk);
            waited++;
          end
          if (waited > CSR_TIMEOUT)
            fail($sformatf("no response to the read of %h", request_address));
          else if (!master_reset()) begin
            request_data = csr_rdata;
            @(posedge ctl_bench_clk);
            request_accepted = 1;
          end
          csr_rready = 0;
        end
      end
      request_pending = 0;
    end
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output bit accepted);
    wait (!request_pending);
    request_address = address;
    request_data = data;
    request_write = 1;
    request_pair = 0;
    request_pending = 1;
    wait (!request_pending);
    accepted = request_accepted;
  endtask

  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                            input logic [11:0] second_address, input logic [31:0] second_data);
    wait (!request_pending);
    request_address = first_address;
    request_data = first_data;
    request_second_address = second_address;
    request_second_data = second_data;
    request_write = 1;
    request_pair = 1;
    request_pending = 1;
    wait (!request_pending);
    if (!request_accepted)
      fail($sformatf("pair of writes to %h and %h was not completed", first_address, second_address));
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output bit accepted);
    wait (!request_pending);
    request_address = address;
    request_write = 0;
    request_pair = 0;
    request_pending = 1;
    wait (!request_pending);
    accepted = request_accepted;
    data = accepted ? request_data : 'x;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit accepted;
    csr_write(address, data, accepted);
    if (!accepted)
      fail($sformatf("write of %h to %h was not completed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit accepted;
    csr_read(address, data, accepted);
    if (!accepted)
      fail($sformatf("read of %h was not completed", address));
  endtask

  // timing helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic control_cycles(input int count);
    repeat (count) @(posedge ctl_bench_clk);
  endtask

  // resets change between edges, never at one
  task automatic between_edges();
    #((0.05 + 0.4 * $urandom_range(1000) / 1000.0) * period_ns);
  endtask

  task automatic reset_pulse(input bit core, input bit control, input int length);
    @(posedge bench_clk);
    between_edges();
    if (core)
      core_rst_n = 0;
    if (control)
      ctl_rst_n = 0;
    repeat (length) @(posedge bench_clk);
    between_edges();
    if (core)
      core_rst_n = 1;
    if (control)
      ctl_rst_n = 1;
  endtask

  task automatic reset_minimum(input bit core, input bit control);
    if (core && control)
      reset_pulse(1, 1, BOTH_RESET_CYCLES);
    else if (core)
      reset_pulse(1, 0, CORE_RESET_CYCLES);
    else
      reset_pulse(0, 1, CONTROL_RESET_CYCLES);
  endtask

  // stream control
  task automatic streams_stop();
    tile_command = SOURCE_IDLE;
    weight_command = SOURCE_IDLE;
    core_cycles(2);
  endtask

  task automatic streams_rewind();
    tile_command = SOURCE_IDLE;
    weight_command = SOURCE_IDLE;
    tile_rewind = 1;
    weight_rewind = 1;
    sink_rewind = 1;
    core_cycles(2);
  endtask

  task automatic streams_go();
    tile_command = SOURCE_RUN;
    weight_command = SOURCE_RUN;
  endtask

  task automatic stalls(input int tile_percent, input int weight_percent, input int ready);
    tile_stall_percent = tile_percent;
    weight_stall_percent = weight_percent;
    ready_percent = ready;
  endtask

  // jobs
  // Like the register master, the longer procedures below run as processes that serve requests.
  int configure_job;
  bit configure_pending = 0;

  initial begin : configure_service
    forever begin
      wait (configure_pending);
      write_register(GROUPS, job_groups[configure_job]);
      write_register(PASSES, job_passes[configure_job]);
      write_register(TILES, job_tiles[configure_job]);
      write_register(IMAGES, job_images[configure_job]);
      write_register(RATES, job_rates[configure_job]);
      write_register(MODES, job_modes[configure_job]);
      write_register(POOL_RECIP, job_recip[configure_job]);
      configure_pending = 0;
    end
  end

  task automatic configure(input int job);
    wait (!configure_pending);
    configure_job = job;
    configure_pending = 1;
    wait (!configure_pending);
  endtask

  function automatic longint job_cycle_budget();
    longint budget;
    budget = 20000;
    for (int job = 0; job < job_count; job++)
      budget += longint'(job_groups[job]) * job_passes[job] * job_tiles[job] * job_images[job] * 1400
                + 4000 * job_images[job];
    return budget;
  endfunction

  longint results_budget;
  bit results_pending = 0;

  initial begin : results_service
    longint start;
    forever begin
      wait (results_pending);
      start = core_cycle;
      while (sink_index < sink_total && core_cycle - start <= results_budget)
        @(posedge bench_clk);
      if (sink_index < sink_total)
        fail($sformatf("results stopped at %s, %0d of %0d beats seen after %0d cycles", beat_place(sink_index),
                       sink_index, sink_total, results_budget));
      results_pending = 0;
    end
  end

  task automatic wait_results(input longint budget);
    wait (!results_pending);
    results_budget = budget;
    results_pending = 1;
    wait (!results_pending);
  endtask

  int status_bit;
  logic status_value;
  longint status_budget;
  string status_what;
  bit status_pending = 0;

  initial begin : status_service
    logic [31:0] status;
    longint start;
    bit finished;
    forever begin
      wait (status_pending);
      start = core_cycle;
      finished = 0;
      while (!finished) begin
        read_register(STATUS, status);
        if (status[status_bit] === status_value)
          finished = 1;
        else if (core_cycle - start > status_budget) begin
          fail($sformatf("%s: STATUS bit %0d did not become %b (STATUS %h)", status_what, status_bit,
                         status_value, status));
          finished = 1;
        end
        else
          control_cycles(8);
      end
      status_pending = 0;
    end
  end

  task automatic wait_status(input int bit_index, input logic value, input longint budget, input string what);
    wait (!status_pending);
    status_bit = bit_index;
    status_value = value;
    status_budget = budget;
    status_what = what;
    status_pending = 1;
    wait (!status_pending);
  endtask

  logic [11:0] expect_address;
  logic [31:0] expect_mask;
  logic [31:0] expect_value;
  string expect_what;
  bit expect_pending = 0;

  initial begin : expect_service
    logic [31:0] data;
    forever begin
      wait (expect_pending);
      read_register(expect_address, data);
      if ((data & expect_mask) !== (expect_value & expect_mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", expect_what, expect_address, data,
                       expect_value, expect_mask));
      expect_pending = 0;
    end
  end

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    wait (!expect_pending);
    expect_address = address;
    expect_mask = mask;
    expect_value = value;
    expect_what = what;
    expect_pending = 1;
    wait (!expect_pending);
  endtask

  string finish_what;
  bit finish_pending = 0;

  initial begin : finish_service
    logic [31:0] status;
    forever begin
      wait (finish_pending);
      wait_results(job_cycle_budget());
      wait_status(BUSY, 0, 20000, finish_what);
      read_register(STATUS, status);
      if (!status[DONE])
        fail($sformatf("%s: DONE is not set after the last results beat (STATUS %h)", finish_what, status));
      if ((status & 32'h5c) != 0)
        fail($sformatf("%s: unexpected error status %h", finish_what, status));
      core_cycles(200);
      if (sink_index != sink_total)
        fail($sformatf("%s: %0d results beats seen, %0d expected", finish_what, sink_index, sink_total));
      if (!tile_exhausted || !weight_exhausted)
        fail($sformatf("%s: the job ended with stream beats unread (tile %0d, weight %0d accepted)", finish_what,
                       tile_sent, weight_sent));
      finish_pending = 0;
    end
  end

  task automatic finish_jobs(input string what);
    wait (!finish_pending);
    finish_what = what;
    finish_pending = 1;
    wait (!finish_pending);
  endtask

  task automatic clear_status();
    write_register(STATUS_CLEAR, STICKY_BITS);
  endtask

  // one or more queued jobs started back to back, the later ones from a pending START
  string queue_what;
  bit queue_pending = 0;

  initial begin : queue_service
    logic [31:0] data;
    forever begin
      wait (queue_pending);
      streams_rewind();
      configure(0);
      write_register(CTRL, 1);
      streams_go();
      for (int job = 1; job < job_count; job++) begin
        wait_status(BUSY, 1, 20000, queue_what);
        expect_register(CTRL, 32'h1, 32'h0, {queue_what, ": START taken"});
        configure(job);
        write_register(CTRL, 1);
        read_register(CTRL, data);
        if (data[0] !== 1'b1 && sink_index < job_expected_base[job])
          fail({queue_what, ": START written during a job was taken before the job ended"});
      end
      finish_jobs(queue_what);
      clear_status();
      expect_register(STATUS, 32'h7f, 32'h0, {queue_what, ": status cleared"});
      queue_pending = 0;
    end
  end

  task automatic run_queue(input string what);
    wait (!queue_pending);
    queue_what = what;
    queue_pending = 1;
    wait (!queue_pending);
  endtask

  task automatic run_case(input string name);
    queue_clear();
    queue_add(name);
    run_queue(name);
  endtask

  task automatic print_performance(input int job, input bit figure, input bit throughput);
    logic [31:0] window;
    logic [31:0] conflict;
    logic [31:0] hold;
    longint channels;
    longint minimum;
    longint per_channel;
    read_register(PERF_WINDOW, window);
    read_register(PERF_CONFLICT, conflict);
    read_register(PERF_IMAGE_HOLD, hold);
    channels = 4 * longint'(job_groups[job]) * job_passes[job] * job_tiles[job] * job_images[job];
    minimum = channels * 144;
    per_channel = (window + channels - 1) / channels;
    note($sformatf("case %s: PERF_WINDOW %0d, PERF_CONFLICT %0d, PERF_IMAGE_HOLD %0d", job_name[job], window,
                   conflict, hold));
    note($sformatf("case %s: %0d cycles per input channel, conflict stalls %0d of %0d cycles (%0.3f%%)", job_name[job],
                   per_channel, conflict, window, 100.0 * conflict / (window == 0 ? 1 : window)));
    if (figure) begin
      $display("FIGURE channel_cycles %0d", per_channel);
      $display("FIGURE conflict_stall_percent %0.3f", 100.0 * conflict / (window == 0 ? 1 : window));
      $display("FIGURE image_hold_cycles %0d", hold);
    end

    // at rates 1, 6, 12 and 18 in 3x3 mode with the streams keeping up, the branches stay in step
    // without a conflict and a channel takes 144 cycles
    if (throughput && per_channel > 144)
      fail($sformatf("%0d cycles per input channel, the specification gives 144", per_channel));
    if (throughput && conflict != 0)
      fail($sformatf("%0d conflict stalls at rates 1, 6, 12 and 18, the specification gives none", conflict));
    if (window < minimum)
      fail($sformatf("PERF_WINDOW %0d is below the %0d cycles that %0d taps a branch take", window, minimum,
                     minimum / 4));
    if (conflict > window)
      fail("PERF_CONFLICT exceeds PERF_WINDOW");
    if (job_images[job] == 1 && hold != 0)
      fail($sformatf("PERF_IMAGE_HOLD is %0d in a job of one image", hold));
  endtask

  // power-on and reset checks
  task automatic power_on();
    logic [31:0] info;
    core_rst_n = 0;
    ctl_rst_n = 0;
    core_cycles(BOTH_RESET_CYCLES + 4);
    between_edges();
    if ($urandom_range(1))
      core_rst_n = 1;
    else
      ctl_rst_n = 1;
    core_cycles($urandom_range(3));
    between_edges();
    core_rst_n = 1;
    ctl_rst_n = 1;
    core_cycles(20);
    outputs_checked = 1;
    read_register(INFO, info);
    columns = info[3:0];
    if (columns < 6 || columns > 8 || info[15:8] != 8'd1 || info[31:16] != 0 || info[7:4] != 0)
      fail($sformatf("INFO reads %h, expected COLUMNS 6 to 8 and revision 1", info));
    if (columns < 6 || columns > 8)
      columns = 8;
    wait_status(CORE_IN_RESET, 0, 200, "power-on");
    expect_register(STATUS, 32'hffffffff, 32'h0, "STATUS after both resets");
  endtask

  task automatic check_reset_values(input string what);
    expect_register(CTRL, 32'hffffffff, 32'h0, {what, ": CTRL"});
    expect_register(IRQ_ENABLE, 32'hffffffff, 32'h0, {what, ": IRQ_ENABLE"});
    expect_register(GROUPS, 32'hffffffff, 32'h1, {what, ": GROUPS"});
    expect_register(PASSES, 32'hffffffff, 32'h1, {what, ": PASSES"});
    expect_register(TILES, 32'hffffffff, 32'h1, {what, ": TILES"});
    expect_register(IMAGES, 32'hffffffff, 32'h1, {what, ": IMAGES"});
    expect_register(RATES, 32'hffffffff, 32'h120c0601, {what, ": RATES"});
    expect_register(MODES, 32'hffffffff, 32'h0, {what, ": MODES"});
    expect_register(POOL_RECIP, 32'hffffffff, 32'h0, {what, ": POOL_RECIP"});
  endtask

  task automatic check_registers();
    write_register(GROUPS, 32'hffffffff);
    write_register(PASSES, 32'hffffffff);
    write_register(TILES, 32'hffffffff);
    write_register(IMAGES, 32'hffffffff);
    write_register(RATES, 32'hffffffff);
    write_register(MODES, 32'hffffffff);
    write_register(POOL_RECIP, 32'hffffffff);
    write_register(IRQ_ENABLE, 32'hffffffff);
    write_register(STATUS, 32'hffffffff);
    write_register(PERF_WINDOW, 32'hffffffff);
    write_register(INFO, 32'hffffffff);
    expect_register(GROUPS, 32'hffffffff, 32'hff, "GROUPS width");
    expect_register(PASSES, 32'hffffffff, 32'hff, "PASSES width");
    expect_register(TILES, 32'hffffffff, 32'hffff, "TILES width");
    expect_register(IMAGES, 32'hffffffff, 32'hff, "IMAGES width");
    expect_register(RATES, 32'hffffffff, 32'h1f1f1f1f, "RATES width");
    expect_register(MODES, 32'hffffffff, 32'hf, "MODES width");
    expect_register(POOL_RECIP, 32'hffffffff, 32'hffffff, "POOL_RECIP width");
    expect_register(IRQ_ENABLE, 32'hffffffff, 32'h7e, "IRQ_ENABLE width");
    expect_register(STATUS, 32'hffffffff, 32'h0, "STATUS is read-only");
    expect_register(PERF_WINDOW, 32'hffffffff, 32'h0, "PERF_WINDOW is read-only");
    expect_register(INFO, 32'hffffff00, 32'h100, "INFO is read-only");
    expect_register(12'h013, 32'hffffffff, 32'hff, "low address bits ignored");
    expect_register(12'h02c, 32'hffffffff, 32'h0, "unlisted address");
    expect_register(12'h040, 32'hffffffff, 32'h0, "unlisted address");
    expect_register(12'hffc, 32'hffffffff, 32'h0, "unlisted address");
    if (csr_irq)
      fail("csr_irq is high with no status bit set");
    write_pair(GROUPS, 32'h5a, PASSES, 32'ha5);
    write_pair(TILES, 32'h1234, POOL_RECIP, 32'h123456);
    expect_register(GROUPS, 32'hffffffff, 32'h5a, "first of two writes with their data ahead");
    expect_register(PASSES, 32'hffffffff, 32'ha5, "second of two writes with their data ahead");
    expect_register(TILES, 32'hffffffff, 32'h1234, "first of two writes with their data ahead");
    expect_register(POOL_RECIP, 32'hffffffff, 32'h123456, "second of two writes with their data ahead");
    write_register(IRQ_ENABLE, 0);
    write_register(GROUPS, 1);
    write_register(PASSES, 1);
    write_register(TILES, 1);
    write_register(IMAGES, 1);
    write_register(RATES, 32'h120c0601);
    write_register(MODES, 0);
    write_register(POOL_RECIP, 0);
  endtask

  // a refused job takes START, sets ERR_CONFIG and DONE, and reads no stream
  task automatic refuse(input logic [11:0] address, input logic [31:0] value, input logic [31:0] restore);
    logic [31:0] window;
    longint tile_before;
    longint weight_before;
    string what;
    what = $sformatf("refused job (register %h = %0d)", address, value);
    read_register(PERF_WINDOW, window);
    tile_before = tile_taken;
    weight_before = weight_taken;
    write_register(address, value);
    write_register(CTRL, 1);
    wait_status(DONE, 1, 4000, what);
    expect_register(STATUS, 32'h7f, 32'h12, what);
    expect_register(CTRL, 32'h1, 32'h0, {what, ": START taken"});
    expect_register(PERF_WINDOW, 32'hffffffff, window, {what, ": PERF_WINDOW kept"});
    control_cycles(4);
    if (!csr_irq)
      fail({what, ": csr_irq is low with ERR_CONFIG enabled"});

    // the port queues hold two beats each for the next job
    if (tile_taken - tile_before > 2 || weight_taken - weight_before > 2)
      fail($sformatf("%s: a stream was read (%0d tile and %0d weight beats taken)", what, tile_taken - tile_before,
                     weight_taken - weight_before));
    clear_status();
    control_cycles(4);
    if (csr_irq)
      fail({what, ": csr_irq stays high after the status was cleared"});
    write_register(address, restore);
  endtask

  task automatic refusals();
    queue_clear();
    queue_add("small");
    streams_rewind();
    configure(0);
    streams_go();
    write_register(IRQ_ENABLE, 32'h10);
    refuse(GROUPS, 0, 1);
    refuse(GROUPS, 129, 1);
    refuse(PASSES, 0, 1);
    refuse(TILES, 0, 1);
    refuse(IMAGES, 0, 1);
    refuse(RATES, 32'h120c0600, job_rates[0]);
    refuse(RATES, 32'h130c0601, job_rates[0]);
    write_register(MODES, 32'h1);
    refuse(RATES, 32'h120c0600, job_rates[0]);
    write_register(MODES, job_modes[0]);
    write_register(IRQ_ENABLE, 0);

    // the beats offered during the refusals belong to the next job
    write_register(CTRL, 1);
    finish_jobs("job after the refusals");
    clear_status();
  endtask

  // core edges of the last write response and the last results beat
  longint response_edge = 0;
  longint last_beat_edge = 0;

  always @(negedge bench_clk) begin
    if (csr_bvalid && csr_bready && phase_state)
      response_edge = core_cycle + 1;
    if (res_tvalid && res_tready)
      last_beat_edge = core_cycle + 1;
  end

  // A STATUS read after the write response of a STATUS_CLEAR returns the cleared bits unless an
  // event set one again. The last results beat is held and transferred at the edge of that
  // response or up to five edges later, so DONE is set again after the response and must read 1.
  // The response is taken at once, so that it lands at the edge after which the core can first
  // act on the clear, and a clear acted on twice loses the DONE of offset 0.
  task automatic clear_before_done(input int offset);
    string what;
    what = $sformatf("last results beat %0d cycles after a STATUS_CLEAR response", offset);
    queue_clear();
    queue_add("small");
    hold_at_index = job_beats[0] - 1;
    hold_length = 1000000;
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    wait (sink_index == sink_total - 1 && hold_left > 0);
    core_cycles(4);
    response_prompt = 1;
    fork
      write_register(STATUS_CLEAR, STICKY_BITS);
      begin
        // a beat released in a cycle is transferred at the second edge after it
        do
          @(negedge bench_clk);
        while (!(csr_bvalid && csr_bready && !phase_state));
        repeat (offset)
          @(negedge bench_clk);
        hold_left = 0;
      end
    join
    response_prompt = 0;
    wait_results(400);

    // the sink counts a beat in the cycle before the edge that transfers it
    core_cycles(2);
    if (last_beat_edge - response_edge != offset)
      fail($sformatf("%s: the beat was transferred %0d edges after the response", what,
                     last_beat_edge - response_edge));
    wait_status(BUSY, 0, 400, what);
    expect_register(STATUS, 32'h7f, 32'h2, what);
    clear_status();
  endtask

  task automatic interrupt_on_done();
    queue_clear();
    queue_add("small");
    streams_rewind();
    configure(0);
    write_register(IRQ_ENABLE, 32'h2);
    if (csr_irq)
      fail("csr_irq is high before the job");
    write_register(CTRL, 1);
    streams_go();
    finish_jobs("interrupt on DONE");
    control_cycles(4);
    if (!csr_irq)
      fail("csr_irq is low with DONE set and enabled");
    write_register(IRQ_ENABLE, 32'h0);
    control_cycles(4);
    if (csr_irq)
      fail("csr_irq is high with DONE disabled");
    clear_status();
  endtask

  // tests
  task automatic test_workload();
    run_case("workload");
    print_performance(0, 1, 1);
  endtask

  // results and means on and around the bounds of symmetric INT8
  task automatic test_bound();
    run_case("bound");
  endtask

  task automatic test_modes();
    check_reset_values("after power-on");
    check_registers();
    queue_clear();
    queue_add("mixed");
    queue_add("edge");
    run_queue("mixed then edge, second START pending");
    print_performance(1, 0, 0);
    run_case("conflict");
    print_performance(0, 0, 0);
    run_case("pointwise");

    // branch 3 in 3x3 mode ends each pass well after the others, so its header for pass n+2
    // already waits at the partition when the last requantizations of pass n use that half
    run_case("lagging");
    refusals();
    interrupt_on_done();
    for (int offset = 0; offset < clear_offsets; offset++)
      clear_before_done(offset);
    queue_clear();
    queue_add("passes");
    queue_add("small");
    run_queue("33 passes then a job from a pending START");
    test_bound();
  endtask

  task automatic test_channels();
    run_case("channels");
    print_performance(0, 0, 1);
  endtask

  // res_tready is held low from the last pixels of the first image to past its means, while the
  // second image's tiles arrive, and the tile source pauses before the first image's last group,
  // so that the second image's first beat finds its slot free. A control reset during the second
  // image leaves the job, its DONE flag and the counters alone.
  task automatic test_images();
    queue_clear();
    queue_add("images");
    hold_at_index = job_beats[0] / job_images[0] - 30;
    hold_length = 3000;
    tile_pause_at = TILE_BEATS * (job_groups[0] - 1);
    tile_pause_length = 1500;
    streams_rewind();
    configure(0);
    write_register(IRQ_ENABLE, 32'h2);
    write_register(CTRL, 1);
    streams_go();
    wait (sink_index >= job_beats[0] / job_images[0] + 1);
    reset_minimum(0, 1);
    check_reset_values("after a control reset in a job");
    write_register(IRQ_ENABLE, 32'h2);
    finish_jobs("two images");
    print_performance(0, 0, 0);
    tile_pause_at = -1;
    clear_status();
  endtask

  task automatic test_stalls();
    stalls(35, 35, 60);
    hold_at_index = 60;
    hold_length = 4000;
    run_case("stalls");
    stalls(60, 20, 30);
    hold_at_index = 200;
    hold_length = 2500;
    run_case("stalls_mixed");
    stalls(0, 0, 100);
  endtask

  task automatic recover_after_core_reset(input string what, input bit core_only);
    logic [31:0] status;
    wait_status(CORE_IN_RESET, 0, 400, what);
    read_register(STATUS, status);
    if (status[4:0] != 0 || (core_only && !status[ERR_CORE_RESET]))
      fail($sformatf("%s: STATUS %h after a core reset, expected ERR_CORE_RESET and bits 0 to 4 clear", what,
                     status));
    expect_register(CTRL, 32'h1, 32'h0, {what, ": no START pending after a core reset"});
    expect_register(PERF_WINDOW, 32'hffffffff, 32'h0, {what, ": PERF_WINDOW cleared by the core reset"});
    expect_register(PERF_CONFLICT, 32'hffffffff, 32'h0, {what, ": PERF_CONFLICT cleared by the core reset"});
    expect_register(PERF_IMAGE_HOLD, 32'hffffffff, 32'h0, {what, ": PERF_IMAGE_HOLD cleared by the core reset"});
    clear_status();
  endtask

  // the sources drop their beats only once the core is in reset
  task automatic core_reset_and_stop(input bit control, input int length);
    fork
      reset_pulse(1, control, length);
      begin
        wait (core_rst_n == 0);
        core_cycles(CORE_PORTS_FALL + 1);
        streams_stop();
      end
    join
  endtask

  task automatic misplaced_tile_last(input int beat);
    logic [31:0] status;
    string what;
    what = $sformatf("tile_tlast inverted on tile beat %0d", beat);
    queue_clear();
    queue_add("mixed");
    streams_rewind();
    tile_bad_last_at = beat;
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    wait_results(job_cycle_budget());
    wait_status(BUSY, 0, 20000, what);
    read_register(STATUS, status);
    if (status[6:0] !== 7'b0001010)
      fail($sformatf("%s: STATUS %h, expected DONE and ERR_TILE_LAST", what, status));
    tile_bad_last_at = -1;
    clear_status();
  endtask

  // ctl_phase stuck high through a whole control reset must not stop ctl_clk, so the control
  // logic is still reset. The divider then runs free in a phase that the bench does not know, which
  // the register accesses tolerate because the bench changes their inputs in mid-cycle and holds
  // them for two cycles. A second control reset with a regular ctl_phase realigns it.
  task automatic phase_stuck_in_control_reset();
    write_register(GROUPS, 5);
    write_register(MODES, 3);
    write_register(IRQ_ENABLE, 32'h2);
    control_checks_paused = 1;
    @(posedge bench_clk);
    phase_disturb = !phase_state;
    between_edges();
    ctl_rst_n = 0;
    repeat (3 * CONTROL_RESET_CYCLES) begin
      @(posedge bench_clk);
      phase_disturb = !phase_state;
    end
    between_edges();
    ctl_rst_n = 1;
    repeat (CONTROL_RESET_CYCLES) begin
      @(posedge bench_clk);
      phase_disturb = !phase_state;
    end
    @(posedge bench_clk);
    phase_disturb = 0;
    core_cycles(8);
    check_reset_values("control reset with ctl_phase stuck high");
    expect_register(STATUS, 32'h40, 32'h40, "ERR_PHASE after ctl_phase stuck past a control reset");
    reset_minimum(0, 1);
    core_cycles(2 * CONTROL_RESET_CYCLES);
    control_checks_paused = 0;
    expect_register(STATUS, 32'h60, 32'h0, "ERR_PHASE cleared by a control reset with a regular ctl_phase");
  endtask

  task automatic test_errors();
    logic [31:0] status;

    // stray beat of another branch: flagged, dropped, and the job is still exact
    queue_clear();
    queue_add("mixed");
    streams_rewind();
    weight_stray_at = 40;
    configure(0);
    write_register(IRQ_ENABLE, 32'h4);
    write_register(CTRL, 1);
    streams_go();
    wait_results(job_cycle_budget());
    wait_status(BUSY, 0, 20000, "stray weight beat");
    read_register(STATUS, status);
    if (status[6:0] !== 7'b0000110)
      fail($sformatf("stray weight beat: STATUS %h, expected DONE and ERR_WGT_ORDER", status));
    if (!csr_irq)
      fail("stray weight beat: csr_irq low with ERR_WGT_ORDER enabled");
    clear_status();
    write_register(IRQ_ENABLE, 0);

    // branches 0 and 1 swapped: flagged, the job waits for weights, a core reset ends it
    queue_clear();
    queue_add("small");
    streams_rewind();
    weight_swap = 1;
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    wait_status(ERR_WGT_ORDER, 1, 6000, "swapped weight segments");
    core_cycles(3000);
    expect_register(STATUS, 32'h3, 32'h1, "swapped weight segments: the job waits");
    core_reset_and_stop(0, CORE_RESET_CYCLES);
    weight_swap = 0;
    recover_after_core_reset("swapped weight segments", 1);
    run_case("small");

    // tiles are framed by the beat count, so a misplaced or missing tile_tlast is flagged and the
    // job is still exact
    misplaced_tile_last(100);
    misplaced_tile_last(TILE_BEATS - 1);

    // a disturbed ctl_phase, once and then stuck high for a while
    expect_register(STATUS, 32'h40, 32'h0, "before the phase disturbance");
    @(posedge bench_clk);
    phase_disturb = 1;
    @(posedge bench_clk);
    phase_disturb = 0;
    wait_status(ERR_PHASE, 1, 200, "one disturbed ctl_phase cycle");
    clear_status();
    expect_register(STATUS, 32'h40, 32'h0, "ERR_PHASE cleared");
    for (int i = 0; i < 12; i++) begin
      @(posedge bench_clk);
      phase_disturb = !phase_state;
    end
    @(posedge bench_clk);
    phase_disturb = 0;
    wait_status(ERR_PHASE, 1, 200, "ctl_phase stuck high");
    clear_status();
    run_case("small");
    phase_stuck_in_control_reset();
    run_case("small");
  endtask

  // the source leaves the rest of each packet in place and resumes after the reset, under FLUSH
  task automatic core_reset_mid_packet(input string name, input bit start_in_flush);
    logic [31:0] status;
    longint start;
    queue_clear();
    queue_add(name);
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    core_cycles(3000 + $urandom_range(2000));
    while (tile_position.beat < 20 || tile_position.beat > 200 || weight_position.index < 2)
      @(posedge bench_clk);
    note($sformatf("core reset at tile beat %0d, weight word %0d of branch %0d", tile_position.beat,
                   weight_position.index, weight_position.branch));
    reset_pulse(1, 0, CORE_RESET_CYCLES + $urandom_range(6));
    tile_command = SOURCE_FINISH_PACKET;
    weight_command = SOURCE_FINISH_PACKET;
    sink_rewind = 1;
    recover_after_core_reset("core reset mid-packet", 1);
    write_register(CTRL, 2);
    start = core_cycle;
    while (tile_state != SOURCE_IDLE || weight_state != SOURCE_IDLE) begin
      @(posedge bench_clk);
      if (core_cycle - start > 5000) begin
        fail("FLUSH does not drain the rest of the packets");
        break;
      end
    end
    expect_register(CTRL, 32'h3, 32'h2, "FLUSH set");
    if (sink_index != 0)
      fail("results appeared during FLUSH");
    if (!start_in_flush) begin
      write_register(CTRL, 0);
      read_register(STATUS, status);
      if (status[6:0] != 0)
        fail($sformatf("STATUS %h after FLUSH", status));
      run_case("mixed");
    end
    else begin
      // A job started while FLUSH is still 1 loses none of its beats. The streams start once
      // START reads 0, so after the core took it and within the job's first 3+floor(G/K) cycles.
      queue_clear();
      queue_add("flushstart");
      streams_rewind();
      configure(0);
      write_register(CTRL, 3);
      status = 1;
      while (status[0] === 1'b1)
        read_register(CTRL, status);
      streams_go();
      core_cycles(300);
      write_register(CTRL, 0);
      finish_jobs("START written with FLUSH");
      clear_status();
    end
  endtask

  task automatic test_flush();
    core_reset_mid_packet("medium", 0);
    core_reset_mid_packet("stalls_mixed", 1);

    // CORE_IN_RESET reads 1 during a core reset
    fork
      reset_pulse(1, 0, 60);
      begin
        core_cycles(20);
        expect_register(STATUS, 32'h100, 32'h100, "CORE_IN_RESET during a core reset");
      end
    join
    recover_after_core_reset("long core reset", 1);

    // START written in a core reset is accepted only after it, and then starts a job
    queue_clear();
    queue_add("small");
    streams_rewind();
    configure(0);
    fork
      reset_pulse(1, 0, 60);
      begin
        core_cycles(12);
        write_register(CTRL, 1);
      end
    join
    streams_go();
    finish_jobs("START written in a core reset");
    clear_status();

    // a pending START is cleared by a core reset
    queue_clear();
    queue_add("medium");
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    wait_status(BUSY, 1, 2000, "pending START");
    write_register(CTRL, 1);
    expect_register(CTRL, 32'h1, 32'h1, "START pending during a job");
    core_reset_and_stop(0, CORE_RESET_CYCLES);
    recover_after_core_reset("pending START and core reset", 1);
    streams_rewind();
    streams_go();
    core_cycles(2000);
    expect_register(STATUS, 32'h1, 32'h0, "no job after a cleared START");
    if (sink_index != 0)
      fail("results appeared after a cleared START");

    // whatever the engine took from the streams meanwhile belongs to the next job
    write_register(CTRL, 1);
    finish_jobs("job after a cleared START");
    clear_status();
  endtask

  function automatic string reset_kind(input bit core, input bit control);
    return core && control ? "both resets" : core ? "core reset" : "control reset";
  endfunction

  task automatic check_settings_cleared(input string what);
    expect_register(GROUPS, 32'hffffffff, 32'h1, {what, ": GROUPS back to its reset value"});
    expect_register(POOL_RECIP, 32'hffffffff, 32'h0, {what, ": POOL_RECIP back to its reset value"});
  endtask

  // A minimum-length reset at each core cycle around the START write. At a negative offset the
  // reset starts before the write is offered, so that the reset reaches the logic at every step
  // of the transfer. The case holds the registers' reset values, so a START that lands after a
  // control reset runs the same job.
  task automatic sweep_start(input bit core, input bit control, input int offset);
    logic [31:0] status;
    string what;
    bit accepted;
    bit streams_started;
    what = $sformatf("START transfer, %s at %0d core cycles from the write", reset_kind(core, control), offset);
    queue_clear();
    queue_add("defaults");
    streams_rewind();
    configure(0);
    streams_started = 0;
    fork
      begin
        if (offset < 0)
          core_cycles(-offset);
        csr_write(CTRL, 1, accepted);
      end
      begin
        if (offset >= 0) begin
          @(write_accepted);
          streams_go();
          streams_started = 1;
          core_cycles(offset);
        end
        if (core && streams_started)
          core_reset_and_stop(control, control ? BOTH_RESET_CYCLES : CORE_RESET_CYCLES);
        else
          reset_minimum(core, control);
      end
    join
    core_cycles(12);
    if (core)
      wait_status(CORE_IN_RESET, 0, 400, what);
    read_register(STATUS, status);
    if (core && !control && !status[ERR_CORE_RESET])
      fail($sformatf("%s: STATUS %h, ERR_CORE_RESET not set", what, status));
    if (status[BUSY] || status[DONE]) begin
      note({what, ": START was taken"});
      if (core && streams_started)
        fail($sformatf("%s: STATUS %h, a job runs after a core reset that followed its START", what, status));
      if (!streams_started) begin
        streams_rewind();
        streams_go();
      end
    end
    else begin
      note({what, ": START was cleared"});
      if (!core && (tile_sent != 0 || weight_sent != 0))
        fail({what, ": streams were read but no job runs"});
      expect_register(CTRL, 32'h1, 32'h0, {what, ": no START pending"});
      streams_rewind();
      streams_go();
      write_register(CTRL, 1);
    end
    finish_jobs(what);
    clear_status();
  endtask

  // a minimum-length reset at each core cycle around the last results beat, counted in beats
  // before it (the stream runs without a gap at its end) and in cycles after it
  task automatic sweep_done(input bit core, input bit control, input int offset);
    logic [31:0] status;
    string what;
    int seen;
    what = $sformatf("DONE transfer, %s at %0d core cycles from the last results beat", reset_kind(core, control),
                     offset);
    queue_clear();
    queue_add("small");
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    if (offset < 0)
      wait (sink_index == sink_total + offset);
    else begin
      wait (sink_index == sink_total);
      core_cycles(offset);
    end
    if (core)
      core_reset_and_stop(control, control ? BOTH_RESET_CYCLES : CORE_RESET_CYCLES);
    else
      reset_minimum(core, control);
    seen = sink_index;
    if (core) begin
      recover_after_core_reset(what, !control);
      core_cycles(100);
      if (sink_index != seen)
        fail({what, ": results beats after a core reset"});
    end
    else begin
      wait_results(job_cycle_budget());
      wait_status(BUSY, 0, 400, what);
      read_register(STATUS, status);
      if (!status[DONE])
        fail($sformatf("%s: DONE lost in a control reset (STATUS %h)", what, status));
      clear_status();
      core_cycles(100);
      if (sink_index != sink_total)
        fail({what, ": results beats after the job"});
    end
  endtask

  // a control reset alone in the middle of AXI4-Lite and stream traffic
  task automatic control_reset_in_traffic();
    logic [31:0] data;
    bit accepted;
    bit busy;
    queue_clear();
    queue_add("medium");
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    core_cycles(2000 + $urandom_range(3000));
    busy = 1;
    fork
      begin
        while (busy) begin
          csr_read(STATUS, data, accepted);
          csr_write(IRQ_ENABLE, 32'h0, accepted);
        end
      end
      begin
        core_cycles($urandom_range(40));
        reset_minimum(0, 1);
        busy = 0;
      end
    join
    check_reset_values("control reset in traffic");
    write_register(IRQ_ENABLE, 32'h2);
    expect_register(IRQ_ENABLE, 32'hffffffff, 32'h2, "write after a control reset");
    finish_jobs("control reset in traffic");
    control_cycles(4);
    if (!csr_irq)
      fail("control reset in traffic: csr_irq low with DONE set and enabled");
    write_register(IRQ_ENABLE, 32'h0);
    clear_status();
  endtask

  // a core reset alone in traffic, with a write and stream beats offered from the first cycle after it
  task automatic core_reset_in_traffic();
    bit accepted;
    queue_clear();
    queue_add("medium");
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    core_cycles(2000 + $urandom_range(3000));
    fork
      reset_pulse(1, 0, CORE_RESET_CYCLES);
      begin
        wait (core_rst_n == 0);
        core_cycles(CORE_PORTS_FALL + 1);
        streams_stop();
        queue_clear();
        queue_add("small");
        streams_rewind();
        wait (core_rst_n == 1);
        streams_go();
        csr_write(IRQ_ENABLE, 32'h20, accepted);
        if (!accepted)
          fail("write in the first cycle after a core reset was not completed");
      end
    join
    control_cycles(4);
    if (!csr_irq)
      fail("core reset in traffic: csr_irq low with ERR_CORE_RESET set and enabled");
    recover_after_core_reset("core reset in traffic", 1);
    write_register(IRQ_ENABLE, 0);
    configure(0);
    write_register(CTRL, 1);
    finish_jobs("job after a core reset in traffic");
    clear_status();
  endtask

  // minimum-length resets from the state of a random point of a job
  task automatic random_point_reset(input int kind);
    bit core;
    bit control;
    string what;
    core = kind != 1;
    control = kind != 0;
    what = {reset_kind(core, control), " at a random point"};
    queue_clear();
    queue_add("stalls_mixed");
    streams_rewind();
    stalls(20, 20, 70);
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    core_cycles($urandom_range(12000));
    note(what);
    if (core)
      fork
        reset_minimum(core, control);
        begin
          wait (core_rst_n == 0);
          core_cycles(CORE_PORTS_FALL + 1);
          streams_stop();
        end
      join
    else
      reset_minimum(core, control);
    stalls(0, 0, 100);
    if (core) begin
      recover_after_core_reset(what, !control);
      run_case("small");
    end
    else begin
      check_reset_values(what);
      finish_jobs(what);
      clear_status();
    end
  endtask

  task automatic test_resets(input int part);
    if (part == 1) begin
      control_reset_in_traffic();
      core_reset_in_traffic();
      for (int offset = -sweep_offsets; offset < sweep_offsets; offset++) begin
        sweep_start(1, 0, offset);
        sweep_start(0, 1, offset);
        sweep_start(1, 1, offset);
      end
    end
    else begin
      // realign the control clock to the other phase inside a control reset
      fork
        reset_pulse(0, 1, 3 * CONTROL_RESET_CYCLES);
        begin
          core_cycles(CONTROL_RESET_CYCLES);
          phase_hold = 1;
        end
      join
      expect_register(STATUS, 32'h40, 32'h0, "no ERR_PHASE after a realignment in reset");
      for (int offset = -sweep_offsets; offset < sweep_offsets; offset++) begin
        sweep_done(1, 0, offset);
        sweep_done(0, 1, offset);
        sweep_done(1, 1, offset);
      end
      for (int kind = 0; kind < reset_kinds; kind++)
        random_point_reset(kind);
    end
  endtask

  // A job's results are judged within a bound of about four times the specification's 144 cycles
  // a channel, so that a job that hangs fails once, with where it stopped, and the run goes on.
  task automatic judge_jobs(input string what, output bit hung);
    logic [31:0] status;
    longint bound;
    longint start;
    longint tile_beats;
    bound = 2000;
    tile_beats = 0;
    for (int job = 0; job < job_count; job++) begin
      bound += 2500 * longint'(job_groups[job]) * job_passes[job] * job_tiles[job] * job_images[job]
               + 1000 * job_images[job];
      tile_beats += longint'(TILE_BEATS) * job_groups[job] * job_passes[job] * job_tiles[job] * job_images[job];
    end
    start = core_cycle;
    while (sink_index < sink_total && core_cycle - start <= bound)
      @(posedge bench_clk);
    hung = (sink_index < sink_total);
    if (hung) begin
      read_register(STATUS, status);
      fail($sformatf("%s: hangs, %0d of %0d results beats in %0d cycles, none from %s on, STATUS %h, %0d of %0d tile beats and %0s weight beats taken",
                     what, sink_index, sink_total, bound, beat_place(sink_index), status, tile_sent, tile_beats,
                     weight_exhausted ? "all" : "not all"));
      return;
    end
    wait_status(BUSY, 0, 400, what);
    read_register(STATUS, status);
    if (status[6:0] !== 7'b0000010)
      fail($sformatf("%s: STATUS %h after the last results beat, expected DONE alone", what, status));
    core_cycles(200);
    if (sink_index != sink_total)
      fail($sformatf("%s: %0d results beats seen, %0d expected", what, sink_index, sink_total));
    if (!tile_exhausted || !weight_exhausted)
      fail($sformatf("%s: the job ended with stream beats unread (%0d tile beats accepted)", what, tile_sent));
  endtask

  // jobs of one group with branches in both modes, each alone with the streams running
  // throughout, and a core reset after a hang so that each case is judged on its own
  string one_group_cases [7] = '{"one_group", "one_group_tiles", "one_group_images", "one_group_modes3",
                                 "one_group_modes7", "one_group_modes8", "one_group_modes14"};
  int one_group_count = 7;

  task automatic test_one_group();
    string what;
    bit hung;
    for (int i = 0; i < one_group_count; i++) begin
      queue_clear();
      queue_add(one_group_cases[i]);
      what = $sformatf("case %s (PASSES %0d, TILES %0d, IMAGES %0d, MODES %h)", job_name[0], job_passes[0],
                       job_tiles[0], job_images[0], job_modes[0]);
      streams_rewind();
      configure(0);
      streams_go();
      write_register(CTRL, 1);
      judge_jobs(what, hung);
      if (hung) begin
        core_reset_and_stop(0, CORE_RESET_CYCLES);
        recover_after_core_reset({what, ", core reset after the hang"}, 1);
      end
      else
        clear_status();
    end
  endtask

  // no beat is dropped from the write of a START until its job ends, whatever FLUSH is
  task automatic test_flush_start();
    string what;
    bit hung;
    longint accepted_edge;
    longint response_edge;
    longint tile_edges [2];
    longint weight_edges [2];
    int tile_seen;
    int weight_seen;
    int waited;

    // the second job's beats wait behind the first's, and its START is kept under FLUSH
    what = "START kept under FLUSH behind a running job";
    queue_clear();
    queue_add("two_groups");
    queue_add("small");
    streams_rewind();
    configure(0);
    write_register(CTRL, 1);
    streams_go();
    wait_status(BUSY, 1, 2000, what);
    write_register(CTRL, 2);
    configure(1);
    write_register(CTRL, 3);
    expect_register(CTRL, 32'h3, 32'h3, {what, ": START and FLUSH read 1"});
    if (sink_index >= job_expected_base[1])
      fail({what, ": the first job ended before the second START was written"});
    waited = 0;
    while (sink_index < job_expected_base[1] && waited < 20000) begin
      @(posedge bench_clk);
      waited++;
    end
    if (sink_index < job_expected_base[1])
      fail($sformatf("%s: the first job hangs at %s", what, beat_place(sink_index)));
    core_cycles(52);
    write_register(CTRL, 0);
    judge_jobs(what, hung);
    if (hung) begin
      core_reset_and_stop(0, CORE_RESET_CYCLES);
      recover_after_core_reset({what, ", core reset after the hang"}, 1);
    end
    else
      clear_status();

    // from idle with FLUSH set and empty queues, the first beats offered from the cycle after the
    // write response rises
    what = "START from idle under FLUSH, beats offered after the write response";
    queue_clear();
    queue_add("two_groups");
    streams_rewind();
    write_register(CTRL, 2);
    configure(0);
    core_cycles(20);
    tile_seen = 0;
    weight_seen = 0;
    fork
      write_register(CTRL, 3);
      begin
        // woken at the edge itself, so that the sources offer in the cycle after it
        waited = 0;
        while (!csr_bvalid && waited < CSR_TIMEOUT) begin
          @(posedge csr_bvalid or posedge bench_clk);
          waited++;
        end
        response_edge = core_cycle + 1;
        streams_go();
        repeat (4) begin
          @(negedge bench_clk);
          if (tile_tvalid && tile_tready && tile_seen < 2) begin
            tile_edges[tile_seen] = core_cycle + 1;
            tile_seen++;
          end
          if (wgt_tvalid && wgt_tready && weight_seen < 2) begin
            weight_edges[weight_seen] = core_cycle + 1;
            weight_seen++;
          end
        end
      end
    join
    accepted_edge = write_accepted_core_cycle + 2;
    if (tile_seen < 2 || weight_seen < 2)
      fail({what, ": the first two beats of a stream were not taken in the four cycles after the response"});
    else begin
      note($sformatf("%s: write taken at edge E, csr_bvalid rose at E+%0d, first tile beats taken at E+%0d and E+%0d, first weight beats at E+%0d and E+%0d",
                     what, response_edge - accepted_edge, tile_edges[0] - accepted_edge, tile_edges[1] - accepted_edge,
                     weight_edges[0] - accepted_edge, weight_edges[1] - accepted_edge));
      if (tile_edges[0] != response_edge + 1 || weight_edges[0] != response_edge + 1)
        fail({what, ": the first beats were not taken at the edge after the response rose"});
    end
    judge_jobs(what, hung);
    if (hung) begin
      core_reset_and_stop(0, CORE_RESET_CYCLES);
      recover_after_core_reset({what, ", core reset after the hang"}, 1);
    end
    else
      clear_status();
    write_register(CTRL, 0);
  endtask

  // sequencer
  initial begin
    int phase;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    void'($urandom(seed));
    phase_state = phase[0];
    watchdog_cycles = 3_000_000;
    note($sformatf("seed %0d, control clock phase %0d", seed, phase));
    power_on();
    case (test_name)
      "workload": test_workload();
      "modes": begin
        test_modes();
        test_one_group();
      end
      "channels": test_channels();
      "images": test_images();
      "stalls": test_stalls();
      "errors": test_errors();
      "flush": begin
        test_flush();
        test_flush_start();
      end
      "resets": test_resets(1);
      "resets_done": test_resets(2);
      "bound": test_bound();
      "one_group": test_one_group();
      "flush_start": test_flush_start();
      default: fail({"unknown test ", test_name});
    endcase
    core_cycles(50);
    if (values_judged == 0)
      fail("no result or mean was judged against -128");
    else
      note($sformatf("%0d result and mean bytes judged against -128", values_judged));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
