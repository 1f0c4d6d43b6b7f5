`timescale 1ns/1fs

module knot_msr_xsim_tb;

  // SIZES AND LIMITS
  localparam int  STRIP_BEATS       = 16 * 512;   // frame_bands 1
  localparam int  RING_BITS         = 385;
  localparam int  LEAD_IN_EDGES     = 2;
  localparam int  CORE_RESET_CYCLES = 6;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CYCLE_LIMIT       = 40000;
  localparam real CLK_PERIOD        = 0.943;
  localparam real RING_PERIOD       = 10.0;

  // PORTS
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic         ring_shift     = 1'b0;
  logic         ring_in        = 1'b0;
  logic         analysis_valid = 1'b0;
  logic [111:0] analysis_data  = 'x;
  logic         repair_valid   = 1'b0;
  logic [111:0] repair_data    = 'x;
  logic         out_ready      = 1'b0;
  wire          ring_out;
  wire          analysis_ready;
  wire          repair_ready;
  wire          out_valid;
  wire  [95:0]  out_data;
  wire  [19:0]  scan_out;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The ring clock is offset by a fraction of a core cycle, so the two never share an edge.
  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(3.217);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // STATE
  bit     checking       = 1'b0;
  bit     failed         = 1'b0;
  int     cycles         = 0;
  int     checked_cycles = 0;
  int     ring_checks    = 0;
  int     analysis_sent  = 0;
  int     repair_sent    = 0;
  int     outputs        = 0;
  int     unknown_beats  = 0;
  bit     repair_open    = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("XSIM FAIL %s at %0.3f ns, core cycle %0d", message, $realtime, cycles);
    $finish;
  endtask

  // CONTROL OUTPUT CHECKS
  always @(analysis_ready or repair_ready or out_valid)
    if (checking && ^{analysis_ready, repair_ready, out_valid} === 1'bx)
      fail($sformatf("control output unknown: analysis_ready %b, repair_ready %b, out_valid %b",
                     analysis_ready, repair_ready, out_valid));

  always @(ring_out)
    if (checking && ^ring_out === 1'bx)
      fail($sformatf("ring_out is %b", ring_out));

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^{analysis_ready, repair_ready, out_valid} === 1'bx)
        fail($sformatf("control output unknown: analysis_ready %b, repair_ready %b, out_valid %b",
                       analysis_ready, repair_ready, out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks = ring_checks + 1;
      if (^ring_out === 1'bx)
        fail($sformatf("ring_out is %b", ring_out));
    end
  end

  // TRANSFERS
  always @(posedge clk) begin
    cycles = cycles + 1;
    if (cycles > CYCLE_LIMIT)
      fail("watchdog: the strip did not complete");
    if (checking) begin
      if (analysis_valid && analysis_ready)
        analysis_sent = analysis_sent + 1;
      if (repair_valid && repair_ready)
        repair_sent = repair_sent + 1;
      if (out_valid && out_ready) begin
        outputs = outputs + 1;
        if (^out_data === 1'bx)
          unknown_beats = unknown_beats + 1;
      end
    end
  end

  // STREAM DRIVERS
  // Data is X whenever valid is low, so that nothing but a transfer may depend on it.
  always @(negedge clk) begin
    if (checking) begin
      if (!(analysis_valid && !analysis_ready)) begin
        analysis_valid = analysis_sent < STRIP_BEATS && $urandom % 8 != 0;
        analysis_data  = analysis_valid ? {$urandom, $urandom, $urandom, $urandom} : 'x;
      end
      if (!(repair_valid && !repair_ready)) begin
        repair_valid = repair_open && repair_sent < STRIP_BEATS && $urandom % 8 != 0;
        repair_data  = repair_valid ? {$urandom, $urandom, $urandom, $urandom} : 'x;
      end
      out_ready = $urandom % 5 != 0;
    end
  end

  // RING ACCESS
  task automatic ring_write(input logic [RING_BITS-1:0] bits);
    @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int edge_number = 1; edge_number <= LEAD_IN_EDGES + RING_BITS; edge_number++) begin
      ring_in = (edge_number > LEAD_IN_EDGES) ? bits[RING_BITS + LEAD_IN_EDGES - edge_number] : 1'b0;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  function automatic logic [RING_BITS-1:0] configuration(input logic run);
    logic [RING_BITS-1:0] bits;
    bits          = '0;
    bits[0]       = run;
    bits[8:1]     = 8'd1;
    bits[18:11]   = 8'd32;
    bits[26:19]   = 8'd96;
    bits[35:27]   = 9'd0;
    bits[44:36]   = 9'd64;
    bits[53:45]   = 9'd160;
    bits[62:54]   = 9'd256;
    for (int segment = 0; segment < 16; segment++) begin
      bits[63 + 12 * segment +: 12] = 12'd256;
      bits[255 + 8 * segment +: 8]  = 8'd8;
    end
    return bits;
  endfunction

  // SEQUENCE
  // Both resets fall together off any clock edge and rise after their minimum lengths.
  initial begin
    #(1.3);
    if (^{analysis_ready, repair_ready, out_valid, ring_out} !== 1'bx)
      fail("outputs are known before any reset, so the flops did not start at X");
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(RING_RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
    join
    checking = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    ring_write(configuration(1'b1));
    wait (analysis_sent == STRIP_BEATS);
    repair_open = 1'b1;
    wait (repair_sent == STRIP_BEATS && outputs == STRIP_BEATS);
    repeat (200) @(posedge clk);

    $display("checked %0d core cycles and %0d ring cycles after reset", checked_cycles, ring_checks);
    $display("beats: analysis %0d, repair %0d, output %0d, output beats with unknown data %0d",
             analysis_sent, repair_sent, outputs, unknown_beats);
    if (!failed)
      $display("XSIM PASS");
    $finish;
  end

endmodule
