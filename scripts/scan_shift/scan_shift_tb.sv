`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  MARKER_BITS = 5;
  localparam int  MARKER_SPACING = 7;
  localparam int  MAX_CYCLES = 65536;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // functional inputs stay open, since the flops take their scan data in shift
  mlsd dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift period, in phase
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  int     expected_length [CHAINS];
  bit     inverting [CHAINS];
  int     flush_cycles;
  int     cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int     failures;

  // 0011 repeated, with a run of five ones at a time of its own in each chain
  function automatic bit pattern(int chain, int cycle);
    int marker;
    marker = flush_cycles + MARKER_SPACING * chain;
    if (cycle >= marker && cycle < marker + MARKER_BITS) begin
      return 1'b1;
    end
    return cycle % 4 >= 2;
  endfunction

  // The one delay at which scan_out repeats scan_in, or -1. Longer delays are not tried, because their window
  // would miss the markers, which make the delay unique.
  function automatic int measured_length(int chain);
    int found;
    int longest_delay;
    bit match;
    found = -1;
    longest_delay = cycles - (flush_cycles + MARKER_SPACING * CHAINS + MARKER_BITS);
    for (int delay = 0; delay <= longest_delay; delay++) begin
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = seen[cycle][chain] == (sent[cycle - delay][chain] ^ inverting[chain]);
      end
      if (match) begin
        if (found >= 0) begin
          return -2;
        end
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    string lengths_file;
    int    handle;
    int    longest = 0;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_shift: no +lengths=FILE");
    end
    handle = $fopen(lengths_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot read %s", lengths_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if ($fscanf(handle, "%d %d", expected_length[chain], inverted) != 2) begin
        $fatal(1, "scan_shift: %s has no line for chain %0d", lengths_file, chain);
      end
      inverting[chain] = inverted != 0;
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    $fclose(handle);

    // a full chain of pattern before the markers, and the last marker through the longest chain after them
    flush_cycles = longest + 8;
    cycles = flush_cycles + MARKER_SPACING * CHAINS + MARKER_BITS + longest + 8;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: chains too long for the testbench");
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern(chain, cycle);
      end
      scan_in = sent[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length == expected_length[chain] && length > 0) begin
        $display("scan_shift: chain %0d shifts through %0d flops, as traced", chain, length);
      end else begin
        failures++;
        if (length == -1) begin
          $display("scan_shift: chain %0d: scan_out never repeats scan_in (traced %0d flops)", chain,
                   expected_length[chain]);
        end else begin
          $display("scan_shift: chain %0d: scan_out repeats scan_in after %0d cycles, traced %0d flops", chain,
                   length, expected_length[chain]);
        end
      end
    end
    $display("scan_shift: %0d cycles at %0.1f ns", cycles, 2 * HALF_PERIOD_NS);
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
