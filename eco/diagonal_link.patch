--- a/rtl/knot_labeler.sv
+++ b/rtl/knot_labeler.sv
@@ -7,6 +7,7 @@
   input  logic                     clk,
   input  logic                     rst,
   input  logic                     start,
+  input  logic                     diagonal_rule,
 
   // CLASS STREAM
   input  logic                     class_valid,
@@ -114,6 +115,8 @@
   logic                  parity_b;
   logic [1:0]            class_a_next;
   logic [LABEL_BITS-1:0] label_a_next;
+  logic [1:0]            class_a_stored;
+  logic                  strong_up;               // upper pixel 2c
   logic [1:0]            class_b_next;
   logic [LABEL_BITS-1:0] label_b_next;
   logic [1:0]            row_first_class;         // pixel 0 of the row being labeled
@@ -123,8 +126,13 @@
   assign slot_b   = extract.pair[2:0] + 3'd1;
   assign parity_b = extract.pair[3] ^ (extract.pair[2:0] == 3'd7);
 
-  assign class_a_next = upper_word[extract.pair[3]][{extract.pair[2:0], 4'd14} +: 2];
-  assign label_a_next = upper_word[extract.pair[3]][{extract.pair[2:0], 4'd8} +: LABEL_BITS];
+  // With the diagonal rule a still upper pixel 2c+1 takes the marked class when upper pixel 2c is
+  // strong, which pixel 1's upper left link needs. Bit 7 of a field is set only for a strong pixel.
+  assign class_a_stored = upper_word[extract.pair[3]][{extract.pair[2:0], 4'd14} +: 2];
+  assign strong_up      = upper_word[extract.pair[3]][{extract.pair[2:0], 4'd7}];
+  assign class_a_next   = (diagonal_rule & (class_a_stored == CLASS_STILL) & strong_up) ? CLASS_MARKED
+                                                                                          : class_a_stored;
+  assign label_a_next   = upper_word[extract.pair[3]][{extract.pair[2:0], 4'd8} +: LABEL_BITS];
 
   // Pair 511 has no right upper pixel, so its slot carries pixel 0 of its own row, which is
   // the upper pixel of the next row's pair 0.
@@ -382,23 +390,46 @@
   logic previous_motion1;
   logic previous_motion_a;
   logic previous_motion_b;
+  logic pixel0_strong;
+  logic pixel1_strong;
+  logic link_up_left0;                            // diagonal links that the rule may cut
+  logic link_up_right0;
+  logic link_up_left1;
+  logic link_up_right1;
+  logic join0;                                    // merges that the rule adds
+  logic join1;
 
   assign motion0        = (resolve.class0 != CLASS_STILL);
   assign motion1        = (resolve.class1 != CLASS_STILL);
   assign has_upper      = (resolve.row != 4'd0);
   assign first_pair     = (resolve.pair == 9'd0);
   assign last_pair      = (resolve.pair == 9'd511);
-  assign motion_a       = has_upper & (class_a != CLASS_STILL);
+  assign motion_a       = has_upper & ((class_a == CLASS_WEAK) | (class_a == CLASS_STRONG));
   assign motion_b       = has_upper & ~last_pair & (class_b != CLASS_STILL);
   assign motion_b_held  = last_pair ? (resolve.row != 4'd15) & (class_b != CLASS_STILL) : motion_b;
   assign motion_left    = ~first_pair & previous_motion1;
   assign motion_up_left = ~first_pair & has_upper & previous_motion_a;
   assign motion_up      = has_upper & previous_motion_b;
 
+  // DIAGONAL RULE
+  // With the rule set, diagonal neighbours link only when both are strong. The held flag of upper
+  // pixel 2c-1 serves only that link, so it is kept for strong pixels alone. L and U of a pixel
+  // may then have different roots, and pixel 0 joins them for itself (join0) and for pixel 1
+  // (join1) through its merge, whose loser slot holds U's root in both cases: a still pixel 1 is
+  // written with pixel 0's label, so a still upper pixel 2c+1 brings the root of 2c.
+  assign pixel0_strong  = (resolve.class0 == CLASS_STRONG);
+  assign pixel1_strong  = (resolve.class1 == CLASS_STRONG);
+  assign link_up_left0  = motion_up_left & (~diagonal_rule | pixel0_strong);
+  assign link_up_right0 = motion_a & (~diagonal_rule | pixel0_strong & (class_a == CLASS_STRONG));
+  assign link_up_left1  = motion_up & (~diagonal_rule | pixel1_strong & (class_a == CLASS_MARKED));
+  assign link_up_right1 = motion_b & (~diagonal_rule | pixel1_strong & (class_b == CLASS_STRONG));
+  assign join0          = diagonal_rule & motion_left & motion_up;
+  assign join1          = diagonal_rule & motion1 & motion_a & ~motion_up;
+
   always_ff @(posedge clk) begin
     if (resolve_valid) begin
       previous_motion1  <= motion1;
-      previous_motion_a <= motion_a;
+      previous_motion_a <= motion_a & (~diagonal_rule | (class_a == CLASS_STRONG));
       previous_motion_b <= motion_b_held;
     end
   end
@@ -425,19 +456,20 @@
 
       // Pixel 0
       select0_left     <= resolve_valid & motion0 & motion_left;
-      select0_up_left  <= resolve_valid & motion0 & ~motion_left & motion_up_left;
-      select0_up       <= resolve_valid & motion0 & ~motion_left & ~motion_up_left & motion_up;
-      select0_up_right <= resolve_valid & motion0 & ~motion_left & ~motion_up_left & ~motion_up & motion_a;
-      open0            <= resolve_valid & motion0 & ~motion_left & ~motion_up_left & ~motion_up & ~motion_a;
-      merge0           <= resolve_valid & motion0 & motion_a & ~motion_up & (motion_left | motion_up_left);
+      select0_up_left  <= resolve_valid & motion0 & ~motion_left & link_up_left0;
+      select0_up       <= resolve_valid & motion0 & ~motion_left & ~link_up_left0 & motion_up;
+      select0_up_right <= resolve_valid & motion0 & ~motion_left & ~link_up_left0 & ~motion_up & link_up_right0;
+      open0            <= resolve_valid & motion0 & ~motion_left & ~link_up_left0 & ~motion_up & ~link_up_right0;
+      merge0           <= resolve_valid & motion0 & (link_up_right0 & ~motion_up & (motion_left | link_up_left0)
+                                                     | join0 | join1);
 
       // Pixel 1
-      select1_left     <= resolve_valid & motion1 & motion0;
-      select1_up_left  <= resolve_valid & motion1 & ~motion0 & motion_up;
-      select1_up       <= resolve_valid & motion1 & ~motion0 & ~motion_up & motion_a;
-      select1_up_right <= resolve_valid & motion1 & ~motion0 & ~motion_up & ~motion_a & motion_b;
-      open1            <= resolve_valid & motion1 & ~motion0 & ~motion_up & ~motion_a & ~motion_b;
-      merge1           <= resolve_valid & motion1 & motion_b & ~motion_a & (motion0 | motion_up);
+      select1_left     <= resolve_valid & (motion1 | diagonal_rule) & motion0;
+      select1_up_left  <= resolve_valid & motion1 & ~motion0 & link_up_left1;
+      select1_up       <= resolve_valid & motion1 & ~motion0 & ~link_up_left1 & motion_a;
+      select1_up_right <= resolve_valid & motion1 & ~motion0 & ~link_up_left1 & ~motion_a & link_up_right1;
+      open1            <= resolve_valid & motion1 & ~motion0 & ~link_up_left1 & ~motion_a & ~link_up_right1;
+      merge1           <= resolve_valid & motion1 & link_up_right1 & ~motion_a & (motion0 | link_up_left1);
     end
   end
 
--- a/rtl/knot_msr.sv
+++ b/rtl/knot_msr.sv
@@ -65,6 +65,7 @@
   logic [35:0]         weights;
   logic [191:0]        noise_offset;
   logic [127:0]        noise_slope;
+  logic                diagonal_rule;
 
   knot_ring u_ring (
     .ring_clk       (ring_clk),
@@ -87,6 +88,7 @@
   assign weights          = settings[CFG_WEIGHT +: 36];
   assign noise_offset     = settings[CFG_NOISE_OFFSET +: 192];
   assign noise_slope      = settings[CFG_NOISE_SLOPE +: 128];
+  assign diagonal_rule    = settings[CFG_DIAGONAL_RULE];
 
   // UNIT CLOCKS
   logic unit_enable;
@@ -293,6 +295,7 @@
     .clk              (labeler_clock),
     .rst              (rst),
     .start            (start),
+    .diagonal_rule    (diagonal_rule),
     .class_valid      (class0_valid),
     .class0           (class0),
     .class1           (class1),
--- a/rtl/knot_pkg.sv
+++ b/rtl/knot_pkg.sv
@@ -7,7 +7,7 @@
   localparam int WORDS_PER_ROW  = 64;
 
   // RING CONFIGURATION POSITIONS
-  localparam int CFG_BITS             = 383;
+  localparam int CFG_BITS             = 384;
   localparam int CFG_RUN              = 0;
   localparam int CFG_FRAME_BANDS      = 1;    // 8 bits
   localparam int CFG_REFERENCE_SHOT   = 9;    // 2 bits
@@ -16,15 +16,17 @@
   localparam int CFG_WEIGHT           = 27;   // 4 x 9 bits
   localparam int CFG_NOISE_OFFSET     = 63;   // 16 x 12 bits
   localparam int CFG_NOISE_SLOPE      = 255;  // 16 x 8 bits
+  localparam int CFG_DIAGONAL_RULE    = 383;
 
   // RING STATUS POSITIONS
-  localparam int RING_BITS            = 385;
-  localparam int ST_LABEL_OVERFLOW    = 383;
-  localparam int ST_IDLE              = 384;
+  localparam int RING_BITS            = 386;
+  localparam int ST_LABEL_OVERFLOW    = 384;
+  localparam int ST_IDLE              = 385;
 
   // PIXEL CLASSES
   localparam logic [1:0] CLASS_STILL  = 2'd0;
   localparam logic [1:0] CLASS_WEAK   = 2'd1;
   localparam logic [1:0] CLASS_STRONG = 2'd2;
+  localparam logic [1:0] CLASS_MARKED = 2'd3;    // labeler only: still, beside a strong pixel
 
 endpackage
--- a/rtl/knot_ring.sv
+++ b/rtl/knot_ring.sv
@@ -15,6 +15,7 @@
 );
 
   localparam logic [CFG_BITS-1:0] DEFAULTS = {
+    1'b0,                               // diagonal_rule
     {16{8'd8}},                         // noise_slope
     {16{12'd256}},                      // noise_offset
     9'd256, 9'd160, 9'd64, 9'd0,        // weight 3 to 0
--- a/tb/knot_msr_tb.sv
+++ b/tb/knot_msr_tb.sv
@@ -7,8 +7,8 @@
   localparam int BAND_BEATS         = 16 * PAIRS;
   localparam int MAX_BANDS          = 8;
   localparam int MAX_BEATS          = MAX_BANDS * BAND_BEATS;
-  localparam int RING_BITS          = 385;
-  localparam int CONFIG_BITS        = 383;
+  localparam int RING_BITS          = 386;
+  localparam int CONFIG_BITS        = 384;
   localparam int LEAD_IN_EDGES      = 2;
   localparam int BAND_PERIOD_LIMIT  = 8448;
   localparam int LATENCY_LIMIT      = 525;
@@ -743,10 +743,10 @@
       return;
     if (read_bits[CONFIG_BITS-1:0] !== ring_model)
       fail($sformatf("configuration read back as %h, expected %h", read_bits[CONFIG_BITS-1:0], ring_model));
-    if (expect_idle >= 0 && read_bits[384] !== expect_idle[0])
-      fail($sformatf("status idle read as %0b, expected %0d", read_bits[384], expect_idle));
-    if (expect_overflow_bit >= 0 && read_bits[383] !== expect_overflow_bit[0])
-      fail($sformatf("status label_overflow read as %0b, expected %0d", read_bits[383], expect_overflow_bit));
+    if (expect_idle >= 0 && read_bits[RING_BITS-1] !== expect_idle[0])
+      fail($sformatf("status idle read as %0b, expected %0d", read_bits[RING_BITS-1], expect_idle));
+    if (expect_overflow_bit >= 0 && read_bits[CONFIG_BITS] !== expect_overflow_bit[0])
+      fail($sformatf("status label_overflow read as %0b, expected %0d", read_bits[CONFIG_BITS], expect_overflow_bit));
     ring_model  = write_bits;
   endtask
 
@@ -1177,7 +1177,7 @@
   task automatic test_both_resets();
     bit aborted;
     int resets_before;
-    int access_targets [4] = '{1, 3, 200, 387};
+    int access_targets [4] = '{1, 3, 200, LEAD_IN_EDGES + RING_BITS};
     int target_edge;
     realtime offset;
     power_on();
@@ -1253,7 +1253,7 @@
 
   task automatic run_test(input bit case_given);
     case (test_name)
-      "overflow", "edges", "quiet", "dense": case_name = test_name;
+      "overflow", "edges", "quiet", "dense", "diagonal", "diagonal_rule": case_name = test_name;
       "repair_interlock":                    case_name = "overflow";
       "row_interlock":                       case_name = "diagonal";
       default:                               case_name = "workload";
@@ -1277,7 +1277,7 @@
       "both_resets":      test_both_resets();
       "repair_interlock": test_repair_interlock();
       "row_interlock":    test_row_interlock();
-      "overflow", "edges", "quiet":
+      "overflow", "edges", "quiet", "diagonal", "diagonal_rule":
         test_clean(frame_bands >= 2 ? 2 : 3);
       default:
         fail({"unknown test ", test_name});
--- a/tb/xsim/knot_msr_xsim_tb.sv
+++ b/tb/xsim/knot_msr_xsim_tb.sv
@@ -4,7 +4,7 @@
 
   // SIZES AND LIMITS
   localparam int  STRIP_BEATS       = 16 * 512;   // frame_bands 1
-  localparam int  RING_BITS         = 385;
+  localparam int  RING_BITS         = 386;
   localparam int  LEAD_IN_EDGES     = 2;
   localparam int  CORE_RESET_CYCLES = 6;
   localparam int  RING_RESET_CYCLES = 4;
