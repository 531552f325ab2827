`timescale 1ns / 1ps

module back_traceback_tb;

  localparam int FLUSH_LIMIT = 220;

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
  logic [1:0]   mbist_done;
  logic [1:0]   mbist_fail;
  logic [31:0]  mbist_signature;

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
