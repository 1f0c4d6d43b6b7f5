`timescale 1ns/1fs

module knot_msr_tb;

  // SIZES AND LIMITS
  localparam int PAIRS              = 512;
  localparam int BAND_BEATS         = 16 * PAIRS;
  localparam int MAX_BANDS          = 8;
  localparam int MAX_BEATS          = MAX_BANDS * BAND_BEATS;
  localparam int RING_BITS          = 385;
  localparam int CONFIG_BITS        = 383;
  localparam int LEAD_IN_EDGES      = 2;
  localparam int BAND_PERIOD_LIMIT  = 8448;
  localparam int LATENCY_LIMIT      = 525;
  localparam int RESET_CLEAR_EDGES  = 3;
  localparam int FREEZE_ENTRY_EDGES = 4;
  localparam int FREEZE_EXIT_EDGES  = 8;
  localparam int CORE_RESET_CYCLES  = 6;
  localparam int RING_RESET_CYCLES  = 4;
  localparam int PROGRESS_LIMIT     = 20000;
  localparam int ROW_IDLE_CYCLES    = 1500;
  localparam int ROW_STALL_LIMIT    = 4;  // one-cycle flush wait of a row-0 beat, with margin
  localparam int EDGE_LIMIT         = 700000;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime PROBE_LEAD    = 0.01;

  // FEED MODES
  localparam int FEED_TOGETHER = 0;
  localparam int FEED_GAPS     = 1;
  localparam int FEED_ONE_BAND = 2;
  localparam int FEED_RULE     = 3;
  localparam int FEED_AHEAD    = 4;
  localparam int FEED_ROWS     = 5;

  // OUTPUT READY MODES
  localparam int OUT_HIGH      = 0;
  localparam int OUT_RANDOM    = 1;
  localparam int OUT_LOW       = 2;
  localparam int OUT_HOLD_LAST = 3;

  // IDLE RULES
  localparam int IDLE_ANY  = 0;
  localparam int IDLE_LOW  = 1;
  localparam int IDLE_HIGH = 2;

  // RANDOM STREAMS
  localparam int RANDOM_TEST     = 0;
  localparam int RANDOM_ANALYSIS = 1;
  localparam int RANDOM_REPAIR   = 2;
  localparam int RANDOM_OUTPUT   = 3;

  // PORTS
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         ring_shift     = 1'b0;
  logic         ring_in        = 1'b0;
  logic         ring_out;
  logic         analysis_valid = 1'b0;
  logic         analysis_ready;
  logic [111:0] analysis_data  = '0;
  logic         repair_valid   = 1'b0;
  logic         repair_ready;
  logic [111:0] repair_data    = '0;
  logic         out_valid;
  logic         out_ready      = 1'b0;
  logic [95:0]  out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [19:0]  scan_in        = '0;
  logic [19:0]  scan_out;

  knot_msr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .analysis_valid (analysis_valid),
    .analysis_ready (analysis_ready),
    .analysis_data  (analysis_data),
    .repair_valid   (repair_valid),
    .repair_ready   (repair_ready),
    .repair_data    (repair_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TEST SETTINGS
  string       test_name  = "workload";
  string       case_root  = "tests/cases";
  string       case_name  = "";
  string       next_test  = "";
  int          seed       = 1;
  realtime     clk_period = 0.943;
  int unsigned random_state [4];

  // CASE DATA
  logic [111:0]           input_beats  [MAX_BEATS];
  logic [95:0]            expect_beats [MAX_BEATS];
  logic [383:0]           config_line  [1];
  logic [3:0]             status_line  [1];
  logic [CONFIG_BITS-1:0] case_config  = '0;
  logic                   expect_overflow = 1'b0;
  int                     frame_bands  = 1;
  int                     strip_beats  = BAND_BEATS;

  // CLOCK STATE
  logic    core_probe     = 1'b0;
  logic    ring_probe     = 1'b0;
  longint  posedges       = 0;
  longint  ring_edges     = 0;
  realtime last_core_edge = 0;
  realtime last_ring_edge = 0;

  // STREAM STATE
  int     feed_mode          = FEED_TOGETHER;
  int     base_feed_mode     = FEED_TOGETHER;
  int     out_ready_mode     = OUT_HIGH;
  int     hold_band          = -1;
  int     analysis_sent      = 0;
  int     repair_sent        = 0;
  int     output_count       = 0;
  int     analysis_limit     = 0;
  int     repair_limit       = 0;
  int     next_epoch_strips  = 0;
  bit     restart_allowed    = 1'b0;
  bit     analysis_took      = 1'b0;
  bit     repair_took        = 1'b0;
  bit     driver_flush       = 1'b0;
  int     analysis_gap       = 0;
  int     repair_gap         = 0;
  int     out_low_burst      = 0;
  int     repair_idle_row    = -1;
  longint repair_edges [$];

  // CORE STATE AS THE BENCH SEES IT
  bit     core_started       = 1'b0;
  bit     stopping           = 1'b0;
  longint stop_edge          = 0;
  longint reset_fall_edge    = 0;
  int     reset_count        = 0;
  longint last_output_edge   = -1;
  longint start_edge         = 0;
  longint test_start_edge    = 0;

  // OUTPUT CHECK STATE
  bit          hold_pending      = 1'b0;
  logic [95:0] held_data         = '0;
  int          hold_reset_count  = 0;
  bit          out_valid_before  = 1'b0;
  bit          out_taken_before  = 1'b0;
  int          quiet_edges       = 0;
  int          analysis_stalls   = 0;
  int          repair_stalls     = 0;
  int          lead_rows_max     = 0;
  int          shared_lead_min   = 1000;
  bit          row_stall_check   = 1'b0;
  bit          row_open          = 1'b0;
  int          row_stall         = 0;
  int          row_stall_max     = 0;
  int          row_entry_max     = 0;

  // FIGURES
  bit     timing_checks   = 1'b0;
  longint latency_max     = 0;
  longint band_gap_max    = 0;
  int     band_starts     = 0;
  longint last_band_edge  = 0;

  // RING STATE
  logic [CONFIG_BITS-1:0] ring_model        = '0;
  bit                     ring_abort        = 1'b0;
  bit                     access_active     = 1'b0;
  int                     access_edge       = 0;
  int                     access_count      = 0;
  longint                 access_first_edge = 0;
  longint                 shift_rise_edge   = 0;
  longint                 shift_fall_edge   = 0;
  longint                 ring_quiet        = 0;
  longint                 ring_reset_age    = 0;
  int                     idle_rule         = IDLE_ANY;
  longint                 idle_rule_from    = 0;
  bit                     idle_known        = 1'b0;
  bit                     idle_seen         = 1'b0;

  // HELPERS
  bit failed = 1'b0;

  function automatic void fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, core edge %0d, time %0t)", message, test_name, posedges, $realtime);
    $finish;
  endfunction

  function automatic int unsigned draw(input int stream, input int unsigned range);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x % range;
  endfunction

  function automatic realtime clock_phase(input realtime period);
    // The 137 fs tail keeps every asynchronous change off the clock edges.
    return period * (0.05 + 0.9 * real'(draw(RANDOM_TEST, 1000)) / 1000.0) + 0.000137;
  endfunction

  function automatic logic [CONFIG_BITS-1:0] default_config();
    logic [CONFIG_BITS-1:0] bits;
    bits = '0;
    bits[8:1]   = 8'd16;
    bits[18:11] = 8'd32;
    bits[26:19] = 8'd96;
    bits[35:27] = 9'd0;
    bits[44:36] = 9'd64;
    bits[53:45] = 9'd160;
    bits[62:54] = 9'd256;
    for (int s = 0; s < 16; s++) begin
      bits[63 + 12 * s +: 12] = 12'd256;
      bits[255 + 8 * s +: 8]  = 8'd8;
    end
    return bits;
  endfunction

  function automatic logic [CONFIG_BITS-1:0] run_config(input logic run);
    logic [CONFIG_BITS-1:0] bits;
    bits    = case_config;
    bits[0] = run;
    return bits;
  endfunction

  function automatic int expected_overflow_mid();
    return expect_overflow ? -1 : 0;
  endfunction

  // CASE LOADING
  task automatic load_case();
    string path;
    path = {case_root, "/", case_name};
    $readmemh({path, "/config.hex"}, config_line);
    $readmemh({path, "/status.hex"}, status_line);
    case_config     = config_line[0][CONFIG_BITS-1:0];
    expect_overflow = status_line[0][0];
    frame_bands     = (case_config[8:1] == 8'd0) ? 256 : int'(case_config[8:1]);
    if (frame_bands > MAX_BANDS)
      fail($sformatf("case %s has %0d bands a strip, the bench holds %0d", case_name, frame_bands, MAX_BANDS));
    strip_beats = frame_bands * BAND_BEATS;
    $readmemh({path, "/input.hex"}, input_beats);
    $readmemh({path, "/expect.hex"}, expect_beats);
  endtask

  // CORE CLOCK
  initial begin
    real period_argument;
    if ($value$plusargs("period_ns=%f", period_argument))
      clk_period = period_argument;
    forever begin
      #(clk_period / 2 - PROBE_LEAD);
      core_probe = 1'b1;
      #(PROBE_LEAD);
      core_probe     = 1'b0;
      posedges       = posedges + 1;
      last_core_edge = $realtime;
      clk            = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
    end
  end

  // RING CLOCK
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(1.234567 + 0.613 * (phase_seed % 16));
    forever begin
      #(RING_PERIOD / 2 - PROBE_LEAD);
      ring_probe = 1'b1;
      #(PROBE_LEAD);
      ring_probe     = 1'b0;
      ring_edges     = ring_edges + 1;
      last_ring_edge = $realtime;
      ring_clk       = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
    end
  end

  // EDGE STAMPS
  always @(posedge ring_shift)
    shift_rise_edge = posedges;

  always @(negedge ring_shift)
    shift_fall_edge = posedges;

  always @(negedge rst_n or negedge ring_rst_n) begin
    $display("reset falls at core edge %0d: rst_n %0b, ring_rst_n %0b, ring access edge %0d, analysis beat %0d",
             posedges, rst_n, ring_rst_n, access_active ? access_edge : 0, analysis_sent);
    reset_fall_edge = posedges;
    reset_count     = reset_count + 1;
    core_started    = 1'b0;
    stopping        = 1'b0;
    idle_rule       = IDLE_ANY;
  end

  always @(negedge ring_rst_n) begin
    ring_model = default_config();
    ring_abort = 1'b1;
  end

  // OUTPUTS MOVE ONLY AT CLOCK EDGES
  always @(analysis_ready or repair_ready or out_valid)
    if (posedges > 0 && $realtime != last_core_edge)
      fail("a ready or valid output changed between clk edges");

  always @(ring_out)
    if (ring_edges > 0 && $realtime != last_ring_edge)
      fail("ring_out changed between ring_clk edges");

  // DMA RULE
  function automatic bit repair_permitted();
    int band;
    int delivered;
    int total;
    bit last_of_strip;
    bit rule;
    band          = repair_sent / BAND_BEATS;
    delivered     = analysis_sent / BAND_BEATS;
    total         = analysis_limit / BAND_BEATS;
    last_of_strip = ((band + 1) % frame_bands) == 0;
    rule          = delivered >= band + 2 || (last_of_strip && delivered >= band + 1);
    case (feed_mode)
      FEED_TOGETHER: return rule && (delivered >= band + 2 || analysis_sent == analysis_limit);
      FEED_GAPS:     return rule && !(band == hold_band && analysis_sent < (band + 3) * BAND_BEATS && analysis_sent < analysis_limit);
      FEED_ONE_BAND: return delivered >= ((band + 2 < total) ? band + 2 : total);
      FEED_ROWS:     return delivered >= band + 3 || analysis_sent == analysis_limit;
      default:       return rule;
    endcase
  endfunction

  function automatic bit analysis_permitted();
    int band;
    band = analysis_sent / BAND_BEATS;
    if (feed_mode == FEED_ONE_BAND)
      return band < 2 || repair_sent / BAND_BEATS >= band - 1;
    return 1'b1;
  endfunction

  function automatic int draw_gap(input int stream, input int next_index);
    int r;
    int gap;
    if (feed_mode != FEED_GAPS)
      return 0;
    r   = int'(draw(stream, 1000));
    gap = 0;
    if (r >= 850 && r < 980)
      gap = 1 + int'(draw(stream, 2));
    else if (r >= 980 && r < 999)
      gap = 3 + int'(draw(stream, 16));
    else if (r >= 999)
      gap = 64 + int'(draw(stream, 256));

    // Analysis slows down three bands ahead, so that the repair lanes catch up
    // with the labeler inside one band set.
    if (stream == RANDOM_ANALYSIS && hold_band >= 0 && next_index / BAND_BEATS == hold_band + 3
        && repair_sent / BAND_BEATS == hold_band && repair_sent > 0)
      gap = gap + 1 + int'(draw(stream, 3));

    // The next strip's row 0 arriving a cycle late meets the line-buffer flush.
    if (next_index % strip_beats == 0 && next_index > 0)
      gap = gap + int'(draw(stream, 3));
    return gap;
  endfunction

  // EPOCHS
  function automatic void open_epoch(input int strips);
    analysis_sent     = 0;
    repair_sent       = 0;
    output_count      = 0;
    analysis_limit    = strips * strip_beats;
    repair_limit      = analysis_limit;
    next_epoch_strips = 0;
    restart_allowed   = 1'b0;
    band_starts       = 0;
    stopping          = 1'b0;
    feed_mode         = base_feed_mode;
    repair_edges.delete();
    repair_idle_row = -1;
    row_open        = 1'b0;
    row_stall       = 0;
    driver_flush    = 1'b1;
  endfunction

  // STREAM DRIVERS
  always @(negedge clk) begin
    if (driver_flush) begin
      analysis_valid <= 1'b0;
      repair_valid   <= 1'b0;
      analysis_took  = 1'b0;
      repair_took    = 1'b0;
      analysis_gap   = 0;
      repair_gap     = 0;
      driver_flush   = 1'b0;
    end else begin
      drive_analysis();
      drive_repair();
    end
    drive_out_ready();
  end

  task automatic drive_analysis();
    if (analysis_valid && !analysis_took)
      return;
    if (analysis_took) begin
      analysis_took = 1'b0;
      analysis_gap  = draw_gap(RANDOM_ANALYSIS, analysis_sent);
    end
    analysis_valid <= 1'b0;
    if (analysis_gap > 0) begin
      analysis_gap = analysis_gap - 1;
      return;
    end
    if (analysis_sent < analysis_limit && analysis_permitted()) begin
      analysis_valid <= 1'b1;
      analysis_data  <= input_beats[analysis_sent % strip_beats];
    end else if (analysis_sent == analysis_limit && next_epoch_strips > 0) begin
      analysis_valid <= 1'b1;
      analysis_data  <= input_beats[0];
    end
  endtask

  task automatic drive_repair();
    if (repair_valid && !repair_took)
      return;
    if (repair_took) begin
      repair_took = 1'b0;
      repair_gap  = draw_gap(RANDOM_REPAIR, repair_sent);
      if (feed_mode == FEED_GAPS && draw(RANDOM_REPAIR, 4) == 0)
        repair_gap = repair_gap + 1;
      if (feed_mode == FEED_AHEAD)
        repair_gap = 1 + int'(draw(RANDOM_REPAIR, 3));
    end
    repair_valid <= 1'b0;
    if (feed_mode == FEED_ROWS && repair_sent < repair_limit && repair_sent % PAIRS == 0
        && repair_sent / PAIRS != repair_idle_row && repair_permitted()) begin
      repair_idle_row = repair_sent / PAIRS;
      repair_gap      = ROW_IDLE_CYCLES;
    end
    if (repair_gap > 0) begin
      repair_gap = repair_gap - 1;
      return;
    end
    if (repair_sent < repair_limit && repair_permitted()) begin
      repair_valid <= 1'b1;
      repair_data  <= input_beats[repair_sent % strip_beats];
    end
  endtask

  task automatic drive_out_ready();
    case (out_ready_mode)
      OUT_HIGH:
        out_ready <= 1'b1;
      OUT_LOW:
        out_ready <= 1'b0;
      OUT_HOLD_LAST:
        out_ready <= (output_count != repair_limit - 1);
      default: begin
        if (out_low_burst > 0) begin
          out_low_burst = out_low_burst - 1;
          out_ready <= 1'b0;
        end else if (draw(RANDOM_OUTPUT, 1000) < 800) begin
          out_ready <= 1'b1;
        end else begin
          out_ready <= 1'b0;
          if (draw(RANDOM_OUTPUT, 100) == 0)
            out_low_burst = 16 + int'(draw(RANDOM_OUTPUT, 200));
        end
      end
    endcase
  endtask

  // TRANSFERS
  function automatic void analysis_taken(input longint edge_index, input bit lost);
    analysis_took = 1'b1;
    if (!core_started) begin
      if (!lost)
        fail("analysis beat taken while the core is not started");
      return;
    end
    if (analysis_sent == analysis_limit) begin
      if (next_epoch_strips == 0)
        fail("analysis beat taken beyond the strips offered");
      if (!restart_allowed)
        fail("analysis beat taken after a stop with run low");
      if (repair_sent != repair_limit || output_count != repair_limit || last_output_edge >= edge_index)
        fail("first beat of a new start taken before the stopped strip had left the output");
      analysis_sent     = 1;
      repair_sent       = 0;
      output_count      = 0;
      analysis_limit    = next_epoch_strips * strip_beats;
      repair_limit      = analysis_limit;
      next_epoch_strips = 0;
      restart_allowed   = 1'b0;
      band_starts       = 0;
      stopping          = 1'b0;
      feed_mode         = base_feed_mode;
      start_edge        = edge_index;
      idle_rule         = IDLE_LOW;
      idle_rule_from    = ring_edges + 12;
      return;
    end
    analysis_sent = analysis_sent + 1;
  endfunction

  function automatic void repair_taken(input longint edge_index, input bit lost);
    repair_took = 1'b1;
    if (!core_started) begin
      if (!lost)
        fail("repair beat taken while the core is not started");
      return;
    end
    if (repair_sent >= repair_limit)
      fail("repair beat taken beyond the bands offered");
    repair_edges.push_back(edge_index);
    repair_sent = repair_sent + 1;
  endfunction

  function automatic void output_taken(input longint edge_index, input bit lost);
    longint repair_edge;
    longint latency;
    int     index;
    if (!core_started) begin
      if (!lost)
        fail("output beat offered while the core is not started");
      return;
    end
    if (repair_edges.size() == 0)
      fail("output beat with no repair beat outstanding");
    repair_edge = repair_edges.pop_front();
    latency     = edge_index - repair_edge;
    index      = output_count % strip_beats;
    if (out_data !== expect_beats[index])
      fail($sformatf("output beat %0d (row %0d, pair %0d) is %h, expected %h",
                     output_count, index / PAIRS, index % PAIRS, out_data, expect_beats[index]));
    if (timing_checks && latency > LATENCY_LIMIT)
      fail($sformatf("repair beat %0d (row %0d, pair %0d) left after %0d cycles, limit %0d",
                     output_count, index / PAIRS, index % PAIRS, latency, LATENCY_LIMIT));
    if (latency > latency_max)
      latency_max = latency;
    if (output_count % BAND_BEATS == 0) begin
      if (band_starts > 0 && edge_index - last_band_edge > band_gap_max)
        band_gap_max = edge_index - last_band_edge;
      band_starts    = band_starts + 1;
      last_band_edge = edge_index;
    end
    output_count     = output_count + 1;
    last_output_edge = edge_index;
    if (stopping && output_count == repair_limit)
      idle_rule = IDLE_ANY;
  endfunction

  // CORE MONITOR
  always @(posedge core_probe) begin
    longint edge_index;
    bit     analysis_transfer;
    bit     repair_transfer;
    bit     output_transfer;
    bit     frozen_window;
    bit     lost;
    bit     progress_expected;

    edge_index        = posedges + 1;
    analysis_transfer = analysis_valid && analysis_ready;
    repair_transfer   = repair_valid && repair_ready;
    output_transfer   = out_valid && out_ready;
    lost              = edge_index - reset_fall_edge <= RESET_CLEAR_EDGES;

    if (edge_index - test_start_edge > EDGE_LIMIT)
      fail("watchdog: the test ran past its cycle limit");

    // freeze window
    frozen_window = 1'b0;
    if (ring_shift && edge_index - shift_rise_edge > FREEZE_ENTRY_EDGES)
      frozen_window = 1'b1;
    if (!ring_shift && access_count > 0 && edge_index - shift_fall_edge <= FREEZE_EXIT_EDGES
        && shift_fall_edge - shift_rise_edge > FREEZE_ENTRY_EDGES)
      frozen_window = 1'b1;
    if (frozen_window) begin
      if (analysis_ready || repair_ready)
        fail("a stream ready is high while the core is frozen");
      if (out_valid && (!out_valid_before || out_taken_before))
        fail("a new output beat was offered while the core is frozen");
    end

    // reset and start
    if (!core_started && !lost && (analysis_ready || repair_ready || out_valid))
      fail($sformatf("ready or valid high while the core is not started (analysis %0b, repair %0b, out %0b)",
                     analysis_ready, repair_ready, out_valid));

    // output hold
    if (hold_pending && reset_count == hold_reset_count && rst_n && ring_rst_n) begin
      if (!out_valid)
        fail("out_valid withdrawn before the beat was taken");
      else if (out_data !== held_data)
        fail("out_data changed while the beat was offered");
    end
    hold_pending     = out_valid && !out_ready;
    held_data        = out_data;
    hold_reset_count = reset_count;
    out_valid_before = out_valid;
    out_taken_before = output_transfer;

    if (core_started && analysis_valid && !analysis_ready)
      analysis_stalls = analysis_stalls + 1;
    if (core_started && repair_valid && !repair_ready)
      repair_stalls = repair_stalls + 1;

    if (core_started && repair_sent > 0 && (analysis_sent - repair_sent) / PAIRS > lead_rows_max)
      lead_rows_max = (analysis_sent - repair_sent) / PAIRS;
    if (core_started && analysis_sent / BAND_BEATS - repair_sent / BAND_BEATS == 3
        && (analysis_sent - repair_sent) / PAIRS < shared_lead_min)
      shared_lead_min = (analysis_sent - repair_sent) / PAIRS;

    // analysis waits inside a row
    if (row_stall_check && core_started) begin
      if (analysis_valid && !analysis_ready) begin
        row_stall = row_stall + 1;
      end else begin
        if (row_open && row_stall > ROW_STALL_LIMIT)
          fail($sformatf("analysis_ready held low %0d cycles inside row %0d of band %0d before pair %0d, limit %0d",
                         row_stall, (analysis_sent / PAIRS) % 16, analysis_sent / BAND_BEATS,
                         analysis_sent % PAIRS, ROW_STALL_LIMIT));
        if (row_open && row_stall > row_stall_max)
          row_stall_max = row_stall;
        if (!row_open && row_stall > row_entry_max)
          row_entry_max = row_stall;
        row_stall = 0;
      end
      if (analysis_transfer && analysis_sent % PAIRS == 0)
        row_open = 1'b1;
      if (analysis_transfer && analysis_sent % PAIRS == PAIRS - 1)
        row_open = 1'b0;
    end

    if (analysis_transfer)
      analysis_taken(edge_index, lost);
    if (output_transfer)
      output_taken(edge_index, lost);
    if (repair_transfer)
      repair_taken(edge_index, lost);

    // progress watchdog
    progress_expected = core_started && (out_ready_mode == OUT_HIGH || out_ready_mode == OUT_RANDOM)
                        && (analysis_sent < analysis_limit || output_count < repair_limit || next_epoch_strips > 0);
    if (analysis_transfer || repair_transfer || output_transfer || ring_shift || !progress_expected)
      quiet_edges = 0;
    else
      quiet_edges = quiet_edges + 1;
    if (quiet_edges > PROGRESS_LIMIT)
      fail($sformatf("no transfer for %0d cycles (analysis %0d, repair %0d, output %0d of %0d)",
                     PROGRESS_LIMIT, analysis_sent, repair_sent, output_count, repair_limit));
  end

  // RING MONITOR
  always @(posedge ring_probe) begin
    if (ring_shift)
      ring_quiet = 0;
    else
      ring_quiet = ring_quiet + 1;
    if (!ring_rst_n)
      ring_reset_age = 0;
    else
      ring_reset_age = ring_reset_age + 1;

    idle_known = !ring_shift && ring_quiet >= 3 && ring_reset_age >= 6;
    idle_seen  = ring_out;
    if (idle_known && ring_edges >= idle_rule_from) begin
      if (idle_rule == IDLE_LOW && ring_out)
        fail("idle reads 1 while the core has work in flight");
      if (idle_rule == IDLE_HIGH && !ring_out)
        fail("idle reads 0 while the core is stopped");
    end
  end

  // RING ACCESS
  task automatic ring_access(input logic [CONFIG_BITS-1:0] write_bits, output logic [RING_BITS-1:0] read_bits,
                             output bit aborted);
    int shift;
    aborted   = 1'b0;
    read_bits = '0;
    @(negedge ring_clk);
    ring_abort    = 1'b0;
    access_active = 1'b1;
    access_edge   = 0;
    ring_shift    = 1'b1;
    for (int ring_edge = 1; ring_edge <= LEAD_IN_EDGES + RING_BITS; ring_edge++) begin
      shift = ring_edge - LEAD_IN_EDGES;

      // Lead-in edges carry noise and the status positions take ones, so a ring
      // that shifts early or keeps shifted status bits shows it.
      if (shift < 1)
        ring_in = draw(RANDOM_TEST, 2) == 1;
      else if (shift <= RING_BITS - CONFIG_BITS)
        ring_in = 1'b1;
      else
        ring_in = write_bits[RING_BITS - shift];

      @(posedge ring_probe);
      if (ring_edge == 1)
        access_first_edge = ring_edges + 1;
      if (shift >= 1)
        read_bits[RING_BITS - shift] = ring_out;
      access_edge = ring_edge;
      @(negedge ring_clk);
      if (ring_abort) begin
        aborted = 1'b1;
        break;
      end
    end
    ring_shift    = 1'b0;
    ring_in       = 1'b0;
    access_count  = access_count + 1;
    access_active = 1'b0;
    access_edge   = 0;
  endtask

  task automatic ring_exchange(input logic [CONFIG_BITS-1:0] write_bits, input int expect_idle,
                               input int expect_overflow_bit, output bit aborted);
    logic [RING_BITS-1:0] read_bits;
    ring_access(write_bits, read_bits, aborted);
    if (aborted)
      return;
    if (read_bits[CONFIG_BITS-1:0] !== ring_model)
      fail($sformatf("configuration read back as %h, expected %h", read_bits[CONFIG_BITS-1:0], ring_model));
    if (expect_idle >= 0 && read_bits[384] !== expect_idle[0])
      fail($sformatf("status idle read as %0b, expected %0d", read_bits[384], expect_idle));
    if (expect_overflow_bit >= 0 && read_bits[383] !== expect_overflow_bit[0])
      fail($sformatf("status label_overflow read as %0b, expected %0d", read_bits[383], expect_overflow_bit));
    ring_model  = write_bits;
  endtask

  // SEQUENCE STEPS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic power_on();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(RING_RESET_CYCLES + 2);
    @(negedge clk);
    #(clock_phase(clk_period));
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_cycles(8);
    idle_rule      = IDLE_HIGH;
    idle_rule_from = 0;
  endtask

  task automatic start_core(input int strips, input int expect_overflow_bit);
    bit aborted;
    open_epoch(strips);

    // A beat offered ahead of the start must wait for it.
    core_cycles(200);
    ring_exchange(run_config(1'b1), 1, expect_overflow_bit, aborted);
    if (aborted)
      fail("start access aborted");
    core_started   = 1'b1;
    start_edge     = posedges;
    idle_rule      = IDLE_LOW;
    idle_rule_from = ring_edges + 12;
  endtask

  task automatic stop_core(input int expect_overflow_bit);
    bit aborted;
    ring_exchange(run_config(1'b0), 0, expect_overflow_bit, aborted);
    if (aborted)
      fail("stop access aborted");
    stop_edge = posedges;

    // The strip in flight is finished, so the DMA offers up to its end.
    analysis_limit = ((analysis_sent + strip_beats - 1) / strip_beats) * strip_beats;
    repair_limit   = analysis_limit;
    feed_mode      = FEED_RULE;
    stopping       = 1'b1;
    if (output_count == repair_limit)
      idle_rule = IDLE_ANY;
  endtask

  task automatic wait_idle();
    longint limit_edge;
    limit_edge = stop_edge + longint'(frame_bands + 2) * BAND_PERIOD_LIMIT;
    forever begin
      @(posedge ring_clk);
      if (idle_known && idle_seen)
        break;
      if (posedges > limit_edge)
        fail("idle did not rise within frame_bands + 2 band periods of the stop");
    end
    if (analysis_sent != analysis_limit || repair_sent != repair_limit || output_count != repair_limit)
      fail("idle rose before every accepted beat had left the output");
    $display("idle rose %0d cycles after the stop, limit %0d", posedges - stop_edge, limit_edge - stop_edge);
    core_started   = 1'b0;
    stopping       = 1'b0;
    idle_rule      = IDLE_HIGH;
    idle_rule_from = 0;
  endtask

  task automatic wait_analysis(input int target);
    wait (analysis_sent >= target);
  endtask

  task automatic wait_outputs();
    wait (analysis_sent == analysis_limit && repair_sent == repair_limit && output_count == repair_limit);
  endtask

  task automatic finish_test();
    wait_outputs();
    stop_core(int'(expect_overflow));
    wait_idle();
    core_cycles(100);
    $display("analysis ran up to %0d rows ahead of repair", lead_rows_max);
    if (shared_lead_min < 1000)
      $display("analysis led repair by %0d rows at least while both were in one band set", shared_lead_min);
    if (timing_checks) begin
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("repair latency %0d exceeds %0d", latency_max, LATENCY_LIMIT));
      if (band_gap_max > BAND_PERIOD_LIMIT)
        fail($sformatf("output band starts %0d cycles apart, limit %0d", band_gap_max, BAND_PERIOD_LIMIT));
    end
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    #(clock_phase(clk_period));
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(clock_phase(RING_PERIOD));
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  // Both releases fall in the first half of a ring_clk period, so an access raised at the next
  // falling edge takes the first rising edge after the release as its first edge.
  function automatic realtime early_phase();
    return RING_PERIOD * (0.05 + 0.35 * real'(draw(RANDOM_TEST, 1000)) / 1000.0) + 0.000137;
  endfunction

  task automatic check_first_edge(input longint release_edge, input int first_edge);
    if (access_first_edge != release_edge + first_edge)
      fail($sformatf("access began at ring_clk edge %0d after the release, not at edge %0d",
                     access_first_edge - release_edge, first_edge));
    $display("access from ring_clk edge %0d to %0d, release after edge %0d",
             access_first_edge, access_first_edge + LEAD_IN_EDGES + RING_BITS - 1, release_edge);
  endtask

  task automatic quick_access(input logic [CONFIG_BITS-1:0] write_bits, input int expect_overflow_bit,
                              input longint release_edge, input int first_edge);
    bit aborted;
    wait (ring_edges >= release_edge + first_edge - 1);
    ring_exchange(write_bits, 1, expect_overflow_bit, aborted);
    if (aborted)
      fail("access after the reset aborted");
    check_first_edge(release_edge, first_edge);
    idle_rule      = IDLE_HIGH;
    idle_rule_from = ring_edges + 2;
  endtask

  task automatic early_access_read_late(input logic [CONFIG_BITS-1:0] write_bits, input longint release_edge);
    bit aborted;
    int lag;
    logic [RING_BITS-1:0] read_bits;
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] mask;
    ring_access(write_bits, read_bits, aborted);
    if (aborted)
      fail("access after the reset aborted");
    check_first_edge(release_edge, 1);

    expected = {1'b1, 1'b0, ring_model};
    lag      = 0;
    for (int late = 1; late <= 2 && lag == 0; late++) begin
      mask = {RING_BITS{1'b1}} >> late;
      if ((read_bits & mask) === (expected >> late))
        lag = late;
    end
    if (lag == 0)
      fail($sformatf("access at the first edge after the ring reset read %h, not the ring %h one or two positions late",
                     read_bits, expected));
    $display("ring_out read %0d positions late", lag);
    ring_model     = write_bits;
    idle_rule      = IDLE_HIGH;
    idle_rule_from = ring_edges + 2;
  endtask

  task automatic after_reset(input int strips, input int resets_before);
    wait (reset_count != resets_before);
    wait (posedges >= reset_fall_edge + RESET_CLEAR_EDGES + 1);
    open_epoch(strips);
    wait (rst_n && ring_rst_n);
    ring_cycles(8);
    idle_rule      = IDLE_HIGH;
    idle_rule_from = ring_edges + 2;
  endtask

  // TESTS
  task automatic test_clean(input int strips);
    timing_checks = 1'b1;
    power_on();
    start_core(strips, 0);
    wait_outputs();
    if (test_name == "workload") begin
      $display("FIGURE band_cycles %0d", band_gap_max);
      $display("FIGURE repair_latency %0d", latency_max);
      $display("FIGURE cycles %0d", last_output_edge - start_edge);
    end else begin
      $display("band_cycles %0d repair_latency %0d", band_gap_max, latency_max);
    end
    $display("stall cycles: analysis %0d, repair %0d", analysis_stalls, repair_stalls);
    finish_test();
  endtask

  task automatic test_stalls();
    base_feed_mode = FEED_GAPS;
    out_ready_mode = OUT_RANDOM;
    hold_band      = 0;
    power_on();
    start_core(2, 0);
    finish_test();
  endtask

  // Repair runs at a third of the analysis rate, so analysis reaches three bands ahead and
  // then waits at row starts for the weight reads of the band three behind.
  task automatic test_dense();
    base_feed_mode = FEED_AHEAD;
    power_on();
    start_core(5, 0);
    wait_outputs();
    $display("stall cycles: analysis %0d, repair %0d", analysis_stalls, repair_stalls);
    if (lead_rows_max < 3 * 16 - 2)  // three bands, less the rows held in the line buffers
      fail($sformatf("analysis ran only %0d rows ahead of repair", lead_rows_max));
    finish_test();
  endtask

  // One band a strip, so repair band 0 is offered as soon as the analysis stream ends, well
  // before its growth is complete.
  task automatic test_repair_interlock();
    timing_checks = 1'b1;
    power_on();
    start_core(1, 0);
    wait_outputs();
    $display("repair latency %0d, repair stall cycles %0d", latency_max, repair_stalls);
    finish_test();
  endtask

  // Repair runs three bands behind and idles before each row, so analysis waits for the row
  // interlock at every row from band 3 on.
  task automatic test_row_interlock();
    base_feed_mode  = FEED_ROWS;
    row_stall_check = 1'b1;
    power_on();
    start_core(2, 0);
    wait_outputs();
    $display("analysis waited up to %0d cycles before a row and %0d inside one", row_entry_max, row_stall_max);
    finish_test();
  endtask

  task automatic test_one_band();
    base_feed_mode = FEED_ONE_BAND;
    power_on();
    start_core(2, 0);
    finish_test();
  endtask

  task automatic test_ring();
    bit aborted;
    logic [CONFIG_BITS-1:0] passing;
    power_on();
    start_core(2, 0);

    // write in mid-band, output held across it
    wait_analysis(2 * BAND_BEATS + 1024 + int'(draw(RANDOM_TEST, 3072)));
    out_ready_mode = OUT_LOW;
    core_cycles(20 + int'(draw(RANDOM_TEST, 20)));
    ring_exchange(run_config(1'b1), 0, expected_overflow_mid(), aborted);
    core_cycles(30);
    out_ready_mode = OUT_HIGH;

    // status read in mid-band, random output ready
    wait_analysis(3 * BAND_BEATS + 2048 + int'(draw(RANDOM_TEST, 4096)));
    out_ready_mode = OUT_RANDOM;
    ring_exchange(run_config(1'b1), 0, expected_overflow_mid(), aborted);
    core_cycles(200);
    out_ready_mode = OUT_HIGH;

    wait_outputs();
    stop_core(int'(expect_overflow));
    wait_idle();

    // A one crosses the run position on the last shifting edge, and run ends 0.
    passing    = run_config(1'b0);
    passing[1] = 1'b1;
    open_epoch(1);
    ring_exchange(passing, 1, int'(expect_overflow), aborted);
    core_cycles(2000);
    ring_exchange(run_config(1'b0), 1, int'(expect_overflow), aborted);
    core_cycles(2000);
  endtask

  task automatic test_stop();
    bit aborted;
    power_on();

    // run cleared in mid-strip
    start_core(3, 0);
    wait_analysis(2 * BAND_BEATS + 2048 + int'(draw(RANDOM_TEST, 4096)));
    stop_core(expected_overflow_mid());
    wait (analysis_sent == analysis_limit);
    next_epoch_strips = 1;
    wait_idle();
    core_cycles(300);

    // run cleared at a strip boundary and set again before idle
    start_core(1, int'(expect_overflow));
    wait (analysis_sent == analysis_limit);
    core_cycles(50);
    out_ready_mode = OUT_HOLD_LAST;
    stop_core(int'(expect_overflow));
    wait (repair_sent == repair_limit && output_count == repair_limit - 1);
    core_cycles(100);
    ring_exchange(run_config(1'b1), 0, int'(expect_overflow), aborted);
    restart_allowed   = 1'b1;
    next_epoch_strips = 1;
    core_cycles(300);
    out_ready_mode = OUT_HIGH;
    wait (stopping == 1'b0);
    finish_test();
  endtask

  task automatic test_core_reset();
    bit aborted;
    int reset_edge;
    int resets_before;
    longint release_edge;
    realtime reset_length;
    logic [CONFIG_BITS-1:0] inverted;
    power_on();
    start_core(2, 0);

    // core reset alone in mid-traffic
    wait_analysis(BAND_BEATS + 512 + int'(draw(RANDOM_TEST, 2 * BAND_BEATS)));
    resets_before = reset_count;
    fork
      core_reset_pulse();
      after_reset(1, resets_before);
    join
    core_cycles(1500);

    // run low with a second core reset inside the access, then run high
    reset_edge = 5 + int'(draw(RANDOM_TEST, 370));
    fork
      ring_exchange(run_config(1'b0), 1, 0, aborted);
      begin
        wait (access_active && access_edge == reset_edge);
        core_reset_pulse();
      end
    join
    idle_rule      = IDLE_HIGH;
    idle_rule_from = ring_edges + 8;
    core_cycles(300);
    start_core(1, 0);
    finish_test();

    // access at the first ring_clk edge after a core reset, every field inverted
    reset_length = CORE_RESET_CYCLES * clk_period;
    @(posedge ring_clk);
    #(early_phase() + RING_PERIOD * $ceil(reset_length / RING_PERIOD) - reset_length);
    rst_n = 1'b0;
    #(reset_length);
    rst_n        = 1'b1;
    release_edge = ring_edges;
    inverted     = ~run_config(1'b0);
    inverted[0]  = 1'b0;
    quick_access(inverted, expected_overflow_mid(), release_edge, 1);
    core_cycles(300);
    start_core(1, 0);
    finish_test();
  endtask

  task automatic test_ring_reset();
    bit aborted;
    int reset_edge;
    int resets_before;
    longint release_edge;
    logic [CONFIG_BITS-1:0] inverted;
    power_on();
    start_core(2, 0);

    // ring reset alone in mid-traffic
    wait_analysis(BAND_BEATS + 512 + int'(draw(RANDOM_TEST, 2 * BAND_BEATS)));
    resets_before = reset_count;
    fork
      ring_reset_pulse();
      after_reset(1, resets_before);
    join
    core_cycles(500);
    ring_exchange(run_config(1'b0), 1, 0, aborted);

    // ring reset inside an access
    reset_edge    = 3 + int'(draw(RANDOM_TEST, 380));
    resets_before = reset_count;
    fork
      ring_exchange(run_config(1'b0), 1, 0, aborted);
      begin
        wait (access_active && access_edge == reset_edge);
        ring_reset_pulse();
      end
    join
    if (!aborted)
      fail("ring reset did not end the access");
    after_reset(1, resets_before);
    start_core(1, 0);
    finish_test();

    // access at the third ring_clk edge after a ring reset
    @(posedge ring_clk);
    #(early_phase());
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n   = 1'b1;
    release_edge = ring_edges;
    quick_access(run_config(1'b0), 0, release_edge, 3);
    core_cycles(300);
    start_core(1, 0);
    finish_test();

    // access at the first ring_clk edge after a ring reset, every field inverted
    @(posedge ring_clk);
    #(early_phase());
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD);
    ring_rst_n   = 1'b1;
    release_edge = ring_edges;
    inverted     = ~run_config(1'b0);
    inverted[0]  = 1'b0;
    early_access_read_late(inverted, release_edge);
    core_cycles(300);
    ring_exchange(run_config(1'b0), 1, 0, aborted);
    if (aborted)
      fail("access after the early access aborted");
    start_core(1, 0);
    finish_test();
  endtask

  task automatic test_both_resets();
    bit aborted;
    int resets_before;
    int access_targets [4] = '{1, 3, 200, 387};
    int target_edge;
    realtime offset;
    power_on();
    start_core(1, 0);
    for (int iteration = 0; iteration < 8; iteration++) begin
      if (iteration % 4 == 1 || iteration % 4 == 3)
        core_cycles(1 + iteration + int'(draw(RANDOM_TEST, 8)));
      else
        core_cycles(600 + int'(draw(RANDOM_TEST, 1500)));

      // offset swept across the ring_clk period
      offset = iteration * RING_PERIOD / 8 + 0.000593;
      // Idle still reads 1 in an access that closely follows the start.
      if (iteration >= 4) begin
        fork
          ring_exchange(run_config(1'b1), (iteration % 2 == 1) ? -1 : 0, -1, aborted);
        join_none
        target_edge = access_targets[iteration - 4];
        wait (access_active && access_edge == target_edge);
        @(posedge ring_clk);
      end else begin
        @(posedge ring_clk);
      end
      #(offset);
      resets_before = reset_count;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      case (iteration % 3)
        0: begin
          #(RING_RESET_CYCLES * RING_PERIOD);
          rst_n      = 1'b1;
          ring_rst_n = 1'b1;
        end
        1: begin
          #(CORE_RESET_CYCLES * clk_period);
          rst_n = 1'b1;
          #(RING_RESET_CYCLES * RING_PERIOD - CORE_RESET_CYCLES * clk_period);
          ring_rst_n = 1'b1;
        end
        default: begin
          #(RING_RESET_CYCLES * RING_PERIOD);
          ring_rst_n = 1'b1;
          #(clock_phase(clk_period));
          rst_n = 1'b1;
        end
      endcase
      wait (!access_active);
      after_reset(1, resets_before);
      start_core(1, 0);
    end
    finish_test();
  endtask

  // TEST DISPATCH
  task automatic clear_test_state();
    base_feed_mode  = FEED_TOGETHER;
    feed_mode       = FEED_TOGETHER;
    out_ready_mode  = OUT_HIGH;
    hold_band       = -1;
    timing_checks   = 1'b0;
    row_stall_check = 1'b0;
    latency_max     = 0;
    band_gap_max    = 0;
    analysis_stalls = 0;
    repair_stalls   = 0;
    lead_rows_max   = 0;
    shared_lead_min = 1000;
    row_stall_max   = 0;
    row_entry_max   = 0;
    quiet_edges     = 0;
    test_start_edge = posedges;
  endtask

  task automatic run_test(input bit case_given);
    case (test_name)
      "overflow", "edges", "quiet", "dense": case_name = test_name;
      "repair_interlock":                    case_name = "overflow";
      "row_interlock":                       case_name = "diagonal";
      default:                               case_name = "workload";
    endcase
    if (case_given)
      void'($value$plusargs("case=%s", case_name));
    load_case();
    ring_model = default_config();
    clear_test_state();
    $display("test %s on case %s from core edge %0d", test_name, case_name, posedges);

    case (test_name)
      "workload":         test_clean(3);
      "stalls":           test_stalls();
      "one_band":         test_one_band();
      "dense":            test_dense();
      "ring":             test_ring();
      "stop":             test_stop();
      "core_reset":       test_core_reset();
      "ring_reset":       test_ring_reset();
      "both_resets":      test_both_resets();
      "repair_interlock": test_repair_interlock();
      "row_interlock":    test_row_interlock();
      "overflow", "edges", "quiet":
        test_clean(frame_bands >= 2 ? 2 : 3);
      default:
        fail({"unknown test ", test_name});
    endcase
  endtask

  // MAIN SEQUENCE
  // Sign-off takes at most twelve runs, so a run may carry a second test (+then=NAME). It starts
  // from a fresh power-on with its own case, and +case applies to the first test only.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (stream * 32'h27D4EB2F) | 32'h1;
    for (int stream = 0; stream < 4; stream++)
      repeat (4) void'(draw(stream, 2));

    run_test(1'b1);
    if (next_test != "") begin
      @(negedge clk);
      #(clock_phase(clk_period));
      test_name = next_test;
      run_test(1'b0);
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
