// Motion score and class of one pixel of each pair against the noise model.
module knot_scorer_lane #(
  parameter int LANE = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          win_valid,
  input  logic [1007:0] win_pixels,
  input  logic [15:0]   win_tag,
  input  logic [26:0]   win_row_parity,  // copies of win_tag[9]
  input  logic [191:0]  noise_offset,
  input  logic [127:0]  noise_slope,
  input  logic [7:0]    weak_threshold,
  input  logic [7:0]    strong_threshold,
  input  logic [55:0]   shared_score_in,   // column sums of pixels 2c and 2c+1
  input  logic [33:0]   shared_noise_in,
  output logic [55:0]   shared_score_out,
  output logic [33:0]   shared_noise_out,
  output logic          class_valid,
  output logic [1:0]    class_out,
  output logic [15:0]   class_tag
);

  import knot_pkg::*;

  localparam int LATENCY = 7;

  function automatic logic [13:0] sample(input logic [1007:0] window, input int row, input int column, input logic [1:0] shot);
    return window[56 * (6 * row + column) + 14 * shot +: 14];
  endfunction

  // (x + correction)^2 with each cross term of x once at double weight
  function automatic logic [23:0] square(input logic [11:0] x, input logic correction);
    logic [23:0] result;
    result = correction ? {11'd0, x, 1'b1} : 24'd0;
    for (int i = 0; i < 12; i++) begin
      result = result + (({22'(x >> (i + 1)), 2'b01} << (2 * i)) & {24{x[i]}});
    end
    return result;
  endfunction

  // 3:2 compressor, sum and carry kept apart
  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    return result;
  endfunction

  // nine rows down to two in four levels
  function automatic carry_save_t add_nine(input logic [35:0] row0, input logic [35:0] row1, input logic [35:0] row2,
                                           input logic [35:0] row3, input logic [35:0] row4, input logic [35:0] row5,
                                           input logic [35:0] row6, input logic [35:0] row7, input logic [35:0] row8);
    carry_save_t first_low;
    carry_save_t first_middle;
    carry_save_t first_high;
    carry_save_t second_low;
    carry_save_t second_high;
    carry_save_t third;
    first_low = compress(row0, row1, row2);
    first_middle = compress(row3, row4, row5);
    first_high = compress(row6, row7, row8);
    second_low = compress(first_low.sum, first_low.carry, first_middle.sum);
    second_high = compress(first_middle.carry, first_high.sum, first_high.carry);
    third = compress(second_low.sum, second_low.carry, second_high.sum);
    return compress(third.sum, third.carry, second_high.carry);
  endfunction

  // multiplier * x + extra
  function automatic carry_save_t multiply_add(input logic [7:0] multiplier, input logic [35:0] x, input logic [35:0] extra);
    return add_nine(multiplier[0] ? x : '0, multiplier[1] ? x << 1 : '0, multiplier[2] ? x << 2 : '0,
                    multiplier[3] ? x << 3 : '0, multiplier[4] ? x << 4 : '0, multiplier[5] ? x << 5 : '0,
                    multiplier[6] ? x << 6 : '0, multiplier[7] ? x << 7 : '0, extra);
  endfunction

  // VALID AND TAG
  logic [LATENCY-1:0] valid_pipe;
  logic [15:0] tag_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= win_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  // COLUMN SUMS
  // Lane 1 forms the pixel terms of columns 2c, 2c+1 and 2c+2 and smooths
  // each column over the three rows. Lane 0 needs the same sums for 2c-1,
  // 2c and 2c+1, so it takes the first two from lane 1 and keeps the sum of
  // 2c+1 from the previous window.
  logic [27:0] column_score [3];
  logic [16:0] column_noise [3];

  if (LANE == 1) begin : terms
    for (genvar m = 0; m < 3; m++) begin : column
      localparam int CENTER = 2 + m;

      logic        green_parity [3];
      logic        a_parity [3];
      logic        b_parity [3];
      logic [13:0] green_x [3];
      logic [13:0] green_y [3];
      logic [13:0] center_a [3];
      logic [13:0] left_a [3];
      logic [13:0] right_a [3];
      logic [13:0] center_b [3];
      logic [13:0] left_b [3];
      logic [13:0] right_b [3];
      logic signed [14:0] green_difference [3];
      logic signed [16:0] chroma_a [3];
      logic signed [16:0] chroma_b [3];

      logic [11:0] green_term_s1 [3];    // |g| >> 2, less its correction
      logic [11:0] chroma_a_term_s1 [3];
      logic [11:0] chroma_b_term_s1 [3];
      logic        green_correction_s1 [3];
      logic        chroma_a_correction_s1 [3];
      logic        chroma_b_correction_s1 [3];
      logic [13:0] level_s1 [3];

      logic [3:0]  segment [3];
      logic [22:0] noise_sum [3];
      logic [22:0] noise_carry [3];
      logic [23:0] green_square_s2 [3];
      logic [23:0] chroma_a_square_s2 [3];
      logic [23:0] chroma_b_square_s2 [3];
      logic [22:0] noise_sum_s2 [3];     // offset * 256 + slope * level
      logic [22:0] noise_carry_s2 [3];

      logic [22:0] noise_total [3];
      logic [25:0] score_s3 [3];         // e
      logic [14:0] noise_s3 [3];         // n

      // SAMPLE SELECTION
      // With q the row parity xor the column parity, shots 1 and 3 (q = 0) or
      // 0 and 2 (q = 1) are green. The other two shots give red and blue, and
      // the two chroma terms are summed as squares, so which is which never matters.
      always_comb begin
        for (int i = 0; i < 3; i++) begin
          green_parity[i] = win_row_parity[9 * m + 3 * i] ^ (i != 1) ^ CENTER[0];
          a_parity[i] = win_row_parity[9 * m + 3 * i + 1] ^ (i != 1) ^ CENTER[0];
          b_parity[i] = win_row_parity[9 * m + 3 * i + 2] ^ (i != 1) ^ CENTER[0];
          green_x[i] = sample(win_pixels, i, CENTER, green_parity[i] ? 2'd0 : 2'd1);
          green_y[i] = sample(win_pixels, i, CENTER, green_parity[i] ? 2'd2 : 2'd3);
          center_a[i] = sample(win_pixels, i, CENTER, a_parity[i] ? 2'd1 : 2'd0);
          left_a[i] = sample(win_pixels, i, CENTER - 1, a_parity[i] ? 2'd0 : 2'd1);
          right_a[i] = sample(win_pixels, i, CENTER + 1, a_parity[i] ? 2'd0 : 2'd1);
          center_b[i] = sample(win_pixels, i, CENTER, b_parity[i] ? 2'd3 : 2'd2);
          left_b[i] = sample(win_pixels, i, CENTER - 1, b_parity[i] ? 2'd2 : 2'd3);
          right_b[i] = sample(win_pixels, i, CENTER + 1, b_parity[i] ? 2'd2 : 2'd3);
          green_difference[i] = 15'(green_x[i]) - 15'(green_y[i]);
          chroma_a[i] = 17'({center_a[i], 1'b0}) - 17'(left_a[i]) - 17'(right_a[i]);
          chroma_b[i] = 17'({center_b[i], 1'b0}) - 17'(left_b[i]) - 17'(right_b[i]);
        end
      end

      // STAGE 1: DIFFERENCES
      // A negative difference is kept as its ones complement shifted down,
      // which is one short of the magnitude exactly when the dropped bits are
      // zero. The square in stage 2 adds that one back.
      always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
          green_term_s1[i] <= green_difference[i][13:2] ^ {12{green_difference[i][14]}};
          green_correction_s1[i] <= green_difference[i][14] && green_difference[i][1:0] == 2'd0;
          chroma_a_term_s1[i] <= chroma_a[i][14:3] ^ {12{chroma_a[i][16]}};
          chroma_a_correction_s1[i] <= chroma_a[i][16] && chroma_a[i][2:0] == 3'd0;
          chroma_b_term_s1[i] <= chroma_b[i][14:3] ^ {12{chroma_b[i][16]}};
          chroma_b_correction_s1[i] <= chroma_b[i][16] && chroma_b[i][2:0] == 3'd0;
          level_s1[i] <= 14'((15'(green_x[i]) + 15'(green_y[i])) >> 1);
        end
      end

      // STAGE 2: SQUARES AND NOISE PRODUCT
      always_comb begin : noise_rows
        carry_save_t product;
        for (int i = 0; i < 3; i++) begin
          segment[i] = level_s1[i][13:10];
          product = multiply_add(noise_slope[8 * segment[i] +: 8], 36'(level_s1[i]),
                                 36'({noise_offset[12 * segment[i] +: 12], 8'd0}));
          noise_sum[i] = product.sum[22:0];
          noise_carry[i] = product.carry[22:0];
        end
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
          green_square_s2[i] <= square(green_term_s1[i], green_correction_s1[i]);
          chroma_a_square_s2[i] <= square(chroma_a_term_s1[i], chroma_a_correction_s1[i]);
          chroma_b_square_s2[i] <= square(chroma_b_term_s1[i], chroma_b_correction_s1[i]);
          noise_sum_s2[i] <= noise_sum[i];
          noise_carry_s2[i] <= noise_carry[i];
        end
      end

      // STAGE 3: PIXEL SCORE AND NOISE
      always_comb begin
        for (int i = 0; i < 3; i++) begin
          noise_total[i] = noise_sum_s2[i] + noise_carry_s2[i];
        end
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
          score_s3[i] <= 26'(green_square_s2[i]) + 26'(chroma_a_square_s2[i]) + 26'(chroma_b_square_s2[i]);
          noise_s3[i] <= noise_total[i][22:8];
        end
      end

      // STAGE 4: COLUMN SMOOTHING
      always_ff @(posedge clk) begin
        column_score[m] <= 28'(score_s3[0]) + 28'({score_s3[1], 1'b0}) + 28'(score_s3[2]);
        column_noise[m] <= 17'(noise_s3[0]) + 17'({noise_s3[1], 1'b0}) + 17'(noise_s3[2]);
      end
    end

    assign shared_score_out = {column_score[1], column_score[0]};
    assign shared_noise_out = {column_noise[1], column_noise[0]};
  end else begin : terms
    logic [27:0] previous_score;
    logic [16:0] previous_noise;

    always_ff @(posedge clk) begin
      if (valid_pipe[3]) begin
        previous_score <= shared_score_in[55:28];
        previous_noise <= shared_noise_in[33:17];
      end
    end

    // At pair 0 the mirror makes column -1 a copy of column 1.
    always_comb begin
      if (tag_pipe[3][8:0] == 9'd0) begin
        column_score[0] = shared_score_in[55:28];
        column_noise[0] = shared_noise_in[33:17];
      end else begin
        column_score[0] = previous_score;
        column_noise[0] = previous_noise;
      end
      column_score[1] = shared_score_in[27:0];
      column_noise[1] = shared_noise_in[16:0];
      column_score[2] = shared_score_in[55:28];
      column_noise[2] = shared_noise_in[33:17];
    end

    assign shared_score_out = '0;
    assign shared_noise_out = '0;
  end

  // STAGE 5: ROW SMOOTHING
  logic [29:0] score_s5;                 // E
  logic [18:0] noise_s5;                 // V

  always_ff @(posedge clk) begin
    score_s5 <= 30'(column_score[0]) + 30'({column_score[1], 1'b0}) + 30'(column_score[2]);
    noise_s5 <= 19'(column_noise[0]) + 19'({column_noise[1], 1'b0}) + 19'(column_noise[2]);
  end

  // STAGE 6: THRESHOLD PRODUCTS
  carry_save_t strong_limit;
  carry_save_t weak_limit;
  logic [26:0] strong_sum_s6;            // strong_threshold * V
  logic [26:0] strong_carry_s6;
  logic [26:0] weak_sum_s6;              // weak_threshold * V
  logic [26:0] weak_carry_s6;
  logic [29:0] score_s6;

  assign strong_limit = multiply_add(strong_threshold, 36'(noise_s5), '0);
  assign weak_limit = multiply_add(weak_threshold, 36'(noise_s5), '0);

  always_ff @(posedge clk) begin
    strong_sum_s6 <= strong_limit.sum[26:0];
    strong_carry_s6 <= strong_limit.carry[26:0];
    weak_sum_s6 <= weak_limit.sum[26:0];
    weak_carry_s6 <= weak_limit.carry[26:0];
    score_s6 <= score_s5;
  end

  // STAGE 7: CLASS
  logic signed [34:0] strong_margin;     // threshold * V - 16 * E
  logic signed [34:0] weak_margin;

  assign strong_margin = 35'(strong_sum_s6) + 35'(strong_carry_s6) - 35'({score_s6, 4'd0});
  assign weak_margin = 35'(weak_sum_s6) + 35'(weak_carry_s6) - 35'({score_s6, 4'd0});

  always_ff @(posedge clk) begin
    if (strong_margin < 0) begin
      class_out <= CLASS_STRONG;
    end else if (weak_margin < 0) begin
      class_out <= CLASS_WEAK;
    end else begin
      class_out <= CLASS_STILL;
    end
  end

  assign class_valid = valid_pipe[LATENCY-1];
  assign class_tag = tag_pipe[LATENCY-1];

endmodule
