// Two-line composite store and 3x3 pair-column window with strip-edge mirroring.
module knot_line_buffer #(
  parameter int PARITY_COPIES = 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic [7:0]    frame_bands,
  input  logic          beat_valid,
  input  logic [111:0]  beat_data,
  output logic          beat_ready,
  input  logic          beat_enable,
  input  logic          flush_enable,
  output logic [8:0]    next_pair,
  output logic [3:0]    next_row,
  output logic [7:0]    next_band,
  output logic          flush_busy,
  output logic          flush_step,
  output logic          win_valid,
  output logic [1007:0] win_pixels,
  output logic [15:0]   win_tag,
  output logic [PARITY_COPIES-1:0] win_row_parity
);

  import knot_pkg::*;

  // POSITION OF THE NEXT BEAT
  logic [1:0] band_set;
  logic       first_row;
  logic       second_row;
  logic       last_row;
  logic [6:0] row_tag;                   // {last row, band set, row}

  assign first_row = next_band == 8'd0 && next_row == 4'd0;
  assign second_row = next_band == 8'd0 && next_row == 4'd1;
  assign last_row = next_band == frame_bands - 8'd1 && next_row == 4'(BAND_ROWS - 1);
  assign row_tag = {last_row, band_set, next_row};

  // BEAT ACCEPTANCE
  // Row 0 of a strip never reads, so it may follow a flush one pair behind.
  // It waits while the flush has not yet read its pair, and for one cycle when
  // the flush reads the macro of its parity.
  logic [9:0] flush_pair;                // 512 is the drain step
  logic       flush_read;
  logic       flush_ahead;
  logic       beat_take;

  assign flush_step = flush_busy && flush_enable;
  assign flush_read = flush_step && !flush_pair[9];
  assign flush_ahead = {1'b0, next_pair} < flush_pair && !(flush_read && flush_pair[0] == next_pair[0]);

  always_comb begin
    if (first_row) begin
      beat_ready = beat_enable && (!flush_busy || flush_ahead);
    end else begin
      beat_ready = beat_enable && !flush_busy;
    end
  end

  assign beat_take = beat_valid && beat_ready;

  // POSITION COUNTERS
  always_ff @(posedge clk) begin
    if (rst || start) begin
      next_pair <= '0;
      next_row <= '0;
      next_band <= '0;
      band_set <= '0;
    end else if (beat_take) begin
      next_pair <= next_pair + 9'd1;
      if (next_pair == 9'(PAIRS - 1)) begin
        next_row <= next_row + 4'd1;
        if (next_row == 4'(BAND_ROWS - 1)) begin
          next_band <= last_row ? 8'd0 : next_band + 8'd1;
          band_set <= (band_set == 2'd2) ? 2'd0 : band_set + 2'd1;
        end
      end
    end
  end

  // FLUSH SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
      flush_pair <= '0;
    end else if (beat_take && last_row && next_pair == 9'(PAIRS - 1)) begin
      flush_busy <= 1'b1;
      flush_pair <= '0;
    end else if (flush_step) begin
      flush_pair <= flush_pair + 10'd1;
      if (flush_pair[9]) begin
        flush_busy <= 1'b0;
      end
    end
  end

  // WINDOW EVENTS
  // Every beat after row 0, every flush read and the drain step shift the
  // window. Pair 0, flush step 0 and the drain wrap the previous row with its
  // right mirror.
  logic       event_valid;
  logic       event_read;
  logic [8:0] event_pair;
  logic       event_wrap;
  logic       event_emit;
  logic       older_line;                // line that holds row y-2 and takes row y
  logic       older_line_next;
  logic [6:0] center_tag;                // row tag of the window center
  logic [6:0] previous_row_tag;          // row tag of the last beat taken

  assign event_valid = (beat_take && !first_row) || flush_step;
  assign event_read = (beat_take && !first_row) || flush_read;
  assign event_pair = flush_step ? flush_pair[8:0] : next_pair;
  assign event_wrap = event_valid && event_pair == 9'd0;
  assign event_emit = flush_step || !(second_row && next_pair == 9'd0);
  assign older_line_next = older_line ^ (event_wrap && event_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      older_line <= 1'b0;
    end else begin
      older_line <= older_line_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      previous_row_tag <= row_tag;
    end
    if (event_wrap) begin
      center_tag <= previous_row_tag;
    end
  end

  // MACRO ACCESS
  // A beat after row 0 reads its pair from both lines and writes itself into
  // the older line in the next cycle, when the next read, if any, is on the
  // other parity. A row 0 beat writes in its own cycle.
  logic         write_pending;
  logic [1:0]   write_macro_pending;
  logic [7:0]   write_address_pending;
  logic [111:0] beat_data_s1;
  logic         write_now;
  logic [1:0]   write_macro;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         macro_select [4];
  logic         macro_write [4];
  logic [7:0]   macro_address [4];
  logic [127:0] macro_read_data [4];

  assign write_now = write_pending || (beat_take && first_row);

  always_comb begin
    if (write_pending) begin
      write_macro = write_macro_pending;
      write_address = write_address_pending;
      write_data = {16'd0, beat_data_s1};
    end else begin
      write_macro = {older_line, next_pair[0]};
      write_address = next_pair[8:1];
      write_data = {16'd0, beat_data};
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : line_macro
    assign macro_write[macro] = write_now && write_macro == 2'(macro);
    assign macro_select[macro] = macro_write[macro] || (event_read && event_pair[0] == macro[0]);
    assign macro_address[macro] = macro_write[macro] ? write_address : event_pair[8:1];

    knot_sram u_sram (
      .clk   (clk),
      .ce    (macro_select[macro]),
      .we    (macro_write[macro]),
      .addr  (macro_address[macro]),
      .wdata (write_data),
      .rdata (macro_read_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= beat_take && !first_row;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_data_s1 <= beat_data;
      write_macro_pending <= {older_line_next, next_pair[0]};
      write_address_pending <= next_pair[8:1];
    end
  end

  // STAGE 1: READ IN FLIGHT
  logic        valid_s1;
  logic        read_s1;
  logic        emit_s1;
  logic [1:0]  shift_s1;                 // 0 wrap, 1 second pair, 2 later pairs
  logic        parity_s1;
  logic        older_line_s1;
  logic        top_mirror_s1;
  logic        flush_s1;
  logic [15:0] tag_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
      read_s1 <= 1'b0;
    end else begin
      valid_s1 <= event_valid;
      read_s1 <= event_read;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      emit_s1 <= event_emit;
      if (event_pair == 9'd0) begin
        shift_s1 <= 2'd0;
      end else if (event_pair == 9'd1) begin
        shift_s1 <= 2'd1;
      end else begin
        shift_s1 <= 2'd2;
      end
      parity_s1 <= event_pair[0];
      older_line_s1 <= older_line_next;
      top_mirror_s1 <= !flush_step && second_row;
      flush_s1 <= flush_step;
      tag_s1 <= {center_tag, event_pair - 9'd1};
    end
  end

  // STAGE 2: COLUMN OF THREE ROWS
  logic [111:0] line_data [2];
  logic [111:0] older_data;
  logic [111:0] newer_data;
  logic         valid_s2;
  logic         emit_s2;
  logic [1:0]   shift_s2;
  logic [15:0]  tag_s2;
  logic [111:0] column_s2 [3];           // rows y-1, y, y+1 at the event pair

  assign line_data[0] = parity_s1 ? macro_read_data[1][111:0] : macro_read_data[0][111:0];
  assign line_data[1] = parity_s1 ? macro_read_data[3][111:0] : macro_read_data[2][111:0];
  assign older_data = line_data[older_line_s1];
  assign newer_data = line_data[!older_line_s1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      emit_s2 <= emit_s1;
      shift_s2 <= shift_s1;
      tag_s2 <= tag_s1;
    end
    if (read_s1) begin
      column_s2[0] <= top_mirror_s1 ? beat_data_s1 : older_data;
      column_s2[1] <= newer_data;
      column_s2[2] <= flush_s1 ? older_data : beat_data_s1;
    end
  end

  // WINDOW REGISTERS
  // The wrap emits pair 511 of the previous center row from the two columns
  // still held and parks the new pair 0 column until pair 1 arrives.
  logic [111:0] left [3];
  logic [111:0] center [3];
  logic [111:0] right [3];
  logic [111:0] parked [3];

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      for (int i = 0; i < 3; i++) begin
        case (shift_s2)
          2'd0: begin
            left[i] <= center[i];
            center[i] <= right[i];
            right[i] <= {center[i][111:56], right[i][55:0]};
            parked[i] <= column_s2[i];
          end
          2'd1: begin
            left[i] <= {parked[i][111:56], column_s2[i][55:0]};
            center[i] <= parked[i];
            right[i] <= column_s2[i];
          end
          default: begin
            left[i] <= center[i];
            center[i] <= right[i];
            right[i] <= column_s2[i];
          end
        endcase
      end
      win_tag <= tag_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= valid_s2 && emit_s2;
    end
  end

  // ROW PARITY COPIES
  // The row parity selects the colour of every sample in the scorer, so it is
  // held in several flops that synthesis must not merge, one per load group.
  if (PARITY_COPIES > 1) begin : parity_copies
    for (genvar k = 0; k < PARITY_COPIES; k++) begin : copy
      logic parity;

      (* keep *)
      always_ff @(posedge clk) begin
        if (valid_s2) begin
          parity <= tag_s2[9];
        end
      end

      assign win_row_parity[k] = parity;
    end
  end else begin : parity_copies
    assign win_row_parity = {PARITY_COPIES{win_tag[9]}};
  end

  for (genvar i = 0; i < 3; i++) begin : window_row
    assign win_pixels[336 * i +: 336] = {right[i], center[i], left[i]};
  end

endmodule
