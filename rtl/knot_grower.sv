// Grower that turns a labeled band set into weight indices in one read-modify-write pass.
module knot_grower #(
  parameter int LABEL_ENTRIES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     start,

  // KEEP HAND-OFF
  input  logic                     keep_valid,
  input  logic [LABEL_ENTRIES-1:0] keep,
  input  logic [1:0]               keep_set,

  // CONTROL
  output logic                     grow_done,
  output logic [1:0]               grow_set,
  output logic                     grower_busy,

  // BAND MEMORY
  output logic                     grow_read,
  output logic [3:0]               grow_read_row,
  output logic [5:0]               grow_read_word,
  input  logic [127:0]             grow_read_data,
  output logic                     grow_write,
  output logic [3:0]               grow_write_row,
  output logic [5:0]               grow_write_word,
  output logic [31:0]              grow_write_weight
);

  localparam int LABEL_BITS = $clog2(LABEL_ENTRIES);

  // The set is walked column by column: step s reads row s mod 16 of word s / 16. Word
  // columns 0 to 63 are read, and a column 64 of empty steps flushes the pipeline. A step's
  // write leaves 7 cycles after its read, while the read of 7 steps later goes to another
  // macro, so the two never meet.
  localparam int READ_STEPS = 1024;
  localparam int LAST_STEP  = 1047;               // step count when the last write goes out

  // STEP COUNTER
  logic                     running;
  logic [10:0]              step;
  logic [LABEL_ENTRIES-1:0] keep_held;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      running     <= 1'b0;
      grower_busy <= 1'b0;
      grow_done   <= 1'b0;
      step        <= '0;
    end else if (keep_valid) begin
      running     <= 1'b1;
      grower_busy <= 1'b1;
      grow_done   <= 1'b0;
      step        <= '0;
    end else begin
      grow_done <= running & (step == 11'(LAST_STEP));
      if (running) begin
        running <= (step != 11'(LAST_STEP));
        step    <= step + 11'd1;
      end
      // Busy falls one cycle after the done pulse, so the pulse sees the clock that ends it.
      if (grow_done) begin
        grower_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_valid) begin
      keep_held <= keep;
      grow_set  <= keep_set;
    end
  end

  // READ
  always_ff @(posedge clk) begin
    if (rst | start) begin
      grow_read <= 1'b0;
    end else begin
      grow_read <= running & (step < 11'(READ_STEPS));
    end
  end

  always_ff @(posedge clk) begin
    grow_read_row  <= step[3:0];
    grow_read_word <= step[9:4];
  end

  // READ DATA
  logic [15:0]           field_motion;
  logic [LABEL_BITS-1:0] field_label [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      field_motion[i] <= (grow_read_data[8*i+6 +: 2] != 2'd0);
      field_label[i]  <= grow_read_data[8*i +: LABEL_BITS];
    end
  end

  // KEPT PIXELS
  // Step counts below are those seen by each stage, three to seven ahead of the step whose
  // data it holds.
  logic [10:0] kept_step;
  logic [15:0] kept;

  assign kept_step = step - 11'd3;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      kept[i] <= field_motion[i] & keep_held[field_label[i]] & (kept_step < 11'(READ_STEPS));
    end
  end

  // HORIZONTAL RING
  // A row of a column needs two kept pixels on each side, from the columns 16 and 32 steps
  // back. The column before the first has none.
  logic [15:0] kept_column [16];
  logic [1:0]  kept_edge [16];
  logic [10:0] ring_step;
  logic [19:0] kept_span;
  logic [31:0] level;                             // 3 kept, 2 one away, 1 two away, per pixel
  logic [31:0] level_held [4];

  assign ring_step = step - 11'd4;
  assign kept_span = {kept[1:0], kept_column[15], kept_edge[15] & {2{ring_step >= 11'd32}}};

  always_ff @(posedge clk) begin
    kept_column[0] <= kept;
    kept_edge[0]   <= kept_column[15][15:14];
    for (int k = 1; k < 16; k++) begin
      kept_column[k] <= kept_column[k-1];
      kept_edge[k]   <= kept_edge[k-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (kept_span[i+2]) begin
        level[2*i +: 2] <= 2'd3;
      end else if (kept_span[i+1] | kept_span[i+3]) begin
        level[2*i +: 2] <= 2'd2;
      end else if (kept_span[i] | kept_span[i+4]) begin
        level[2*i +: 2] <= 2'd1;
      end else begin
        level[2*i +: 2] <= 2'd0;
      end
    end
    level_held[0] <= level;
    for (int k = 1; k < 4; k++) begin
      level_held[k] <= level_held[k-1];
    end
  end

  // VERTICAL RING
  // The center row is two steps behind the newest level, so rows two above to two below sit
  // in the level registers. Rows outside the band count as empty.
  logic [9:0]  center_step;
  logic [3:0]  center_row;
  logic [31:0] above2;
  logic [31:0] above1;
  logic [31:0] below1;
  logic [31:0] below2;

  function automatic logic [1:0] capped(input logic [1:0] value, input logic [1:0] limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic logic [1:0] larger(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  assign center_step = step[9:0] - 10'd7;
  assign center_row  = center_step[3:0];
  assign above2      = level_held[3] & {32{center_row >= 4'd2}};
  assign above1      = level_held[2] & {32{center_row >= 4'd1}};
  assign below1      = level_held[0] & {32{center_row <= 4'd14}};
  assign below2      = level          & {32{center_row <= 4'd13}};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      grow_write_weight[2*i +: 2] <= larger(larger(level_held[1][2*i +: 2],
                                                   capped(larger(above1[2*i +: 2], below1[2*i +: 2]), 2'd2)),
                                            capped(larger(above2[2*i +: 2], below2[2*i +: 2]), 2'd1));
    end
    grow_write_row  <= center_row;
    grow_write_word <= center_step[9:4] - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      grow_write <= 1'b0;
    end else begin
      grow_write <= running & (step >= 11'd23) & (step <= 11'(LAST_STEP - 1));
    end
  end

  // CLOCK GATING
  // The clock gate passes an edge only in reset, for the start pulse, the keep hand-off and a
  // pass. An idle edge changes no port, so only this check sees a widened enable. It holds with
  // scan_en low, and lets unknown terms pass because the gate runs at X before reset.
  always @(posedge clk) begin
    assert ((rst | start | keep_valid | grower_busy) !== 1'b0)
      else $error("grower clocked while idle");
  end

endmodule
