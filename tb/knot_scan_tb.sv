`timescale 1ns/1ps

module knot_scan_tb;

  localparam int CHAINS  = 20;
  localparam int CHECKED = 512;    // bits compared on each chain once it is full
  localparam int DEPTH   = 4096;   // longest run in shift cycles
  localparam realtime PERIOD = 10.0;

  // PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
  wire          ring_out;
  wire          analysis_ready;
  wire          repair_ready;
  wire          out_valid;
  wire  [95:0]  out_data;

  knot_msr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_shift     (1'b0),
    .ring_in        (1'b0),
    .ring_out       (ring_out),
    .analysis_valid (1'b0),
    .analysis_ready (analysis_ready),
    .analysis_data  (112'd0),
    .repair_valid   (1'b0),
    .repair_ready   (repair_ready),
    .repair_data    (112'd0),
    .out_ready      (1'b0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run at the shift rate and in phase, because no chain crosses between them.
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // CHAIN LIST
  // One word a chain from the runner: bit 16 is set when the chain inverts, bits 15:0 its length.
  logic [31:0] setup [0:CHAINS-1];
  int          length [CHAINS];
  logic        inverting [CHAINS];
  logic        sent [CHAINS*DEPTH];
  logic [31:0] pattern [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          longest;
  int          cycles;
  string       path;

  // After shift edge k, scan_out shows what entered length - 1 edges earlier.
  task automatic compare(input int edge_index);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_index >= length[chain] - 1 && compared[chain] < CHECKED) begin
        expected = sent[chain * DEPTH + edge_index - length[chain] + 1] ^ inverting[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = edge_index;
          mismatches[chain]++;
        end
        compared[chain]++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains= file");
    $readmemh(path, setup);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (^setup[chain] === 1'bx || setup[chain][15:0] == 0) $fatal(1, "chain %0d has no length in %s", chain, path);
      length[chain] = setup[chain][15:0];
      inverting[chain] = setup[chain][16];
      pattern[chain] = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + CHECKED;
    if (cycles > DEPTH) $fatal(1, "chains of %0d flops exceed the testbench depth", longest);

    // SHIFT
    // Inputs change on the falling edge, and outputs are read there before they do.
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      @(negedge clk);
      if (edge_index > 0) compare(edge_index - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        sent[chain * DEPTH + edge_index] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverting %0d compared %0d mismatches %0d first_mismatch %0d",
               chain, length[chain], inverting[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
