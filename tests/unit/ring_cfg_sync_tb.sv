`timescale 1ps / 1ps

module ring_cfg_sync_tb;

  localparam int CORE_HALF = 3623;
  localparam int RING_LOW = 14285;
  localparam int RING_HIGH = 14286;
  localparam logic [15:0] RESET_PAIR = 16'h0100;

  // settling times allowed by the tests, in ring_clk cycles
  localparam int PULL_WAIT = 16;
  localparam int RESET_WAIT = 32;
  localparam int PUSH_WAIT = 24;

  logic       clk;
  logic       ring_clk;
  logic       core_rst_pin;
  logic       ring_rst_pin;
  logic       rst_n;
  logic       ring_rst_n;
  logic       cfg_pull;
  logic       cfg_ready;
  logic [7:0] cfg_control;
  logic [7:0] cfg_scale;
  logic       count_block;
  logic       count_dropped;
  logic       count_alone;
  logic       count_long;
  logic       count_fifo_drop;
  logic [7:0] bank_control;
  logic [7:0] bank_scale;
  logic [7:0] status_blocks;
  logic [7:0] status_dropped;
  logic [7:0] status_alone;
  logic [7:0] status_long;
  logic [7:0] status_fifo_drops;

  logic        bank_write;
  logic [15:0] bank_write_pair;
  bit          held [65536];

  logic        counting;
  logic [39:0] counts;
  longint      sequence_number;
  longint      sequence_of [logic [39:0]];
  longint      last_shown;
  logic [39:0] status_previous;

  int errors;
  int checks;
  int outcome_old;
  int outcome_reset;
  int seed;

  reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (core_rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  cfg_sync dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_enable       (1'b0),
    .cfg_pull          (cfg_pull),
    .cfg_ready         (cfg_ready),
    .cfg_control       (cfg_control),
    .cfg_scale         (cfg_scale),
    .count_block       (count_block),
    .count_dropped     (count_dropped),
    .count_alone       (count_alone),
    .count_long        (count_long),
    .count_fifo_drop   (count_fifo_drop),
    .bank_control      (bank_control),
    .bank_scale        (bank_scale),
    .status_blocks     (status_blocks),
    .status_dropped    (status_dropped),
    .status_alone      (status_alone),
    .status_long       (status_long),
    .status_fifo_drops (status_fifo_drops)
  );

  // clocks, with a ring phase set by the seed
  initial begin
    clk = 1'b0;
    forever #CORE_HALF clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(28570, 0));
    forever begin
      #RING_LOW ring_clk = 1'b1;
      #RING_HIGH ring_clk = 1'b0;
    end
  end

  // register bank stand-in
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      {bank_control, bank_scale} <= RESET_PAIR;
    end else if (bank_write) begin
      {bank_control, bank_scale} <= bank_write_pair;
    end
  end

  always @(posedge ring_clk) begin
    #1;
    held[{bank_control, bank_scale}] = 1'b1;
  end

  // core settings are always a pair that the bank once held
  always @(negedge clk) begin
    checks++;
    if (!held[{cfg_control, cfg_scale}]) begin
      errors++;
      $display("%0t: core settings %02h %02h were never in the bank", $time, cfg_control, cfg_scale);
    end
  end

  // the ring side shows whole snapshots, never an older one than before
  always @(posedge ring_clk) begin
    #1;
    if (ring_rst_n && {status_blocks, status_dropped, status_alone, status_long, status_fifo_drops}
        != status_previous) begin
      checks++;
      status_previous = {status_blocks, status_dropped, status_alone, status_long, status_fifo_drops};
      if (!sequence_of.exists(status_previous)) begin
        errors++;
        $display("%0t: status %010h was never a core snapshot", $time, status_previous);
      end else if (sequence_of[status_previous] < last_shown) begin
        errors++;
        $display("%0t: status %010h is older than the one shown before", $time, status_previous);
      end else begin
        last_shown = sequence_of[status_previous];
      end
    end
    if (!ring_rst_n) begin
      status_previous = '0;
    end
  end

  // event pulses and the expected counters
  always @(negedge clk) begin
    logic [4:0] pulses;
    pulses = '0;
    if (counting) begin
      for (int index = 0; index < 5; index++) begin
        pulses[index] = ($urandom_range(99, 0) < 8);
      end
    end
    {count_block, count_dropped, count_alone, count_long, count_fifo_drop} <= pulses;
    if (pulses != '0) begin
      counts[39:32] += {7'd0, pulses[4]};
      counts[31:24] += {7'd0, pulses[3]};
      counts[23:16] += {7'd0, pulses[2]};
      counts[15:8] += {7'd0, pulses[1]};
      counts[7:0] += {7'd0, pulses[0]};
      sequence_number++;
      sequence_of[counts] = sequence_number;
    end
  end

  // a handshake that never completes must end the run
  initial begin
    #20ms;
    $fatal(1, "cfg_sync FAIL: time-out");
  end

  task automatic fail(input string message);
    errors++;
    $display("%0t: %s", $time, message);
  endtask

  task automatic expect_settings(input string name, input logic [15:0] expected);
    checks++;
    if ({cfg_control, cfg_scale} !== expected) begin
      fail($sformatf("%s: core settings %02h %02h, expected %04h", name, cfg_control, cfg_scale, expected));
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_bank(input logic [15:0] pair);
    @(negedge ring_clk);
    bank_write = 1'b1;
    bank_write_pair = pair;
    @(negedge ring_clk);
    bank_write = 1'b0;
  endtask

  task automatic pull();
    @(negedge clk);
    cfg_pull = 1'b1;
    @(negedge clk);
    cfg_pull = 1'b0;
  endtask

  function automatic logic [15:0] random_pair();
    return 16'($urandom());
  endfunction

  task automatic expect_status_settled(input string name);
    counting = 1'b0;
    ring_cycles(PUSH_WAIT);
    checks++;
    if ({status_blocks, status_dropped, status_alone, status_long, status_fifo_drops} !== counts) begin
      fail($sformatf("%s: status %02h %02h %02h %02h %02h, core counts %010h", name, status_blocks,
                     status_dropped, status_alone, status_long, status_fifo_drops, counts));
    end
    counting = 1'b1;
  endtask

  task automatic core_reset(input int length_ps);
    core_rst_pin = 1'b0;
    counting = 1'b0;
    counts = '0;
    sequence_number++;
    sequence_of[counts] = sequence_number;
    #1;
    checks++;
    if (cfg_ready !== 1'b0) begin
      fail("cfg_ready high during core reset");
    end
    expect_settings("core reset", RESET_PAIR);
    #(length_ps);
    core_rst_pin = 1'b1;
  endtask

  task automatic ring_reset(input int length_ps);
    ring_rst_pin = 1'b0;
    #(length_ps);
    ring_rst_pin = 1'b1;
  endtask

  // a regular pull takes a write served 16 ring_clk cycles before it
  task automatic pull_after_write(input string name, output logic [15:0] pair);
    pair = random_pair();
    write_bank(pair);
    ring_cycles(PULL_WAIT);
    pull();
    ring_cycles(PULL_WAIT);
    expect_settings(name, pair);
  endtask

  // first pull and first push after a core reset, with an access in the first cycle after it ends
  task automatic after_core_reset(input string name, input logic [15:0] expected);
    @(posedge rst_n);
    @(negedge clk);
    cfg_pull = 1'b1;
    @(negedge clk);
    cfg_pull = 1'b0;
    ring_cycles(RESET_WAIT);
    checks++;
    if (cfg_ready !== 1'b1) begin
      fail($sformatf("%s: cfg_ready low after the first pull", name));
    end
    expect_settings(name, expected);
    checks++;
    if ({status_blocks, status_dropped, status_alone, status_long, status_fifo_drops} !== '0) begin
      fail($sformatf("%s: the core pushed no zeros after its reset", name));
    end
    counting = 1'b1;
  endtask

  initial begin
    logic [15:0] pair;
    logic [15:0] previous_pair;
    logic [15:0] late;
    int          offset;

    errors = 0;
    checks = 0;
    outcome_old = 0;
    outcome_reset = 0;
    counting = 1'b0;
    counts = '0;
    sequence_number = 0;
    sequence_of[counts] = 0;
    last_shown = 0;
    status_previous = '0;
    held[RESET_PAIR] = 1'b1;
    cfg_pull = 1'b0;
    bank_write = 1'b0;
    bank_write_pair = '0;
    core_rst_pin = 1'b0;
    ring_rst_pin = 1'b0;

    // both resets, then a bank write in the first ring cycle after the ring reset
    #100000;
    ring_rst_pin = 1'b1;
    #($urandom_range(30000, 0));
    core_rst_pin = 1'b1;
    @(posedge ring_rst_n);
    pair = random_pair();
    write_bank(pair);
    checks++;
    if (cfg_ready !== 1'b0) begin
      fail("cfg_ready high before the first pull");
    end
    counting = 1'b1;
    ring_cycles(RESET_WAIT);
    checks++;
    if (cfg_ready !== 1'b1) begin
      fail("cfg_ready low after the first pull");
    end
    expect_settings("first pull", pair);
    expect_status_settled("after both resets");

    $display("%0t: %s", $time, "regular pulls");
    // regular pulls
    for (int index = 0; index < 40; index++) begin
      pull_after_write("regular pull", pair);
    end
    expect_status_settled("after regular pulls");

    $display("%0t: %s", $time, "a write within 16");
    // a write within 16 ring_clk cycles of the pull gives old or new, and the next pull gives new
    for (int index = 0; index < 40; index++) begin
      previous_pair = {cfg_control, cfg_scale};
      pair = random_pair();
      fork
        begin
          ring_cycles($urandom_range(16, 0));
          write_bank(pair);
        end
        begin
          ring_cycles($urandom_range(16, 0));
          pull();
        end
      join
      ring_cycles(PULL_WAIT);
      checks++;
      if ({cfg_control, cfg_scale} !== previous_pair && {cfg_control, cfg_scale} !== pair) begin
        fail($sformatf("close write: %02h %02h is neither %04h nor %04h", cfg_control, cfg_scale, previous_pair, pair));
      end
      pull();
      ring_cycles(PULL_WAIT);
      expect_settings("pull after a close write", pair);
    end

    $display("%0t: %s", $time, "a pull during a pull");
    // a pull during a pull is served after it, so a write after the first copy still arrives
    for (int index = 0; index < 20; index++) begin
      pair = random_pair();
      pull();
      @(posedge dut.pull_copied);
      write_bank(pair);
      pull();
      ring_cycles(2 * PULL_WAIT);
      expect_settings("pull during a pull", pair);
    end

    $display("%0t: %s", $time, "back-to-back pulls");
    // back-to-back pulls every few core cycles with writes going on
    for (int index = 0; index < 200; index++) begin
      if ($urandom_range(3, 0) == 0) begin
        write_bank(random_pair());
      end
      pull();
      core_cycles($urandom_range(6, 0));
    end
    ring_cycles(2 * PULL_WAIT);
    pull();
    ring_cycles(PULL_WAIT);
    expect_settings("after back-to-back pulls", {bank_control, bank_scale});
    expect_status_settled("after back-to-back pulls");

    $display("%0t: %s", $time, "ring reset while the acknowledge");
    // ring reset while the acknowledge is high, before and after the core sees it
    for (int index = 0; index < 120; index++) begin
      pair = (index % 2 == 0) ? ~RESET_PAIR : random_pair();
      pull_after_write("before ring reset", pair);
      offset = (index < 80) ? index * 250 : int'($urandom_range(40000, 0));
      pull();
      @(posedge dut.pull_acknowledge);
      #(offset);
      ring_reset(int'($urandom_range(60000, 1000)));
      ring_cycles(RESET_WAIT);
      checks++;
      if ({cfg_control, cfg_scale} === pair) begin
        outcome_old++;
      end else if ({cfg_control, cfg_scale} === RESET_PAIR) begin
        outcome_reset++;
      end else begin
        fail($sformatf("ring reset %0d ps after the acknowledge: core took %02h %02h, not %04h or %04h", offset,
                       cfg_control, cfg_scale, pair, RESET_PAIR));
      end
      checks++;
      if (cfg_ready !== 1'b1) begin
        fail("cfg_ready fell in a ring reset");
      end
      pull_after_write("after ring reset", pair);
    end
    expect_status_settled("after ring resets in pulls");

    $display("%0t: %s", $time, "ring reset alone after");
    // ring reset alone after odd and even numbers of pulls, then a write in its first cycle
    for (int pulls = 1; pulls <= 4; pulls++) begin
      for (int index = 0; index < pulls; index++) begin
        pull_after_write("pulls before ring reset", pair);
      end
      ring_cycles($urandom_range(5, 0));
      #($urandom_range(28000, 0));
      ring_reset(int'($urandom_range(80000, 1000)));
      ring_cycles(RESET_WAIT);
      expect_settings("settings kept through ring reset", pair);
      expect_status_settled("after ring reset");
      pull();
      ring_cycles(PULL_WAIT);
      expect_settings("first pull after ring reset", RESET_PAIR);
      ring_reset(int'($urandom_range(80000, 1000)));
      @(posedge ring_rst_n);
      late = random_pair();
      write_bank(late);
      pull();
      ring_cycles(PULL_WAIT);
      expect_settings("write in the first ring cycle after reset", late);
    end

    $display("%0t: %s", $time, "core reset alone after");
    // core reset alone after odd and even numbers of pulls
    for (int pulls = 1; pulls <= 4; pulls++) begin
      for (int index = 0; index < pulls; index++) begin
        pull_after_write("pulls before core reset", pair);
      end
      late = random_pair();
      write_bank(late);
      ring_cycles(PULL_WAIT);
      core_cycles($urandom_range(5, 0));
      #($urandom_range(7000, 0));
      core_reset(int'($urandom_range(30000, 500)));
      after_core_reset("core reset after pulls", late);
      expect_status_settled("after core reset");
    end

    $display("%0t: %s", $time, "core reset during a pull");
    // core reset during a pull, swept across the handshake
    for (int index = 0; index < 80; index++) begin
      pull_after_write("before core reset in a pull", pair);
      late = random_pair();
      write_bank(late);
      ring_cycles(PULL_WAIT);
      pull();
      #(index * 2000);
      core_reset(int'($urandom_range(20000, 500)));
      after_core_reset("core reset in a pull", late);
    end
    expect_status_settled("after core resets in pulls");

    $display("%0t: %s", $time, "both resets together");
    // both resets together
    for (int index = 0; index < 10; index++) begin
      pull_after_write("before both resets", pair);
      fork
        begin
          core_reset(int'($urandom_range(60000, 500)));
          after_core_reset("both resets", RESET_PAIR);
        end
        ring_reset(int'($urandom_range(60000, 500)));
      join
      expect_status_settled("after both resets");
    end

    $display("cfg_sync: %0d checks, %0d errors; ring reset in a pull gave the old settings %0d times, the reset values %0d times",
             checks, errors, outcome_old, outcome_reset);
    if (errors != 0 || outcome_old == 0 || outcome_reset == 0) begin
      $fatal(1, "cfg_sync FAIL");
    end
    $display("cfg_sync PASS");
    $finish;
  end

endmodule
