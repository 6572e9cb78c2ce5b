`timescale 1ns/1ps

// verilator lint_off INITIALDLY
module fde_tb;

  // LIMITS
  localparam integer MAX_BEATS      = 65536;
  localparam integer MAX_WRITES     = 2048;
  localparam integer MAX_DETECTIONS = 8192;
  localparam integer MAX_TILES      = 64;
  localparam integer STALL_CYCLES   = 50000;    // clk cycles without a beat, detection or access
  localparam integer RUN_CYCLES     = 800000;   // clk cycles in one run
  localparam integer ACCESS_CYCLES  = 1000;     // reg_clk cycles for one handshake phase
  localparam integer WAIT_CYCLES    = 100000;   // clk cycles for a status to appear
  localparam integer FAIL_LIMIT     = 10;

  // An access performed after a core reset is acknowledged no earlier than the 16 cycles of
  // hold-off plus one reg_clk period for the acknowledge synchronizer.
  localparam integer HOLD_OFF_ACK   = 20;
  localparam integer STRETCH_LOW    = 1500;   // det_ready low, then high, in clk cycles
  localparam integer STRETCH_HIGH   = 3000;
  localparam integer BOUNDARY_HOLD  = 3000;
  localparam integer STOP_TRIALS    = 17;     // the first only measures a tile
  localparam integer BUILD_CYCLES   = 320;    // pixel beats of rows 0 to 19

  // REGISTER MAP
  localparam integer ADDR_ID          = 'h000;
  localparam integer ADDR_CONTROL     = 'h001;
  localparam integer ADDR_STATUS      = 'h002;
  localparam integer ADDR_REG_STATUS  = 'h003;
  localparam integer ADDR_BUSY_CYCLES = 'h004;
  localparam integer ADDR_EVALUATIONS = 'h005;
  localparam integer ADDR_DETECTIONS  = 'h006;
  localparam integer ADDR_SEQUENCE    = 'h010;
  localparam integer ADDR_STAGE_A     = 'h020;
  localparam integer ADDR_STAGE_B     = 'h040;
  localparam integer ADDR_CLASSIFIER  = 'h400;

  localparam [31:0] FDE_ID   = 32'h0FDE_0001;
  localparam [31:0] ENABLE   = 32'h1;
  localparam [31:0] LOADED   = 32'h2;
  localparam integer RUNNING = 0;
  localparam integer STOPPED = 1;
  localparam integer REFUSED = 2;
  localparam integer FRAMING = 3;

  localparam [31:0] SEQUENCE_FIELDS = 32'h0000_3F1F;
  localparam [31:0] STAGE_A_FIELDS  = 32'h01FF_01FF;
  localparam [31:0] STAGE_B_FIELDS  = 32'h001F_FFFF;

  localparam integer SINK_READY   = 0;
  localparam integer SINK_RANDOM  = 1;
  localparam integer SINK_STRETCH = 2;
  localparam integer SINK_HOLD    = 3;

  // LANE COUNT
  // The bench follows the RTL's default unless the build defines FDE_LANES, which then also
  // reaches the DUT (make bench-lanes). Expected detections and counts differ by lane count.
`ifdef FDE_LANES
  localparam integer LANES = `FDE_LANES;
`define FDE_PARAMETERS #(.LANES(`FDE_LANES))
`else
  localparam integer LANES = 2;
`define FDE_PARAMETERS
`endif

  // DEVICE UNDER TEST
  // Every input changes 1 ns after the clock edge that launches it, so that no flop,
  // gated or not, can take the new value on that same edge.
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         pix_valid = 1'b0;
  wire        pix_ready;
  reg  [31:0] pix_data = 32'd0;
  reg         pix_first = 1'b0;
  reg         pix_last = 1'b0;
  wire        det_valid;
  reg         det_ready = 1'b0;
  wire [47:0] det_data;
  reg         reg_clk = 1'b0;
  reg         reg_rst_n = 1'b1;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  fde `FDE_PARAMETERS dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_first (pix_first),
    .pix_last  (pix_last),
    .det_valid (det_valid),
    .det_ready (det_ready),
    .det_data  (det_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real period_ns = 12.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 7.3 ns late so that its edges stay clear of the clk edges
  // and of the drive points 1 ns after them.
  initial begin
    #7.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // RUN STATE
  string  test_name = "";
  integer seed = 1;
  integer failures = 0;
  reg     finished = 1'b0;
  integer cycle = 0;
  integer progress_cycle = 0;

  task automatic finish_run;
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failed checks in run %s", failures, test_name);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL: %s (clk cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (failures >= FAIL_LIMIT)
      finish_run;
  endtask

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CASE DATA
  reg [35:0] stream   [0:MAX_BEATS-1];
  reg [43:0] cascade  [0:MAX_WRITES-1];
  reg [47:0] expected [0:MAX_DETECTIONS-1];
  reg [31:0] counts   [0:MAX_TILES+3];     // totals, then the evaluations of each tile
  integer    beat_count = 0;
  integer    write_count = 0;
  integer    detection_count = 0;
  integer    evaluation_count = 0;
  integer    tile_count = 0;
  integer    tile_start [0:MAX_TILES];       // first beat of each tile, then beat_count
  integer    tile_end_detection [0:MAX_TILES];  // expected detections up to each tile's end

  function automatic string describe(input [47:0] detection);
    return $sformatf("col %0d row %0d scale %0d pose %0d score %0d",
                     detection[10:0], detection[20:11], detection[24:21],
                     detection[26:25], $signed(detection[47:27]));
  endfunction

  function automatic [31:0] tile_header(input integer tile);
    return stream[tile_start[tile]][31:0];
  endfunction

  function automatic reg fits_tile(input [47:0] detection, input integer tile);
    reg [31:0] header;
    reg [10:0] x0;
    integer width;
    header = tile_header(tile);
    x0 = detection[10:0] - header[14:4];
    width = header[21:15] > 7'd64 ? 64 : 32'(header[21:15]);
    return detection[24:21] == header[3:0] && 32'(x0) + 20 <= width &&
           32'(detection[20:11]) + 20 <= 32'(header[31:22]);
  endfunction

  function automatic integer tile_first_detection(input integer tile);
    return tile == 0 ? 0 : tile_end_detection[tile-1];
  endfunction

  function automatic [31:0] cascade_value(input integer address);
    integer i;
    reg [31:0] value;
    value = 32'd0;
    for (i = 0; i < write_count; i = i + 1)
      if (cascade[i][43:32] == address[11:0])
        value = cascade[i][31:0];
    return value;
  endfunction

  task automatic load_case(input string name);
    string     folder;
    string     expect_name;
    string     counts_name;
    integer    i;
    integer    tile;
    reg [31:0] total;

    folder = {"tests/cases/", name, "/"};
    expect_name = $sformatf("expect_lanes%0d.hex", LANES);
    counts_name = $sformatf("counts_lanes%0d.hex", LANES);
    for (i = 0; i < MAX_BEATS; i = i + 1) stream[i] = '1;
    for (i = 0; i < MAX_WRITES; i = i + 1) cascade[i] = '1;
    for (i = 0; i < MAX_DETECTIONS; i = i + 1) expected[i] = '1;
    for (i = 0; i < MAX_TILES + 4; i = i + 1) counts[i] = i < 4 ? 32'd0 : '1;
    $readmemh({folder, counts_name}, counts);
    $readmemh({folder, "stream.hex"}, stream);
    $readmemh({folder, "cascade.hex"}, cascade);
    $readmemh({folder, expect_name}, expected);
    beat_count = counts[0];
    write_count = counts[1];
    detection_count = counts[2];
    evaluation_count = counts[3];

    // file lengths against the counts
    if (beat_count == 0 || beat_count > MAX_BEATS || write_count > MAX_WRITES ||
        detection_count > MAX_DETECTIONS) begin
      fail({"case ", name, " is missing or too large"});
      finish_run;
    end
    if (stream[beat_count-1][35:34] != 2'b00 ||
        (beat_count < MAX_BEATS && stream[beat_count][35:34] != 2'b11))
      fail({"stream.hex of ", name, " does not hold the beat count of ", counts_name});
    if ((write_count > 0 && cascade[write_count-1][43]) ||
        (write_count < MAX_WRITES && !cascade[write_count][43]))
      fail({"cascade.hex of ", name, " does not hold the write count of ", counts_name});
    if ((detection_count > 0 && expected[detection_count-1][26:25] == 2'd3) ||
        (detection_count < MAX_DETECTIONS && expected[detection_count][26:25] != 2'd3))
      fail({expect_name, " of ", name, " does not hold the detection count of ", counts_name});

    // tiles
    tile_count = 0;
    for (i = 0; i < beat_count; i = i + 1)
      if (stream[i][32] && tile_count < MAX_TILES) begin
        tile_start[tile_count] = i;
        tile_count = tile_count + 1;
      end
    tile_start[tile_count] = beat_count;
    if (tile_count == 0 || tile_start[0] != 0)
      fail({"stream.hex of ", name, " does not start with a header"});
    total = 0;
    for (i = 0; i < tile_count; i = i + 1)
      total = total + counts[4+i];
    if (total != evaluation_count || (tile_count < MAX_TILES && counts[4+tile_count] != '1))
      fail({counts_name, " of ", name, " does not give the evaluations of each tile"});

    // expected detections of each tile, in stream order
    tile = 0;
    for (i = 0; i < detection_count; i = i + 1) begin
      while (tile < tile_count - 1 && !fits_tile(expected[i], tile)) begin
        tile_end_detection[tile] = i;
        tile = tile + 1;
      end
      if (!fits_tile(expected[i], tile))
        fail($sformatf("%s line %0d fits no tile: %s", expect_name, i, describe(expected[i])));
    end
    for (i = tile; i < tile_count; i = i + 1)
      tile_end_detection[i] = detection_count;
    $display("case %s: %0d tiles, %0d beats, %0d writes, %0d detections, %0d evaluations",
             name, tile_count, beat_count, write_count, detection_count, evaluation_count);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle - progress_cycle > STALL_CYCLES) begin
      fail($sformatf("no progress for %0d clk cycles", STALL_CYCLES));
      finish_run;
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("run longer than %0d clk cycles", RUN_CYCLES));
      finish_run;
    end
  end

  // DETECTION SINK
  integer    sink_mode = SINK_READY;
  reg [31:0] sink_random = 32'h1;
  integer    sink_count = 0;

  always @(posedge clk) begin
    case (sink_mode)
      SINK_RANDOM: begin
        sink_random = next_random(sink_random);
        det_ready <= #1 sink_random[19];
      end
      SINK_STRETCH: begin
        sink_count = (sink_count + 1) % (STRETCH_LOW + STRETCH_HIGH);
        det_ready <= #1 sink_count >= STRETCH_LOW;
      end
      SINK_HOLD:
        det_ready <= #1 1'b0;
      default:
        det_ready <= #1 1'b1;
    endcase
  end

  // DETECTION CHECKER
  integer    det_index = 0;              // next expected detection
  integer    det_taken = 0;
  reg        det_blocked = 1'b0;         // no detection may be offered
  reg        det_waiting = 1'b0;
  reg [47:0] det_held = 48'd0;
  reg [47:0] taken_log [0:MAX_DETECTIONS-1];
  integer    taken_cycle [0:MAX_DETECTIONS-1];
  integer    first_header_cycle = -1;
  integer    last_detection_cycle = 0;

  task automatic take_detection(input [47:0] detection);
    if (det_blocked)
      fail({"detection offered after a core reset, before the stream was resent: ",
            describe(detection)});
    else if (det_index >= detection_count)
      fail($sformatf("detection beyond the %0d expected: %s", detection_count,
                     describe(detection)));
    else if (detection != expected[det_index])
      fail($sformatf("detection %0d is %012h (%s), expected %012h (%s)", det_index,
                     detection, describe(detection), expected[det_index],
                     describe(expected[det_index])));
    if (det_taken < MAX_DETECTIONS) begin
      taken_log[det_taken] = detection;
      taken_cycle[det_taken] = cycle;
    end
    det_index = det_index + 1;
    det_taken = det_taken + 1;
    last_detection_cycle = cycle;
    progress_cycle = cycle;
  endtask

  reg ready_in_reset = 1'b0;             // reported once per reset
  reg valid_in_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (pix_ready && !ready_in_reset)
        fail("pix_ready high during a core reset");
      if (det_valid && !valid_in_reset)
        fail("det_valid high during a core reset");
      ready_in_reset = pix_ready;
      valid_in_reset = det_valid;
      det_waiting = 1'b0;
    end else begin
      ready_in_reset = 1'b0;
      valid_in_reset = 1'b0;
      if (det_waiting && !det_valid)
        fail({"det_valid dropped before the detection was taken: ", describe(det_held)});
      else if (det_waiting && det_data != det_held)
        fail({"det_data changed while it waited: ", describe(det_held)});
      if (det_valid && det_ready)
        take_detection(det_data);
      det_waiting = det_valid && !det_ready;
      det_held = det_data;
    end
  end

  // PIXEL STREAM
  integer    gap_percent = 0;
  reg [31:0] pix_random = 32'h1;
  reg        stream_abort = 1'b0;
  integer    beats_sent = 0;
  integer    early_last_beat = -1;       // beat sent with a false pix_last
  integer    header_cycle = -1;          // clk cycle of the last header taken

  task automatic send_beats(input integer first, input integer last);
    integer    i;
    reg [35:0] beat;

    i = first;
    @(posedge clk);
    while (i < last && !stream_abort) begin

      // optional gap
      pix_random = next_random(pix_random);
      if (gap_percent > 0 && pix_random % 100 < gap_percent) begin
        pix_valid <= #1 1'b0;
        repeat (1 + 32'(pix_random[26:24])) @(posedge clk);
      end

      // offer, then hold until taken
      beat = stream[i];
      if (i == early_last_beat)
        beat[33] = 1'b1;
      pix_valid <= #1 1'b1;
      {pix_last, pix_first, pix_data} <= #1 beat[33:0];
      @(posedge clk);
      while (!pix_ready && !stream_abort)
        @(posedge clk);
      if (!stream_abort) begin
        if (beat[32] && first_header_cycle < 0)
          first_header_cycle = cycle;
        if (beat[32])
          header_cycle = cycle;
        i = i + 1;
        beats_sent = beats_sent + 1;
        progress_cycle = cycle;
      end
    end
    pix_valid <= #1 1'b0;
    {pix_last, pix_first} <= #1 2'b00;
  endtask

  integer pix_stall = 0;
  integer pix_stall_max = 0;

  always @(posedge clk) begin
    if (pix_valid && !pix_ready && rst_n)
      pix_stall = pix_stall + 1;
    else
      pix_stall = 0;
    if (pix_stall > pix_stall_max)
      pix_stall_max = pix_stall;
  end

  // REGISTER PORT
  reg     reg_busy = 1'b0;
  reg     reg_give_up = 1'b0;            // the CPU drops its request when the port is reset
  integer ack_cycle = 0;                 // clk cycle of the last acknowledge

  task automatic reg_access(input reg write, input integer address, input [31:0] wdata,
                            output reg [31:0] rdata, output reg completed);
    integer waited;
    string  kind;

    kind = "read";
    if (write)
      kind = "write";
    rdata = 32'd0;
    completed = 1'b0;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;

    // request
    @(posedge reg_clk);
    reg_write <= #1 write;
    reg_addr <= #1 address[11:0];
    reg_wdata <= #1 wdata;
    reg_req <= #1 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_give_up && !reg_rst_n) begin
        reg_req <= #1 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (waited > ACCESS_CYCLES) begin
        fail($sformatf("no acknowledge for the %s of 0x%03h", kind, address));
        reg_req <= #1 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end while (!reg_ack);
    ack_cycle = cycle;
    rdata = reg_rdata;
    reg_req <= #1 1'b0;

    // acknowledge released
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > ACCESS_CYCLES) begin
        fail($sformatf("reg_ack stays high after the %s of 0x%03h", kind, address));
        reg_busy = 1'b0;
        return;
      end
    end while (reg_ack);
    completed = 1'b1;
    progress_cycle = cycle;
    reg_busy = 1'b0;
  endtask

  task automatic write_register(input integer address, input [31:0] data);
    reg [31:0] ignored;
    reg        completed;
    reg_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic read_register(input integer address, output reg [31:0] data);
    reg completed;
    reg_access(1'b0, address, 32'd0, data, completed);
  endtask

  task automatic check_register(input integer address, input [31:0] mask, input [31:0] value,
                                input string what);
    reg [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what,
                     address, data, value, mask));
  endtask

  // HANDSHAKE MONITOR
  reg     ack_before = 1'b0;
  reg     req_before = 1'b0;
  integer acks_in_request = 0;
  reg     ack_in_reset = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack && !ack_in_reset)
      fail("reg_ack high during a register-domain reset");
    ack_in_reset = !reg_rst_n && reg_ack;
    if (reg_req && !req_before)
      acks_in_request = 0;
    if (reg_ack && !ack_before) begin
      if (!reg_req)
        fail("reg_ack rose with no request");
      else if (acks_in_request != 0)
        fail("second acknowledge for one request");
      acks_in_request = acks_in_request + 1;
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // RESET RELEASE
  // The registers of a domain leave reset at the second edge of its clock after the reset pin
  // rises, so pix_ready rises at the third clk edge and no acknowledge comes before the third
  // reg_clk edge. The counts are of edges at which the pin was seen high, and an output sampled
  // at edge n was set at edge n - 1 or before.
  integer core_edges = 0;
  integer reg_edges = 0;
  integer reg_ack_edge = 0;              // reg_edges when reg_ack was last sampled rising
  reg     reg_ack_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges = 0;
    end else if (core_edges < 4) begin
      core_edges = core_edges + 1;
      if (core_edges < 4 && pix_ready)
        fail($sformatf("pix_ready rose at clk edge %0d after rst_n rose", core_edges - 1));
      if (core_edges == 4 && !pix_ready)
        fail("pix_ready still low after the third clk edge after rst_n rose");
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges = 0;
    end else begin
      if (reg_edges < 1000)
        reg_edges = reg_edges + 1;
      if (reg_edges < 4 && reg_ack)
        fail($sformatf("reg_ack rose at reg_clk edge %0d after reg_rst_n rose", reg_edges - 1));
      if (reg_ack && !reg_ack_last)
        reg_ack_edge = reg_edges;
    end
    reg_ack_last = reg_ack;
  end

  // ENGINE STATUS
  integer fifo_level_max = 0;

  task automatic read_status(output reg [31:0] status);
    read_register(ADDR_STATUS, status);
    if (status[12:8] > 5'd16)
      fail($sformatf("STATUS gives a FIFO level of %0d", status[12:8]));
    if (32'(status[12:8]) > fifo_level_max)
      fifo_level_max = 32'(status[12:8]);
  endtask

  task automatic wait_status(input integer flag, input reg value, input string what);
    reg [31:0] status;
    integer    start;
    start = cycle;
    read_status(status);
    while (status[flag] != value) begin
      if (cycle - start > WAIT_CYCLES) begin
        fail({"timed out waiting for ", what});
        return;
      end
      read_status(status);
    end
  endtask

  integer idle_cycle = 0;

  // Idle means no tile under evaluation, an empty FIFO and nothing offered.
  task automatic wait_idle;
    reg [31:0] status;
    integer    start;
    start = cycle;
    read_status(status);
    while (status[RUNNING] || status[12:8] != 0 || det_valid) begin
      if (cycle - start > WAIT_CYCLES) begin
        fail($sformatf("engine still busy, STATUS 0x%08h", status));
        return;
      end
      read_status(status);
    end
    idle_cycle = cycle;
    repeat (100) @(posedge clk);
  endtask

  // COMMON STEPS
  task automatic load_cascade;
    integer i;
    for (i = 0; i < write_count; i = i + 1)
      write_register(32'(cascade[i][43:32]), cascade[i][31:0]);
    write_register(ADDR_CONTROL, ENABLE | LOADED);
  endtask

  task automatic check_complete;
    if (det_index != detection_count)
      fail($sformatf("%0d of %0d detections taken", det_index, detection_count));
  endtask

  task automatic check_counters;
    check_register(ADDR_EVALUATIONS, '1, evaluation_count, "EVALUATIONS");
    check_register(ADDR_DETECTIONS, '1, detection_count, "DETECTIONS");
  endtask

  task automatic run_stream;
    load_cascade;
    send_beats(0, beat_count);
    wait_idle;
    check_complete;
    check_counters;
  endtask

  task automatic reg_reset_pulse(input integer cycles);
    @(posedge reg_clk);
    reg_rst_n <= #1 1'b0;
    repeat (cycles) @(posedge reg_clk);
    reg_rst_n <= #1 1'b1;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload;
    reg [31:0] busy;
    reg [31:0] evaluations;

    run_stream;
    read_register(ADDR_BUSY_CYCLES, busy);
    read_register(ADDR_EVALUATIONS, evaluations);
    if (evaluations == 0) begin
      fail("EVALUATIONS reads 0");
      return;
    end
    if (busy < evaluations || busy > idle_cycle - first_header_cycle)
      fail($sformatf("BUSY_CYCLES %0d outside %0d to %0d", busy, evaluations,
                     idle_cycle - first_header_cycle));
    // An evaluation covers a group of LANES windows, and the figure is per four windows.
    $display("FIGURE classifier_cycles %0.2f", 4.0 * real'(busy) / (real'(LANES) * real'(evaluations)));
    $display("cycles per evaluation of %0d windows %0.2f", LANES, real'(busy) / real'(evaluations));
    $display("port-level cycles per evaluation %0.2f (%0d clk cycles from the first header to the last detection, %0d evaluations)",
             real'(last_detection_cycle - first_header_cycle) / real'(evaluations),
             last_detection_cycle - first_header_cycle, evaluations);
  endtask

  // RUN: REGISTERS
  function automatic [31:0] stage_a_pattern(input integer stage);
    return {7'h55, 9'(stage * 17 + 3), 7'h2A, 9'(stage * 29 + 1)};
  endfunction

  function automatic [31:0] stage_b_pattern(input integer stage);
    return {11'h5A5, 21'(stage * 65537) ^ 21'h15555};
  endfunction

  function automatic [31:0] word_pattern(input integer word, input integer half);
    return half == 0 ? 32'hA500_0000 ^ (word * 32'h0001_0203) : 32'h5A00_0000 ^ (word * 32'h0102_0301);
  endfunction

  task automatic run_registers;
    integer    i;
    integer    words [0:10];
    integer    unmapped [0:15];
    integer    release_cycle;
    reg [31:0] data;
    reg [31:0] status;
    reg [31:0] sequence0;

    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
    unmapped = '{'h007, 'h00F, 'h014, 'h01F, 'h060, 'h0FF, 'h100, 'h200,
                 'h3FF, 'h800, 'h801, 'h810, 'h820, 'h840, 'hC00, 'hFFF};

    // reset values
    check_register(ADDR_ID, '1, FDE_ID, "ID");
    check_register(ADDR_CONTROL, '1, 32'd0, "CONTROL after reset");
    check_register(ADDR_STATUS, '1, 32'd1 << STOPPED, "STATUS after reset");
    check_register(ADDR_REG_STATUS, '1, 32'd0, "REG_STATUS after reset");
    check_register(ADDR_BUSY_CYCLES, '1, 32'd0, "BUSY_CYCLES after reset");
    check_register(ADDR_EVALUATIONS, '1, 32'd0, "EVALUATIONS after reset");
    check_register(ADDR_DETECTIONS, '1, 32'd0, "DETECTIONS after reset");

    // cascade tables and classifier words
    for (i = 0; i < 4; i = i + 1) begin
      write_register(ADDR_SEQUENCE + i, 32'hFFFF_FFFF);
      check_register(ADDR_SEQUENCE + i, '1, SEQUENCE_FIELDS, "SEQUENCE fields");
    end
    for (i = 0; i < 4; i = i + 1)
      write_register(ADDR_SEQUENCE + i, (i + 1) * 32'h0901);
    for (i = 0; i < 32; i = i + 1) begin
      write_register(ADDR_STAGE_A + i, stage_a_pattern(i));
      write_register(ADDR_STAGE_B + i, stage_b_pattern(i));
    end
    for (i = 0; i < 11; i = i + 1) begin
      write_register(ADDR_CLASSIFIER + 2 * words[i], word_pattern(words[i], 0));
      write_register(ADDR_CLASSIFIER + 2 * words[i] + 1, word_pattern(words[i], 1));
    end

    // unmapped addresses read 0 and ignore writes
    for (i = 0; i < 16; i = i + 1)
      write_register(unmapped[i], 32'hFFFF_FFFF);
    for (i = 0; i < 16; i = i + 1)
      check_register(unmapped[i], '1, 32'd0, "unmapped address");
    check_register(ADDR_CONTROL, '1, 32'd0, "CONTROL after unmapped writes");

    // read back
    for (i = 0; i < 4; i = i + 1)
      check_register(ADDR_SEQUENCE + i, '1, (i + 1) * 32'h0901, "SEQUENCE");
    for (i = 0; i < 32; i = i + 1) begin
      check_register(ADDR_STAGE_A + i, '1, stage_a_pattern(i) & STAGE_A_FIELDS, "STAGE_A");
      check_register(ADDR_STAGE_B + i, '1, stage_b_pattern(i) & STAGE_B_FIELDS, "STAGE_B");
    end
    for (i = 0; i < 11; i = i + 1) begin
      check_register(ADDR_CLASSIFIER + 2 * words[i], '1, word_pattern(words[i], 0),
                     "classifier word, bits 31:0");
      check_register(ADDR_CLASSIFIER + 2 * words[i] + 1, '1, word_pattern(words[i], 1),
                     "classifier word, bits 63:32");
    end

    // enabled and idle: not stopped, cascade closed
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, '1, ENABLE | LOADED, "CONTROL fields");
    check_register(ADDR_STATUS, '1, 32'd0, "STATUS enabled and idle");
    check_register(ADDR_CLASSIFIER + 2 * 8, '1, 32'd0, "classifier read while not stopped");
    write_register(ADDR_STAGE_A + 3, 32'd0);
    check_register(ADDR_STATUS, 32'd1 << REFUSED, 32'd1 << REFUSED, "REFUSED after a stage write");
    check_register(ADDR_STAGE_A + 3, '1, stage_a_pattern(3) & STAGE_A_FIELDS,
                   "stage entry after a refused write");
    write_register(ADDR_CONTROL, ENABLE | LOADED);
    check_register(ADDR_STATUS, 32'd1 << REFUSED, 32'd0, "REFUSED after a CONTROL write");
    write_register(ADDR_CLASSIFIER + 2 * 8 + 1, 32'd0);
    check_register(ADDR_STATUS, 32'd1 << REFUSED, 32'd1 << REFUSED,
                   "REFUSED after a classifier write");
    write_register(ADDR_CONTROL, 32'd0);
    wait_status(STOPPED, 1'b1, "STOPPED after CONTROL = 0");
    check_register(ADDR_STATUS, '1, 32'd1 << STOPPED, "STATUS disabled and idle");
    check_register(ADDR_CLASSIFIER + 2 * 8 + 1, '1, word_pattern(8, 1),
                   "classifier word after a refused write");

    // one pass of the case: RUNNING during a tile, then the counters
    load_cascade;
    fork
      send_beats(0, beat_count);
      begin
        wait_status(RUNNING, 1'b1, "RUNNING during a tile");
        read_status(status);
        if (status[RUNNING] && status[STOPPED])
          fail("STOPPED and RUNNING both set");
      end
    join
    wait_idle;
    check_complete;
    check_counters;
    read_register(ADDR_BUSY_CYCLES, data);
    if (data < evaluation_count)
      fail($sformatf("BUSY_CYCLES %0d below EVALUATIONS %0d", data, evaluation_count));
    write_register(ADDR_CONTROL, LOADED);
    wait_status(STOPPED, 1'b1, "STOPPED after ENABLE was cleared");
    check_register(ADDR_STATUS, '1, 32'd1 << STOPPED, "STATUS after the pass");

    // core reset: the register domain answers, core registers wait for the release
    sequence0 = cascade_value(ADDR_SEQUENCE);
    @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (3) @(posedge reg_clk);
    check_register(ADDR_REG_STATUS, '1, 32'd1, "REG_STATUS during a core reset");
    release_cycle = 0;
    fork
      read_register(ADDR_ID, data);
      begin
        repeat (12) @(posedge reg_clk);
        @(posedge clk);
        rst_n <= #1 1'b1;
        release_cycle = cycle;
      end
    join
    if (data != FDE_ID)
      fail($sformatf("ID read across a core reset gives 0x%08h", data));
    if (ack_cycle < release_cycle + HOLD_OFF_ACK)
      fail($sformatf("core register acknowledged %0d clk cycles after the core reset ended",
                     ack_cycle - release_cycle));
    read_register(ADDR_REG_STATUS, data);
    for (i = 0; i < 8 && data[0]; i = i + 1)
      read_register(ADDR_REG_STATUS, data);
    if (data != 32'd0)
      fail($sformatf("REG_STATUS reads 0x%08h after the core reset", data));
    check_register(ADDR_CONTROL, '1, 32'd0, "CONTROL after a core reset");
    check_register(ADDR_STATUS, '1, 32'd1 << STOPPED, "STATUS after a core reset");
    check_register(ADDR_BUSY_CYCLES, '1, 32'd0, "BUSY_CYCLES after a core reset");
    check_register(ADDR_EVALUATIONS, '1, 32'd0, "EVALUATIONS after a core reset");
    check_register(ADDR_DETECTIONS, '1, 32'd0, "DETECTIONS after a core reset");
    check_register(ADDR_SEQUENCE, '1, sequence0 & SEQUENCE_FIELDS, "SEQUENCE after a core reset");
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset;
    integer settle;
    integer release_cycle;

    sink_mode = SINK_RANDOM;
    load_cascade;
    fork
      send_beats(0, beat_count);
      begin

        // mid-tile with detections flowing
        if (detection_count >= 2)
          while (det_taken < detection_count / 2)
            @(posedge clk);
        else
          while (beats_sent < (tile_start[tile_count-1] + beat_count) / 2)
            @(posedge clk);
        // detections held back so that the FIFO is not empty at the reset
        sink_mode = SINK_HOLD;
        repeat (40) @(posedge clk);
        for (settle = 0; settle < 20000 && !det_valid; settle = settle + 1)
          @(posedge clk);

        // reset
        @(posedge clk);
        rst_n <= #1 1'b0;
        det_blocked = 1'b1;
        stream_abort = 1'b1;
        $display("core reset at clk cycle %0d after %0d beats and %0d detections, det_valid %0d",
                 cycle, beats_sent, det_taken, det_valid);
        repeat (3) @(posedge reg_clk);
        check_register(ADDR_REG_STATUS, '1, 32'd1, "REG_STATUS during a core reset");
        repeat (4) @(posedge clk);
        rst_n <= #1 1'b1;
        release_cycle = cycle;
      end
    join

    // first access after the release, held off for 16 cycles
    check_register(ADDR_ID, '1, FDE_ID, "ID read in the first reg_clk cycle after a core reset");
    if (ack_cycle < release_cycle + HOLD_OFF_ACK)
      fail($sformatf("ID acknowledged %0d clk cycles after the core reset ended",
                     ack_cycle - release_cycle));
    check_register(ADDR_CONTROL, '1, 32'd0, "CONTROL after a core reset");
    check_register(ADDR_EVALUATIONS, '1, 32'd0, "EVALUATIONS after a core reset");
    check_register(ADDR_DETECTIONS, '1, 32'd0, "DETECTIONS after a core reset");

    // whole stream again
    sink_mode = SINK_RANDOM;
    stream_abort = 1'b0;
    det_index = 0;
    load_cascade;
    det_blocked = 1'b0;
    send_beats(0, beat_count);
    wait_idle;
    check_complete;
    check_counters;
  endtask

  // RUN: REGISTER-DOMAIN RESET
  task automatic run_reg_reset;
    integer offset;
    reg [31:0] data;
    reg        completed;

    load_cascade;
    fork
      send_beats(0, beat_count);
      begin
        while (beats_sent < beat_count / 4)
          @(posedge clk);

        // the CPU drops its access at the reset, then starts one right after it
        for (offset = 0; offset < 8; offset = offset + 1) begin
          reg_give_up = 1'b1;
          fork
            reg_access(1'b0, ADDR_EVALUATIONS, 32'd0, data, completed);
            begin
              @(posedge reg_req);
              repeat (offset) @(posedge reg_clk);
              reg_reset_pulse(3);
            end
          join
          reg_give_up = 1'b0;
          check_register(ADDR_ID, '1, FDE_ID, "ID read in the first reg_clk cycle after a register reset");
        end

        // the CPU holds its request through the reset
        for (offset = 0; offset < 8; offset = offset + 1) begin
          fork
            check_register(ADDR_ID, '1, FDE_ID, "ID read held through a register reset");
            begin
              @(posedge reg_req);
              repeat (offset) @(posedge reg_clk);
              reg_reset_pulse(2);
            end
          join
        end
        // REG_STATUS requested during the reset, answered at the third edge after it
        for (offset = 1; offset <= 3; offset = offset + 1) begin
          @(posedge reg_clk);
          reg_rst_n <= #1 1'b0;
          fork
            read_register(ADDR_REG_STATUS, data);
            begin
              repeat (offset + 1) @(posedge reg_clk);
              reg_rst_n <= #1 1'b1;
            end
          join
          if (reg_ack_edge != 4)
            fail($sformatf("REG_STATUS pending across a register reset acknowledged at reg_clk edge %0d after it",
                           reg_ack_edge - 1));
        end
        check_register(ADDR_CONTROL, '1, ENABLE | LOADED, "CONTROL after register resets");
        $display("register resets done after %0d of %0d beats", beats_sent, beat_count);
      end
    join
    wait_idle;
    check_complete;
    check_counters;
  endtask

  // RUN: HANDSHAKE RACES
  task automatic run_handshake_race;
    integer    offset;
    integer    release_cycle;
    reg [31:0] data;
    reg [31:0] value;
    reg [31:0] neighbour_low;
    reg [31:0] neighbour_high;
    reg [31:0] other;

    // core reset at each clk offset after a CONTROL read is requested
    for (offset = 0; offset <= 40; offset = offset + 1) begin
      write_register(ADDR_CONTROL, ENABLE | LOADED);
      check_register(ADDR_CONTROL, '1, ENABLE | LOADED, "CONTROL before the race");
      fork
        read_register(ADDR_CONTROL, data);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          rst_n <= #1 1'b0;
          repeat (3) @(posedge clk);
          rst_n <= #1 1'b1;
          release_cycle = cycle;
        end
      join
      if (data != 32'd3 && data != 32'd0)
        fail($sformatf("CONTROL read across a core reset %0d cycles after the request gives 0x%08h",
                       offset, data));

      // a 0 was read after the reset
      if (data == 32'd0 && ack_cycle < release_cycle + HOLD_OFF_ACK)
        fail($sformatf("CONTROL read 0 acknowledged %0d clk cycles after a core reset at offset %0d",
                       ack_cycle - release_cycle, offset));
      check_register(ADDR_CONTROL, '1, 32'd0, "CONTROL after the race");
    end

    // register reset at each clk offset after a stage write is requested
    wait_status(STOPPED, 1'b1, "STOPPED before the stage writes");
    neighbour_low = 32'h0123_0045;
    neighbour_high = 32'h0145_0067;
    other = 32'h0015_5AA5;
    write_register(ADDR_STAGE_A + 4, neighbour_low);
    write_register(ADDR_STAGE_A + 6, neighbour_high);
    write_register(ADDR_STAGE_B + 5, other);
    for (offset = 0; offset <= 40; offset = offset + 1) begin
      value = {7'd0, 9'(offset * 11 + 7), 7'd0, 9'(offset * 23 + 5)};
      check_register(ADDR_STAGE_A + 4, '1, neighbour_low, "stage entry below the raced one");
      fork
        write_register(ADDR_STAGE_A + 5, value);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
          reg_rst_n <= #1 1'b0;
          repeat (2) @(posedge reg_clk);
          reg_rst_n <= #1 1'b1;
        end
      join
      check_register(ADDR_STAGE_A + 5, '1, value, $sformatf("stage entry written across a register reset at offset %0d", offset));
      check_register(ADDR_STAGE_A + 4, '1, neighbour_low, "stage entry below the raced one");
      check_register(ADDR_STAGE_A + 6, '1, neighbour_high, "stage entry above the raced one");
      check_register(ADDR_STAGE_B + 5, '1, other, "threshold of the raced stage");
    end
  endtask

  // RUN: ERRORS
  task automatic run_errors;
    integer    first_stage;
    integer    first_word;
    integer    rows_end;
    integer    stopped_group;
    integer    settle;
    integer    i;
    reg [31:0] header;
    reg [31:0] stage_a;
    reg [31:0] stage_b;
    reg [31:0] word_low;
    reg [31:0] word_high;
    reg [31:0] evaluations;
    reg [31:0] evaluations_now;
    reg [20:0] group;

    header = tile_header(1);
    if (tile_count < 2 || tile_header(0) == header) begin
      fail("the errors run needs a case of two distinct tiles");
      return;
    end

    // cascade entries that the refused writes aim at
    first_stage = cascade_value(ADDR_SEQUENCE) & 32'h1F;
    stage_a = cascade_value(ADDR_STAGE_A + first_stage);
    stage_b = cascade_value(ADDR_STAGE_B + first_stage);
    first_word = 32'(stage_a[8:0]);
    word_low = cascade_value(ADDR_CLASSIFIER + 2 * first_word);
    word_high = cascade_value(ADDR_CLASSIFIER + 2 * first_word + 1);

    // cascade writes refused during the first tile
    load_cascade;
    fork
      send_beats(tile_start[0], tile_start[1]);
      begin
        wait_status(RUNNING, 1'b1, "RUNNING during the first tile");
        write_register(ADDR_CLASSIFIER + 2 * first_word, ~word_low);
        write_register(ADDR_CLASSIFIER + 2 * first_word + 1, ~word_high);
        write_register(ADDR_STAGE_B + first_stage, 32'h000F_FFFF);
        check_register(ADDR_STATUS, 32'd1 << REFUSED, 32'd1 << REFUSED,
                       "REFUSED after cascade writes during a tile");
      end
    join
    wait_idle;
    if (det_index != tile_end_detection[0])
      fail($sformatf("%0d detections after the first tile, expected %0d", det_index,
                     tile_end_detection[0]));
    read_register(ADDR_EVALUATIONS, evaluations);

    // ENABLE cleared in the first window row of the second tile
    rows_end = tile_start[1] + 1 + 16 * (header[31:22] > 10'd21 ? 21 : 32'(header[31:22]));
    send_beats(tile_start[1], rows_end);
    read_register(ADDR_EVALUATIONS, evaluations_now);
    while (evaluations_now == evaluations) begin
      if (cycle - progress_cycle > WAIT_CYCLES) begin
        fail("the second tile is not evaluated");
        break;
      end
      read_register(ADDR_EVALUATIONS, evaluations_now);
    end
    write_register(ADDR_CONTROL, LOADED);
    settle = cycle + 24;
    wait_status(STOPPED, 1'b1, "STOPPED after ENABLE was cleared mid-tile");
    send_beats(rows_end, tile_start[2]);
    repeat (200) @(posedge clk);
    check_register(ADDR_STATUS, 32'd1 << RUNNING, 32'd0, "RUNNING after the stopped tile");

    // after the FIFO has drained, only the current group may still emit
    stopped_group = -1;
    for (i = 0; i < det_taken && i < MAX_DETECTIONS; i = i + 1)
      if (taken_cycle[i] > settle) begin
        group = {taken_log[i][20:11], 11'(11'(taken_log[i][10:0] - header[14:4]) / LANES)};
        if (stopped_group < 0)
          stopped_group = 32'(group);
        else if (group != stopped_group[20:0])
          fail({"detection of a later group after ENABLE was cleared: ", describe(taken_log[i])});
      end
    $display("ENABLE cleared after %0d of %0d detections", det_index, detection_count);

    // refused writes left the cascade unchanged
    check_register(ADDR_CLASSIFIER + 2 * first_word, '1, word_low, "classifier word after a refused write");
    check_register(ADDR_CLASSIFIER + 2 * first_word + 1, '1, word_high, "classifier word after a refused write");
    check_register(ADDR_STAGE_B + first_stage, '1, stage_b & STAGE_B_FIELDS, "stage threshold after a refused write");

    // early pix_last: the row count still ends the tile
    write_register(ADDR_CONTROL, ENABLE | LOADED);
    check_register(ADDR_STATUS, 32'h0000_000C, 32'd0, "REFUSED and FRAMING after a CONTROL write");
    det_index = 0;
    early_last_beat = tile_start[0] + 5;
    send_beats(tile_start[0], tile_start[1]);
    early_last_beat = -1;
    wait_idle;
    check_register(ADDR_STATUS, 32'd1 << FRAMING, 32'd1 << FRAMING, "FRAMING after an early pix_last");
    if (det_index != tile_end_detection[0])
      fail($sformatf("%0d detections from the tile with an early pix_last, expected %0d",
                     det_index, tile_end_detection[0]));

    // stray pixel beat between tiles, then the second tile whole
    write_register(ADDR_CONTROL, ENABLE | LOADED);
    check_register(ADDR_STATUS, 32'd1 << FRAMING, 32'd0, "FRAMING after a CONTROL write");
    send_beats(tile_start[1] + 1, tile_start[1] + 2);
    check_register(ADDR_STATUS, 32'd1 << FRAMING, 32'd1 << FRAMING, "FRAMING after a beat between tiles");
    send_beats(tile_start[1], tile_start[2]);
    wait_idle;
    check_complete;
    run_random_stops;
  endtask

  // ENABLE cleared at a random cycle of one tile, then the other tile whole. The stops fall
  // anywhere from the column-sum build to the last groups, and the whole tile must give its
  // own detections and evaluations.
  task automatic run_random_stops;
    integer    trial;
    integer    stopped;
    integer    whole;
    integer    span;
    integer    delay;
    integer    start;
    reg [31:0] stop_random;
    reg [31:0] evaluations_before;
    reg [31:0] evaluations_after;

    stop_random = next_random(32'hC2B2_AE35 ^ seed);
    span = 0;
    for (trial = 0; trial < STOP_TRIALS; trial = trial + 1) begin
      stopped = trial % 2;
      whole = 1 - stopped;

      // stopped tile: a prefix of its detections
      if (span > 0) begin
        stop_random = next_random(stop_random);
        delay = 32'(stop_random % (trial % 3 == 1 ? BUILD_CYCLES : span));
        det_index = tile_first_detection(stopped);
        start = cycle;
        fork
          send_beats(tile_start[stopped], tile_start[stopped+1]);
          begin
            while (header_cycle < start)
              @(posedge clk);
            repeat (delay) @(posedge clk);
            write_register(ADDR_CONTROL, LOADED);
          end
        join
        wait_status(STOPPED, 1'b1, "STOPPED after ENABLE was cleared at random");
        wait_idle;
        if (det_index > tile_end_detection[stopped])
          fail($sformatf("tile %0d stopped %0d cycles after its header gives %0d detections too many",
                         stopped, delay, det_index - tile_end_detection[stopped]));
        $display("tile %0d stopped %0d clk cycles after its header, %0d of its detections emitted",
                 stopped, delay, det_index - tile_first_detection(stopped));
        write_register(ADDR_CONTROL, ENABLE | LOADED);
      end

      // next tile whole
      det_index = tile_first_detection(whole);
      read_register(ADDR_EVALUATIONS, evaluations_before);
      start = cycle;
      send_beats(tile_start[whole], tile_start[whole+1]);
      wait_idle;
      span = idle_cycle - start;
      read_register(ADDR_EVALUATIONS, evaluations_after);
      if (det_index != tile_end_detection[whole])
        fail($sformatf("tile %0d after a stop gives %0d detections, expected %0d", whole,
                       det_index - tile_first_detection(whole),
                       tile_end_detection[whole] - tile_first_detection(whole)));
      if (evaluations_after - evaluations_before != counts[4+whole])
        fail($sformatf("tile %0d after a stop takes %0d evaluations, expected %0d", whole,
                       evaluations_after - evaluations_before, counts[4+whole]));
    end
  endtask

  // RUN: BOUNDARY
  task automatic run_boundary;
    sink_mode = SINK_STRETCH;
    fork
      run_stream;

      // one hold across the end of the first tile
      begin
        while (beats_sent < tile_start[1] - 32)
          @(posedge clk);
        sink_mode = SINK_HOLD;
        repeat (BOUNDARY_HOLD) @(posedge clk);
        sink_mode = SINK_STRETCH;
      end
    join
    $display("highest FIFO level read %0d, longest pixel stall %0d clk cycles", fifo_level_max,
             pix_stall_max);
    if (detection_count >= 64 && fifo_level_max < 13)
      fail($sformatf("the FIFO never filled (highest level read %0d)", fifo_level_max));
  endtask

  // RUN: FLAT
  // The second case has its own cascade, loaded after a core reset so that the counters start
  // from 0 again.
  task automatic run_flat;
    run_stream;
    @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (20) @(posedge clk);
    load_case("flat_trunk");
    det_index = 0;
    run_stream;
  endtask

  // MAIN SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pix_random = next_random(32'h9E37_79B9 ^ seed);
    sink_random = next_random(32'h85EB_CA6B ^ (seed << 8));

    case (test_name)
      "workload", "backpressure":
        load_case("workload");
      "registers", "core_reset", "reg_reset", "handshake_race", "errors":
        load_case("small");
      "flat", "edges", "boundary", "tall":
        load_case(test_name);
      default: begin
        fail({"unknown test ", test_name});
        finish_run;
      end
    endcase

    // both resets, asserted from 1 ns so that they fall as edges
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= #1 1'b1;
    @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (20) @(posedge clk);

    case (test_name)
      "workload":       run_workload;
      "registers":      run_registers;
      "backpressure": begin
        gap_percent = 30;
        sink_mode = SINK_RANDOM;
        run_stream;
      end
      "core_reset":     run_core_reset;
      "reg_reset":      run_reg_reset;
      "handshake_race": run_handshake_race;
      "boundary":       run_boundary;
      "errors":         run_errors;
      "flat":           run_flat;
      default:          run_stream;
    endcase
    finish_run;
  end

endmodule
