// Run and stop, freeze, stream interlocks and core reset of Knot-MSR.
module knot_control (
  input  logic       clk,
  input  logic       port_reset,              // core reset synchronizer output
  output logic       rst,                     // core reset, one edge after port_reset

  // RING SIDE
  input  logic       ring_shift,
  input  logic       run,
  input  logic [7:0] frame_bands,
  output logic       frozen,
  output logic       idle,
  output logic       start,

  // INPUT AND OUTPUT PORTS
  input  logic       analysis_port_taken,
  input  logic       repair_port_taken,
  input  logic       analysis_port_ready,
  input  logic       repair_port_ready,
  output logic       analysis_accept,
  output logic       repair_accept,
  input  logic       out_taken,
  input  logic       out_room,

  // ANALYSIS LINE BUFFER
  input  logic       analysis_flush_busy,
  input  logic       analysis_flush_step,
  output logic       analysis_beat_enable,
  output logic       analysis_flush_enable,

  // REPAIR LINE BUFFER
  output logic       repair_beat_enable,
  output logic       repair_flush_enable,

  // BAND MEMORY AND GROWER
  input  logic       weight_row_done,
  input  logic       grow_done
);

  // The labeler may run three band sets ahead of the weight reader.
  localparam logic [5:0] ROW_CREDIT = 6'd48;
  localparam logic [12:0] BAND_LAST_BEAT = 13'd8191;

  logic        shift_seen;
  logic        run_seen;
  logic [2:0]  thaw_count;
  logic        frozen_next;
  logic        armed;
  logic        stopping;
  logic        start_now;
  logic        stop_now;
  logic        stop_in_force;
  logic        drained;
  logic [9:0]  strip_bands;
  logic [9:0]  strip_end;
  logic [12:0] analysis_port_beat;
  logic [9:0]  analysis_port_band;
  logic        analysis_strip_first;
  logic        analysis_boundary_next;
  logic [12:0] repair_port_beat;
  logic [9:0]  repair_port_band;
  logic        repair_strip_end;
  logic        repair_boundary_next;
  logic        out_taken_seen;
  logic [12:0] out_beat;
  logic [9:0]  out_band;
  logic [5:0]  row_credit;
  logic [5:0]  row_credit_next;
  logic        row_credit_ok;
  logic        row_read;
  logic        analysis_row_here;
  logic        analysis_row_next;
  logic        analysis_strip_last;
  logic        flush_due;
  logic        analysis_row_begins;
  logic        flush_row_begins;
  logic        analysis_flush_open;
  logic [2:0]  grown_credit;
  logic [2:0]  grown_credit_next;
  logic        grown_ok;
  logic        band_grown;
  logic        repair_band_here;
  logic        repair_band_next;
  logic        repair_band_begins;

  // CORE RESET
  always_ff @(posedge clk)
    rst <= port_reset;

  // FREEZE
  knot_sync u_shift_sync (
    .clk (clk),
    .d   (ring_shift),
    .q   (shift_seen)
  );

  knot_sync u_run_sync (
    .clk (clk),
    .d   (run),
    .q   (run_seen)
  );

  assign frozen_next = shift_seen | (thaw_count != 3'd0);

  // The load wins over the reset, so a core reset during a ring access leaves the core frozen.
  always_ff @(posedge clk) begin
    if (shift_seen)
      thaw_count <= 3'd7;
    else if (rst)
      thaw_count <= 3'd0;
    else if (thaw_count != 3'd0)
      thaw_count <= thaw_count - 3'd1;
  end

  always_ff @(posedge clk)
    frozen <= frozen_next;

  // RUN STATE
  assign start_now = !frozen & idle & armed & run_seen;
  assign stop_now = !frozen & !idle & !stopping & !run_seen;
  // The permits take run as seen now, so no strip opens in the first cycle after a freeze that cleared run.
  assign stop_in_force = stopping | (!idle & !run_seen);
  assign drained = (out_beat == 13'd0) & (out_band == strip_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      stopping <= 1'b0;
      armed <= 1'b0;
    end
    else if (!frozen) begin
      if (!run_seen)
        armed <= 1'b1;
      if (start_now)
        idle <= 1'b0;
      else if (stopping & drained) begin
        idle <= 1'b1;
        stopping <= 1'b0;
      end
      else if (stop_now)
        stopping <= 1'b1;
    end
  end

  // The start pulse is held through a freeze, so the gated units see it at their next edge.
  always_ff @(posedge clk) begin
    if (rst)
      start <= 1'b0;
    else if (!frozen)
      start <= start_now;
  end

  // INPUT PORT POSITIONS
  assign strip_bands = {1'b0, frame_bands == 8'd0, frame_bands};
  assign analysis_strip_first = (analysis_port_beat == 13'd0) & (analysis_port_band == strip_end);
  assign repair_strip_end = (repair_port_beat == 13'd0) & (repair_port_band == strip_end);

  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      analysis_port_beat <= 13'd0;
      analysis_port_band <= 10'd0;
      strip_end <= 10'd0;
    end
    else if (analysis_port_taken) begin
      analysis_port_beat <= analysis_port_beat + 13'd1;
      if (analysis_port_beat == BAND_LAST_BEAT)
        analysis_port_band <= analysis_port_band + 10'd1;
      if (analysis_strip_first)
        strip_end <= analysis_port_band + strip_bands;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      repair_port_beat <= 13'd0;
      repair_port_band <= 10'd0;
    end
    else if (repair_port_taken) begin
      repair_port_beat <= repair_port_beat + 13'd1;
      if (repair_port_beat == BAND_LAST_BEAT)
        repair_port_band <= repair_port_band + 10'd1;
    end
  end

  // PORT PERMITS
  // Both permits act through the ready flops one cycle later. A transfer in this cycle is assumed
  // whenever ready is set, so the port's valid stays off the path. When none comes, the port loses
  // one cycle at a strip end while stopping, or before a row or band that waits for an interlock.
  assign analysis_boundary_next = analysis_strip_first | (analysis_port_ready & analysis_strip_last);
  assign repair_boundary_next = repair_strip_end
    | (repair_port_ready & (repair_port_beat == BAND_LAST_BEAT) & (repair_port_band + 10'd1 == strip_end));

  // The beat that the port would take next opens a labeler row (analysis) or a band (repair). Row 0
  // of a strip writes nothing to the labeler, but waits until the flush of the strip before it has
  // its row.
  assign analysis_row_here = (analysis_port_beat[8:0] == 9'd0) & !analysis_strip_first;
  assign analysis_row_next = analysis_port_ready
    ? (analysis_port_beat[8:0] == 9'd511)
    : analysis_row_here | (analysis_strip_first & flush_due);
  assign repair_band_here = repair_port_beat == 13'd0;
  assign repair_band_next = repair_port_ready ? (repair_port_beat == BAND_LAST_BEAT) : repair_band_here;

  assign analysis_accept = !frozen_next & !idle & !(stop_in_force & analysis_boundary_next)
                         & (row_credit_ok | !analysis_row_next);
  assign repair_accept = !frozen_next & !idle & !(stop_in_force & repair_boundary_next)
                       & (grown_ok | !repair_band_next);

  // OUTPUT POSITION
  // Output transfers are counted a cycle late, to keep out_ready off the counters.
  always_ff @(posedge clk) begin
    if (rst)
      out_taken_seen <= 1'b0;
    else
      out_taken_seen <= out_taken;
  end

  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      out_beat <= 13'd0;
      out_band <= 10'd0;
    end
    else if (out_taken_seen) begin
      out_beat <= out_beat + 13'd1;
      if (out_beat == BAND_LAST_BEAT)
        out_band <= out_band + 10'd1;
    end
  end

  // ROW INTERLOCK
  // A row that the labeler starts to write needs the same row of the band three back read out. The
  // credit is taken at the analysis port by the first pair of the row, and by the flush for the
  // strip's last row. The port takes no beat of the next strip until the flush can begin, and that
  // strip's first row takes no credit, so the two never take one in the same cycle.
  assign row_read = weight_row_done & !frozen;
  assign analysis_strip_last = (analysis_port_beat == BAND_LAST_BEAT) & (analysis_port_band + 10'd1 == strip_end);

  always_ff @(posedge clk) begin
    if (rst | start_now)
      flush_due <= 1'b0;
    else if (analysis_port_taken & analysis_strip_last)
      flush_due <= 1'b1;
    else if (flush_row_begins)
      flush_due <= 1'b0;
  end

  assign analysis_row_begins = analysis_port_taken & analysis_row_here;
  assign flush_row_begins = analysis_flush_step & !analysis_flush_open;
  assign row_credit_next = row_credit + 6'(row_read) - 6'(analysis_row_begins | flush_row_begins);

  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      row_credit <= ROW_CREDIT;
      row_credit_ok <= 1'b1;
    end
    else begin
      row_credit <= row_credit_next;
      row_credit_ok <= row_credit_next != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start_now)
      analysis_flush_open <= 1'b0;
    else if (!frozen)
      analysis_flush_open <= analysis_flush_busy & (analysis_flush_open | analysis_flush_step);
  end

  assign analysis_beat_enable = !frozen;
  assign analysis_flush_enable = !frozen & (row_credit_ok | analysis_flush_open);

  // GROWTH INTERLOCK
  // The credit is taken at the repair port by the first beat of each band.
  assign repair_band_begins = repair_port_taken & repair_band_here;
  assign band_grown = grow_done & !frozen;
  assign grown_credit_next = grown_credit + 3'(band_grown) - 3'(repair_band_begins);

  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      grown_credit <= 3'd0;
      grown_ok <= 1'b0;
    end
    else begin
      grown_credit <= grown_credit_next;
      grown_ok <= grown_credit_next != 3'd0;
    end
  end

  // REPAIR PERMITS
  assign repair_beat_enable = !frozen & out_room;
  assign repair_flush_enable = !frozen & out_room;

endmodule
