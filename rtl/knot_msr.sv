// Knot-MSR top: pixel-shift motion segmentation and repair.
module knot_msr
  import knot_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_in,
  output logic         ring_out,

  // ANALYSIS STREAM
  input  logic         analysis_valid,
  output logic         analysis_ready,
  input  logic [111:0] analysis_data,

  // REPAIR STREAM
  input  logic         repair_valid,
  output logic         repair_ready,
  input  logic [111:0] repair_data,

  // OUTPUT STREAM
  input  logic         out_ready,
  output logic         out_valid,
  output logic [95:0]  out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int LABEL_ENTRIES = 32;

  // Chains are stitched after synthesis.
  assign scan_out = 20'd0;

  // RESETS AND RUN STATE
  logic port_reset;
  logic rst;
  logic frozen;
  logic idle;
  logic start;

  knot_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_request (!rst_n | !ring_rst_n),
    .scan_mode     (scan_mode),
    .reset         (port_reset)
  );

  // CONFIGURATION FIELDS
  logic [CFG_BITS-1:0] settings;
  logic                label_overflow;
  logic                run;
  logic [7:0]          frame_bands;
  logic [1:0]          reference_shot;
  logic [7:0]          weak_threshold;
  logic [7:0]          strong_threshold;
  logic [35:0]         weights;
  logic [191:0]        noise_offset;
  logic [127:0]        noise_slope;

  knot_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .label_overflow (label_overflow),
    .idle           (idle),
    .settings       (settings)
  );

  assign run              = settings[CFG_RUN];
  assign frame_bands      = settings[CFG_FRAME_BANDS +: 8];
  assign reference_shot   = settings[CFG_REFERENCE_SHOT +: 2];
  assign weak_threshold   = settings[CFG_WEAK_THRESHOLD +: 8];
  assign strong_threshold = settings[CFG_STRONG_THRESHOLD +: 8];
  assign weights          = settings[CFG_WEIGHT +: 36];
  assign noise_offset     = settings[CFG_NOISE_OFFSET +: 192];
  assign noise_slope      = settings[CFG_NOISE_SLOPE +: 128];

  // UNIT CLOCKS
  logic unit_enable;
  logic grower_busy;
  logic keep_valid;
  logic analysis_buffer_clock;
  logic repair_buffer_clock;
  logic scorer0_clock;
  logic scorer1_clock;
  logic labeler_clock;
  logic band_memory_clock;
  logic grower_clock;
  logic repair0_clock;
  logic repair1_clock;

  assign unit_enable = !frozen | rst;

  knot_clock_gate u_analysis_buffer_gate (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(analysis_buffer_clock));
  knot_clock_gate u_repair_buffer_gate   (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(repair_buffer_clock));
  knot_clock_gate u_scorer0_gate         (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(scorer0_clock));
  knot_clock_gate u_scorer1_gate         (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(scorer1_clock));
  knot_clock_gate u_labeler_gate         (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(labeler_clock));
  knot_clock_gate u_band_memory_gate     (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(band_memory_clock));
  knot_clock_gate u_repair0_gate         (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(repair0_clock));
  knot_clock_gate u_repair1_gate         (.clk(clk), .enable(unit_enable), .test_enable(scan_en), .gclk(repair1_clock));

  // The grower also wakes for the start pulse, which it must see while idle.
  knot_clock_gate u_grower_gate (
    .clk         (clk),
    .enable      (((grower_busy | keep_valid | start) & !frozen) | rst),
    .test_enable (scan_en),
    .gclk        (grower_clock)
  );

  // INPUT STAGES
  logic         analysis_accept;
  logic         analysis_port_taken;
  logic         analysis_beat_valid;
  logic [111:0] analysis_beat_data;
  logic         analysis_beat_ready;
  logic         repair_accept;
  logic         repair_port_taken;
  logic         repair_beat_valid;
  logic [111:0] repair_beat_data;
  logic         repair_beat_ready;

  knot_stream_in u_analysis_in (
    .clk        (clk),
    .rst        (rst),
    .port_reset (port_reset),
    .accept     (analysis_accept),
    .in_valid   (analysis_valid),
    .in_ready   (analysis_ready),
    .in_data    (analysis_data),
    .in_taken   (analysis_port_taken),
    .beat_valid (analysis_beat_valid),
    .beat_data  (analysis_beat_data),
    .beat_ready (analysis_beat_ready)
  );

  knot_stream_in u_repair_in (
    .clk        (clk),
    .rst        (rst),
    .port_reset (port_reset),
    .accept     (repair_accept),
    .in_valid   (repair_valid),
    .in_ready   (repair_ready),
    .in_data    (repair_data),
    .in_taken   (repair_port_taken),
    .beat_valid (repair_beat_valid),
    .beat_data  (repair_beat_data),
    .beat_ready (repair_beat_ready)
  );

  // LINE BUFFERS
  logic          analysis_beat_enable;
  logic          analysis_flush_enable;
  logic          analysis_flush_busy;
  logic          analysis_flush_step;
  logic          analysis_win_valid;
  logic [1007:0] analysis_win_pixels;
  logic [15:0]   analysis_win_tag;
  logic [26:0]   analysis_win_row_parity;
  logic          repair_beat_enable;
  logic          repair_flush_enable;
  logic          repair_win_valid;
  logic [1007:0] repair_win_pixels;
  logic [15:0]   repair_win_tag;

  knot_line_buffer #(
    .PARITY_COPIES (27)
  ) u_analysis_buffer (
    .clk          (analysis_buffer_clock),
    .rst          (rst),
    .start        (start),
    .frame_bands  (frame_bands),
    .beat_valid   (analysis_beat_valid),
    .beat_data    (analysis_beat_data),
    .beat_ready   (analysis_beat_ready),
    .beat_enable  (analysis_beat_enable),
    .flush_enable (analysis_flush_enable),
    .next_pair    (),
    .next_row     (),
    .next_band    (),
    .flush_busy   (analysis_flush_busy),
    .flush_step   (analysis_flush_step),
    .win_valid    (analysis_win_valid),
    .win_pixels   (analysis_win_pixels),
    .win_tag      (analysis_win_tag),
    .win_row_parity (analysis_win_row_parity)
  );

  knot_line_buffer u_repair_buffer (
    .clk          (repair_buffer_clock),
    .rst          (rst),
    .start        (start),
    .frame_bands  (frame_bands),
    .beat_valid   (repair_beat_valid),
    .beat_data    (repair_beat_data),
    .beat_ready   (repair_beat_ready),
    .beat_enable  (repair_beat_enable),
    .flush_enable (repair_flush_enable),
    .next_pair    (),
    .next_row     (),
    .next_band    (),
    .flush_busy   (),
    .flush_step   (),
    .win_valid    (repair_win_valid),
    .win_pixels   (repair_win_pixels),
    .win_tag      (repair_win_tag),
    .win_row_parity ()
  );

  // SCORER LANES
  logic        class0_valid;
  logic [1:0]  class0;
  logic [15:0] class0_tag;
  logic [1:0]  class1;
  logic [55:0] shared_score;             // column sums of pixels 2c and 2c+1
  logic [33:0] shared_noise;

  knot_scorer_lane #(
    .LANE (0)
  ) u_scorer0 (
    .clk              (scorer0_clock),
    .rst              (rst),
    .win_valid        (analysis_win_valid),
    .win_pixels       (analysis_win_pixels),
    .win_tag          (analysis_win_tag),
    .win_row_parity   (analysis_win_row_parity),
    .noise_offset     (noise_offset),
    .noise_slope      (noise_slope),
    .weak_threshold   (weak_threshold),
    .strong_threshold (strong_threshold),
    .shared_score_in  (shared_score),
    .shared_noise_in  (shared_noise),
    .shared_score_out (),
    .shared_noise_out (),
    .class_valid      (class0_valid),
    .class_out        (class0),
    .class_tag        (class0_tag)
  );

  knot_scorer_lane #(
    .LANE (1)
  ) u_scorer1 (
    .clk              (scorer1_clock),
    .rst              (rst),
    .win_valid        (analysis_win_valid),
    .win_pixels       (analysis_win_pixels),
    .win_tag          (analysis_win_tag),
    .win_row_parity   (analysis_win_row_parity),
    .noise_offset     (noise_offset),
    .noise_slope      (noise_slope),
    .weak_threshold   (weak_threshold),
    .strong_threshold (strong_threshold),
    .shared_score_in  ('0),
    .shared_noise_in  ('0),
    .shared_score_out (shared_score),
    .shared_noise_out (shared_noise),
    .class_valid      (),
    .class_out        (class1),
    .class_tag        ()
  );

  // LABELER
  logic [LABEL_ENTRIES-1:0] keep;
  logic [1:0]               keep_set;
  logic                     label_read;
  logic [1:0]               label_read_set;
  logic [3:0]               label_read_row;
  logic [5:0]               label_read_word;
  logic                     label_read_valid;
  logic [127:0]             label_read_data;
  logic                     label_write;
  logic [1:0]               label_write_set;
  logic [3:0]               label_write_row;
  logic [5:0]               label_write_word;
  logic [127:0]             label_write_data;

  knot_labeler #(
    .LABEL_ENTRIES (LABEL_ENTRIES)
  ) u_labeler (
    .clk              (labeler_clock),
    .rst              (rst),
    .start            (start),
    .class_valid      (class0_valid),
    .class0           (class0),
    .class1           (class1),
    .class_tag        (class0_tag),
    .keep_valid       (keep_valid),
    .keep             (keep),
    .keep_set         (keep_set),
    .label_overflow   (label_overflow),
    .label_read       (label_read),
    .label_read_set   (label_read_set),
    .label_read_row   (label_read_row),
    .label_read_word  (label_read_word),
    .label_read_valid (label_read_valid),
    .label_read_data  (label_read_data),
    .label_write      (label_write),
    .label_write_set  (label_write_set),
    .label_write_row  (label_write_row),
    .label_write_word (label_write_word),
    .label_write_data (label_write_data)
  );

  // BAND MEMORY
  logic [1:0]   weight0;
  logic [1:0]   weight1;
  logic         weight_row_done;
  logic [1:0]   grow_set;
  logic         grow_read;
  logic [3:0]   grow_read_row;
  logic [5:0]   grow_read_word;
  logic [127:0] grow_read_data;
  logic         grow_write;
  logic [3:0]   grow_write_row;
  logic [5:0]   grow_write_word;
  logic [31:0]  grow_write_weight;

  knot_band_memory u_band_memory (
    .clk               (band_memory_clock),
    .rst               (rst),
    .start             (start),
    .rwin_valid        (repair_win_valid),
    .rwin_tag          (repair_win_tag),
    .weight0           (weight0),
    .weight1           (weight1),
    .weight_row_done   (weight_row_done),
    .label_read        (label_read),
    .label_read_set    (label_read_set),
    .label_read_row    (label_read_row),
    .label_read_word   (label_read_word),
    .label_read_valid  (label_read_valid),
    .label_read_data   (label_read_data),
    .label_write       (label_write),
    .label_write_set   (label_write_set),
    .label_write_row   (label_write_row),
    .label_write_word  (label_write_word),
    .label_write_data  (label_write_data),
    .grow_set          (grow_set),
    .grow_read         (grow_read),
    .grow_read_row     (grow_read_row),
    .grow_read_word    (grow_read_word),
    .grow_read_data    (grow_read_data),
    .grow_write        (grow_write),
    .grow_write_row    (grow_write_row),
    .grow_write_word   (grow_write_word),
    .grow_write_weight (grow_write_weight)
  );

  // GROWER
  logic grow_done;

  knot_grower #(
    .LABEL_ENTRIES (LABEL_ENTRIES)
  ) u_grower (
    .clk               (grower_clock),
    .rst               (rst),
    .start             (start),
    .keep_valid        (keep_valid),
    .keep              (keep),
    .keep_set          (keep_set),
    .grow_done         (grow_done),
    .grow_set          (grow_set),
    .grower_busy       (grower_busy),
    .grow_read         (grow_read),
    .grow_read_row     (grow_read_row),
    .grow_read_word    (grow_read_word),
    .grow_read_data    (grow_read_data),
    .grow_write        (grow_write),
    .grow_write_row    (grow_write_row),
    .grow_write_word   (grow_write_word),
    .grow_write_weight (grow_write_weight)
  );

  // REPAIR LANES
  logic        pixel0_valid;
  logic [47:0] pixel0;
  logic [47:0] pixel1;

  knot_repair_lane #(
    .LANE (0)
  ) u_repair0 (
    .clk            (repair0_clock),
    .rst            (rst),
    .win_valid      (repair_win_valid),
    .win_pixels     (repair_win_pixels),
    .win_tag        (repair_win_tag),
    .weight_index   (weight0),
    .reference_shot (reference_shot),
    .weights        (weights),
    .pixel_valid    (pixel0_valid),
    .pixel          (pixel0)
  );

  knot_repair_lane #(
    .LANE (1)
  ) u_repair1 (
    .clk            (repair1_clock),
    .rst            (rst),
    .win_valid      (repair_win_valid),
    .win_pixels     (repair_win_pixels),
    .win_tag        (repair_win_tag),
    .weight_index   (weight1),
    .reference_shot (reference_shot),
    .weights        (weights),
    .pixel_valid    (),
    .pixel          (pixel1)
  );

  // OUTPUT STAGE
  logic out_taken;
  logic out_room;

  knot_stream_out u_out (
    .clk         (clk),
    .rst         (rst),
    .port_reset  (port_reset),
    .frozen      (frozen),
    .pixel_valid (pixel0_valid),
    .pixel0      (pixel0),
    .pixel1      (pixel1),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_taken   (out_taken),
    .room        (out_room)
  );

  // CONTROL
  knot_control u_control (
    .clk                   (clk),
    .port_reset            (port_reset),
    .rst                   (rst),
    .ring_shift            (ring_shift),
    .run                   (run),
    .frame_bands           (frame_bands),
    .frozen                (frozen),
    .idle                  (idle),
    .start                 (start),
    .analysis_port_taken   (analysis_port_taken),
    .repair_port_taken     (repair_port_taken),
    .analysis_port_ready   (analysis_ready),
    .repair_port_ready     (repair_ready),
    .analysis_accept       (analysis_accept),
    .repair_accept         (repair_accept),
    .out_taken             (out_taken),
    .out_room              (out_room),
    .analysis_flush_busy   (analysis_flush_busy),
    .analysis_flush_step   (analysis_flush_step),
    .analysis_beat_enable  (analysis_beat_enable),
    .analysis_flush_enable (analysis_flush_enable),
    .repair_beat_enable    (repair_beat_enable),
    .repair_flush_enable   (repair_flush_enable),
    .weight_row_done       (weight_row_done),
    .grow_done             (grow_done)
  );

endmodule
