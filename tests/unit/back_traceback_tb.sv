`timescale 1ns / 1ps

module back_traceback_tb;

  localparam int FLUSH_LIMIT = 220;
  // sequencer cycles counted from its start: the first operation, and the first cycle with the sequence done
  localparam int OPERATIONS = 5120;
  localparam int FIRST_OPERATION = 2;
  localparam int SEQUENCE_DONE = OPERATIONS + 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         dec_valid = 1'b0;
  logic [127:0] dec_vector = '0;
  logic [7:0]   dec_step = '0;
  logic [5:0]   dec_best = '0;
  logic         dec_first = 1'b0;
  logic         dec_last = 1'b0;
  logic         dec_h_first = 1'b0;
  logic         dec_alone = 1'b0;
  logic         out_valid;
  logic [1:0]   out_symbol;
  logic         out_first;
  logic         out_last;
  logic         tb_idle;
  logic         mbist_start = 1'b0;
  logic [1:0]   mbist_check = '0;
  logic         mbist_enable = 1'b0;
  logic         mbist_memory_enable = 1'b0;
  logic         mbist_write = 1'b0;
  logic [7:0]   mbist_address = '0;
  logic         mbist_data_even = 1'b0;
  logic         mbist_data_odd = 1'b0;
  logic         mbist_expected_even = 1'b0;
  logic         mbist_expected_odd = 1'b0;
  logic [1:0]   mbist_mismatch;
  logic [1:0]   mbist_fail;

  traceback dut (.*);

  always #3.623 clk = ~clk;

  int expected [$];
  int received = 0;
  int errors = 0;
  int blocks_sent = 0;
  longint cycle = 0;
  longint last_step_cycle = 0;
  int flush_worst = 0;
  bit block_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output checker
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= expected.size()) begin
        $error("symbol %0d beyond the expected %0d", received, expected.size());
        errors++;
      end else begin
        if (out_symbol != 2'(expected[received])) begin
          $error("block %0d symbol %0d: got %0d, expected %0d", received / 128, received % 128,
                 out_symbol, expected[received]);
          errors++;
        end
        if (out_first != (received % 128 == 0)) begin
          $error("out_first wrong at block %0d symbol %0d", received / 128, received % 128);
          errors++;
        end
        if (out_last != (received % 128 == 127)) begin
          $error("out_last wrong at block %0d symbol %0d", received / 128, received % 128);
          errors++;
        end
      end
      if (out_last) begin
        if (int'(cycle - last_step_cycle) > flush_worst) begin
          flush_worst = int'(cycle - last_step_cycle);
        end
      end
      received++;
    end
    if (rst_n && !out_valid && (out_first || out_last)) begin
      $error("out_first or out_last without out_valid");
      errors++;
    end
  end

  // tb_idle must stay low from the first decision of a block to its last symbol
  always @(posedge clk) begin
    if (rst_n && block_open && tb_idle && !(out_valid && out_last)) begin
      $error("tb_idle high while block %0d is held", blocks_sent - 1);
      errors++;
    end
  end

  // self-test sequencer stand-in, cycle by cycle as the specification gives it
  logic         sequence_write[$];
  logic [7:0]   sequence_address[$];
  logic         sequence_even[$];
  logic         sequence_odd[$];
  int           test_check[$];
  int           test_fail[$];
  int           test_counts[$];
  int           flip_test[$];
  int           flip_operation[$];
  int           flip_memory[$];
  int           flip_address[$];
  int           flip_bit[$];
  bit           test_request = 1'b0;
  int           running_test = -1;
  int           sequence_cycle = -1;
  int           flip_next = 0;
  int           flips_applied = 0;
  logic [1:0]   even_history = '0;
  logic [1:0]   odd_history = '0;

  // the compare stations' reference: memory words as the test wrote them, compares due in this cycle, the next and
  // the one after, and the sticky fail bits
  logic [63:0]  reference_memory[2][256];
  logic [1:0]   strobe_now = '0;
  logic [1:0]   strobe_next = '0;
  logic [1:0]   strobe_later = '0;
  logic [1:0]   mismatch_now = '0;
  logic [1:0]   mismatch_next = '0;
  logic [1:0]   mismatch_later = '0;
  logic [1:0]   fail_reference = '0;
  int           reads_seen[2] = '{0, 0};
  int           mismatches_seen[2] = '{0, 0};
  int           tests_completed = 0;

  task automatic load_self_tests(input string path);
    int fd;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    fd = $fopen({path, "/sequence.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open the self-test sequence");
    while ($fscanf(fd, "%d %d %d %d %d\n", a, b, c, d, e) == 5) begin
      sequence_write.push_back(a[0]);
      sequence_address.push_back(b[7:0]);
      sequence_even.push_back(c[0]);
      sequence_odd.push_back(d[0]);
    end
    $fclose(fd);
    if (sequence_write.size() != OPERATIONS) $fatal(1, "the sequence has %0d operations", sequence_write.size());

    fd = $fopen({path, "/self_tests.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open the self-tests");
    while ($fscanf(fd, "%d %d %d %d %d %d\n", a, b, c, d, e, f) == 6) begin
      test_check.push_back(a);
      test_fail.push_back(b);
      test_counts.push_back(c);
      test_counts.push_back(d);
      test_counts.push_back(e);
      test_counts.push_back(f);
    end
    $fclose(fd);

    fd = $fopen({path, "/flips.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open the inverted bits");
    while ($fscanf(fd, "%d %d %d %d %d\n", a, b, c, d, e) == 5) begin
      flip_test.push_back(a);
      flip_operation.push_back(b);
      flip_memory.push_back(c);
      flip_address.push_back(d);
      flip_bit.push_back(e);
    end
    $fclose(fd);
  endtask

  function automatic logic [63:0] pattern_word(input int address);
    // the last write of a test is element 4 on the checkerboard, value 0: bit i is (address XOR i) AND 1
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      pattern_word[bit_index] = 1'((address ^ bit_index) & 1);
    end
  endfunction

  // The sequencer's outputs change in the middle of the cycle, and the stations are checked half a clock later.
  always @(negedge clk) begin
    int          operation;
    logic [63:0] word;
    int          flip_word;
    int          flip_position;

    if (test_request) begin
      test_request = 1'b0;
      sequence_cycle = 0;
      reads_seen = '{0, 0};
      mismatches_seen = '{0, 0};
      flip_next = 0;
      while (flip_next < flip_test.size() && flip_test[flip_next] < running_test) flip_next++;
    end else if (sequence_cycle >= 0 && sequence_cycle < SEQUENCE_DONE + 1) begin
      sequence_cycle++;
    end else if (sequence_cycle > SEQUENCE_DONE) begin
      for (int memory = 0; memory < 2; memory++) begin
        if (reads_seen[memory] != test_counts[4 * running_test + memory]
            || mismatches_seen[memory] != test_counts[4 * running_test + 2 + memory]) begin
          $error("self-test %0d, memory %0d: %0d reads and %0d mismatches, expected %0d and %0d", running_test,
                 memory, reads_seen[memory], mismatches_seen[memory], test_counts[4 * running_test + memory],
                 test_counts[4 * running_test + 2 + memory]);
          errors++;
        end
      end
      if (fail_reference != 2'(test_fail[running_test])) begin
        $error("self-test %0d: fail bits %02b, expected %02b", running_test, fail_reference,
               2'(test_fail[running_test]));
        errors++;
      end
      $display("traceback: self-test %0d, check %02b: fail %02b, reads %0d %0d, mismatches %0d %0d", running_test,
               mbist_check, mbist_fail, reads_seen[0], reads_seen[1], mismatches_seen[0], mismatches_seen[1]);
      tests_completed++;
      sequence_cycle = -1;
    end
    operation = sequence_cycle - FIRST_OPERATION;

    mbist_start = sequence_cycle == 0;
    mbist_enable = sequence_cycle >= 1 && sequence_cycle <= OPERATIONS + FIRST_OPERATION;
    mbist_memory_enable = sequence_cycle >= 0 && operation >= 0 && operation < OPERATIONS;

    // address, data and write are don't-care without an operation
    mbist_write = 1'($urandom);
    mbist_address = 8'($urandom);
    mbist_data_even = 1'($urandom);
    mbist_data_odd = 1'($urandom);

    strobe_now = strobe_next;
    mismatch_now = mismatch_next;
    strobe_next = strobe_later;
    mismatch_next = mismatch_later;
    strobe_later = '0;
    mismatch_later = '0;

    if (mbist_memory_enable) begin
      // bits inverted in the macros before this operation, and in the reference alike
      while (flip_next < flip_test.size() && flip_test[flip_next] == running_test
             && flip_operation[flip_next] == operation) begin
        flip_word = flip_address[flip_next];
        flip_position = flip_bit[flip_next];
        if (flip_memory[flip_next] == 0) begin
          dut.u_dec_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[flip_word][flip_position] ^= 1'b1;
        end else begin
          dut.u_dec_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[flip_word][flip_position] ^= 1'b1;
        end
        reference_memory[flip_memory[flip_next]][flip_word][flip_position] ^= 1'b1;
        flips_applied++;
        flip_next++;
      end

      mbist_write = sequence_write[operation];
      mbist_address = sequence_address[operation];
      mbist_data_even = sequence_even[operation];
      mbist_data_odd = sequence_odd[operation];
      word = {32{mbist_data_odd, mbist_data_even}};
      for (int memory = 0; memory < 2; memory++) begin
        if (mbist_write) begin
          reference_memory[memory][mbist_address] = word;
        end else begin
          strobe_later[memory] = 1'b1;
          mismatch_later[memory] = reference_memory[memory][mbist_address] != (word ^ {64{mbist_check[memory]}});
        end
      end
    end

    mbist_expected_even = even_history[1];
    mbist_expected_odd = odd_history[1];
    even_history = {even_history[0], mbist_data_even};
    odd_history = {odd_history[0], mbist_data_odd};

    #0.5;
    if (rst_n) begin
      for (int memory = 0; memory < 2; memory++) begin
        if (mbist_mismatch[memory] !== mismatch_now[memory]) begin
          $error("memory %0d mismatch %b, expected %b (cycle %0d of the sequence)", memory, mbist_mismatch[memory],
                 mismatch_now[memory], sequence_cycle);
          errors++;
        end
        if (mbist_fail[memory] !== fail_reference[memory]) begin
          $error("memory %0d fail %b, expected %b (cycle %0d of the sequence)", memory, mbist_fail[memory],
                 fail_reference[memory], sequence_cycle);
          errors++;
        end
        if (strobe_now[memory]) reads_seen[memory]++;
        if (mbist_mismatch[memory] === 1'b1) mismatches_seen[memory]++;
      end
      fail_reference = mbist_start ? 2'b00 : (fail_reference | mismatch_now);

      // no decision is written or read while the sequence runs
      if (sequence_cycle >= 0 && (dut.u_dec_ram0.enable || dut.u_dec_ram1.enable || out_valid || !tb_idle)) begin
        $error("decision memory accessed or traceback busy in cycle %0d of the sequence", sequence_cycle);
        errors++;
      end
    end
  end

  // a test, with the traceback idle, and the check bits that it takes at its start
  task automatic self_test(input int index);
    while (!tb_idle) begin
      @(posedge clk);
      #1;
    end
    running_test = index;
    mbist_check = 2'(test_check[index]);
    test_request = 1'b1;
    wait (!test_request && sequence_cycle < 0);
    @(posedge clk);
    #1;
  endtask

  initial begin
    int fd;
    int code;
    int wait_cycles;
    int step;
    int first;
    int last;
    int alone;
    int h_first;
    int best;
    logic [127:0] vector;
    string path;
    int symbol;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= folder given");
    end
    load_self_tests(path);
    fd = $fopen({path, "/traceback_expected.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open the expected symbols");
    end
    while ($fscanf(fd, "%d\n", symbol) == 1) begin
      expected.push_back(symbol);
    end
    $fclose(fd);

    // Inputs change 1 ns after the rising edge. Changed at the edge, they reach the clk registers in that same
    // edge in the simulator, while a clock gate's latch has already closed on the old enable.
    repeat (4) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // the decisions of every block are written before they are read, so blocks decode the same after a test
    self_test(0);

    fd = $fopen({path, "/traceback_stimulus.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open the stimulus");
    end
    forever begin
      code = $fscanf(fd, "%d %d %d %d %d %d %d %h\n", wait_cycles, step, first, last, alone, h_first, best, vector);
      if (code != 8) begin
        break;
      end
      if (first != 0) begin
        while (!tb_idle) begin
          @(posedge clk);
          #1;
        end
      end
      if (wait_cycles > 1) begin
        repeat (wait_cycles - 1) @(posedge clk);
        #1;
      end
      dec_valid   <= 1'b1;
      dec_vector  <= vector;
      dec_step    <= 8'(step);
      dec_best    <= 6'(best);
      dec_first   <= first[0];
      dec_last    <= last[0];
      dec_h_first <= h_first[0];
      dec_alone   <= alone[0];
      @(posedge clk);
      if (last != 0) begin
        last_step_cycle = cycle;
      end
      #1;
      if (first != 0) begin
        blocks_sent++;
        block_open <= 1'b1;
      end
      dec_valid  <= 1'b0;
      dec_vector <= {$urandom, $urandom, $urandom, $urandom};
      dec_step   <= 8'($urandom);
      dec_best   <= 6'($urandom);
      dec_first  <= 1'($urandom);
      dec_last   <= 1'($urandom);
    end
    $fclose(fd);

    fork
      wait (received == expected.size());
      repeat (2000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);
    #1;

    // a test after traffic passes and leaves the checkerboard of its last element in every word
    self_test(1);
    for (int address = 0; address < 256; address++) begin
      if (dut.u_dec_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== pattern_word(address)
          || dut.u_dec_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] !== pattern_word(address)) begin
        $error("decision word %0d after the test is not the checkerboard", address);
        errors++;
      end
    end
    if (tests_completed != test_check.size() || flips_applied != flip_test.size()) begin
      $error("%0d self-tests with %0d inverted bits, expected %0d with %0d", tests_completed, flips_applied,
             test_check.size(), flip_test.size());
      errors++;
    end

    if (received != expected.size()) begin
      $error("received %0d symbols, expected %0d", received, expected.size());
      errors++;
    end
    if (!tb_idle) begin
      $error("tb_idle low after the last block");
      errors++;
    end
    if (flush_worst > FLUSH_LIMIT) begin
      $error("last step to last symbol took %0d cycles, more than %0d", flush_worst, FLUSH_LIMIT);
      errors++;
    end
    $display("traceback: %0d blocks, %0d symbols, last step to last symbol at most %0d cycles",
             blocks_sent, received, flush_worst);
    if (errors != 0) begin
      $fatal(1, "traceback: %0d errors", errors);
    end
    $display("traceback: PASS");
    $finish;
  end

  // the block closes when its last symbol leaves
  always @(posedge clk) begin
    if (out_valid && out_last) begin
      block_open <= 1'b0;
    end
  end

endmodule
