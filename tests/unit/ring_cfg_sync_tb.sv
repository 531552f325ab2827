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
  localparam longint CORE_PERIOD = 2 * CORE_HALF;
  localparam longint SETTLE_CYCLES = 31;
  localparam int ANSWER_WAIT = 48;

  // counters, quality registers, self-test fail, done and busy, signature
  typedef logic [102:0] snapshot_t;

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
  logic        quality_load;
  logic [39:0] quality_value;
  logic [7:0]  quality_frame;
  logic [7:0]  quality_signal0;
  logic [7:0]  quality_signal1;
  logic [7:0]  quality_noise0;
  logic [7:0]  quality_noise1;
  logic [7:0]  status_quality_frame;
  logic [7:0]  status_signal0;
  logic [7:0]  status_signal1;
  logic [7:0]  status_noise0;
  logic [7:0]  status_noise1;
  logic        mbist_busy;
  logic        mbist_done;
  logic [4:0]  mbist_fail;
  logic [15:0] mbist_signature;
  logic        mbist_update;
  logic        mbist_take;
  logic        mbist_start;
  logic        mbist_request;
  logic        mbist_busy_ring;
  logic        status_mbist_done;
  logic [4:0]  status_mbist_fail;
  logic [15:0] status_mbist_signature;

  logic        bank_write;
  logic [15:0] bank_write_pair;
  bit          held [65536];

  logic        counting;
  logic [39:0] counts;
  longint      sequence_number;
  longint      sequence_of [snapshot_t];
  longint      last_shown;
  snapshot_t   status_previous;
  snapshot_t   noted;

  // self-test stand-in of the core
  logic        test_running;
  int          test_left;
  logic [4:0]  test_fail;
  logic [15:0] test_signature;
  int          test_shortest;
  int          test_longest;

  // self-test starts and their answers
  longint      core_release;
  longint      start_edge;
  bit          start_open;
  bit          start_reset;
  int          start_takes;
  bit          sight_known;
  bit          sight_take;
  bit          busy_watch;
  logic        request_previous;
  logic        acknowledge_previous;
  int          starts;
  int          takes;
  int          answers_unsettled;
  int          answers_busy;
  int          answers_before_reset;
  int          busy_watched;
  int          outcome_no_test;
  int          outcome_test;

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
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_enable            (1'b0),
    .cfg_pull               (cfg_pull),
    .cfg_ready              (cfg_ready),
    .cfg_control            (cfg_control),
    .cfg_scale              (cfg_scale),
    .count_block            (count_block),
    .count_dropped          (count_dropped),
    .count_alone            (count_alone),
    .count_long             (count_long),
    .count_fifo_drop        (count_fifo_drop),
    .quality_load           (quality_load),
    .quality_frame          (quality_frame),
    .quality_signal0        (quality_signal0),
    .quality_signal1        (quality_signal1),
    .quality_noise0         (quality_noise0),
    .quality_noise1         (quality_noise1),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail),
    .mbist_signature        (mbist_signature),
    .mbist_update           (mbist_update),
    .mbist_take             (mbist_take),
    .bank_control           (bank_control),
    .bank_scale             (bank_scale),
    .status_blocks          (status_blocks),
    .status_dropped         (status_dropped),
    .status_alone           (status_alone),
    .status_long            (status_long),
    .status_fifo_drops      (status_fifo_drops),
    .status_quality_frame   (status_quality_frame),
    .status_signal0         (status_signal0),
    .status_signal1         (status_signal1),
    .status_noise0          (status_noise0),
    .status_noise1          (status_noise1),
    .mbist_start            (mbist_start),
    .mbist_request          (mbist_request),
    .mbist_busy_ring        (mbist_busy_ring),
    .status_mbist_done      (status_mbist_done),
    .status_mbist_fail      (status_mbist_fail),
    .status_mbist_signature (status_mbist_signature)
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

  // snapshots of the core side and of the ring side's status registers
  function automatic snapshot_t core_snapshot();
    return {counts, quality_frame, quality_signal0, quality_signal1, quality_noise0, quality_noise1, mbist_fail,
            mbist_done, mbist_busy, mbist_signature};
  endfunction

  function automatic snapshot_t ring_snapshot();
    return {status_blocks, status_dropped, status_alone, status_long, status_fifo_drops, status_quality_frame,
            status_signal0, status_signal1, status_noise0, status_noise1, status_mbist_fail, status_mbist_done,
            dut.status_mbist_busy, status_mbist_signature};
  endfunction

  task automatic note_snapshot();
    snapshot_t now;
    now = core_snapshot();
    if (now !== noted) begin
      noted = now;
      sequence_number++;
      sequence_of[now] = sequence_number;
    end
  endtask

  // antenna quality capture registers, loaded at the end of the cycle in which quality_load is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {quality_frame, quality_signal0, quality_signal1, quality_noise0, quality_noise1} <= '0;
    end else if (quality_load) begin
      {quality_frame, quality_signal0, quality_signal1, quality_noise0, quality_noise1} <= quality_value;
    end
  end

  // self-test control stand-in: busy from the take until the test ends, then done with its results, which it
  // shows only while done is set; the test is paused while the bench waits for a settled status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_running   <= 1'b0;
      test_left      <= 0;
      test_fail      <= '0;
      test_signature <= '0;
      mbist_done     <= 1'b0;
      mbist_update   <= 1'b0;
    end else begin
      mbist_update <= 1'b0;
      if (mbist_take) begin
        test_running <= 1'b1;
        test_left    <= int'($urandom_range(test_longest, test_shortest));
        mbist_done   <= 1'b0;
      end else if (test_running && counting) begin
        if (test_left == 0) begin
          test_running   <= 1'b0;
          test_fail      <= 5'($urandom());
          test_signature <= 16'($urandom());
          mbist_done     <= 1'b1;
          mbist_update   <= 1'b1;
        end else begin
          test_left <= test_left - 1;
        end
      end
    end
  end

  assign mbist_busy = test_running;
  assign mbist_fail = mbist_done ? test_fail : '0;
  assign mbist_signature = mbist_done ? test_signature : '0;

  always @(posedge clk) begin
    #1;
    note_snapshot();
  end

  always @(posedge rst_n) begin
    core_release = $time;
  end

  // A start is taken in the cycle that begins at the second clk edge after the ring_clk edge that registers it,
  // and only when the core has settled after its reset and runs no test. Edges that coincide are left unchecked.
  function automatic int edges_since_start(input longint edge_time);
    return int'((edge_time - start_edge + CORE_PERIOD - 1) / CORE_PERIOD);
  endfunction

  function automatic bit start_in_race(input longint edge_time);
    return ((edge_time - start_edge) % CORE_PERIOD) == 0;
  endfunction

  function automatic bit core_takes(input longint edge_time);
    return rst_n && ((edge_time - core_release) / CORE_PERIOD >= SETTLE_CYCLES) && !mbist_busy;
  endfunction

  always @(negedge clk) begin
    longint cycle_start;
    cycle_start = $time - CORE_PERIOD / 2;
    if (start_open && !sight_known && edges_since_start(cycle_start) == 2 && !start_in_race(cycle_start)) begin
      sight_known = 1'b1;
      sight_take = core_takes(cycle_start);
    end
    if (mbist_take) begin
      checks++;
      takes++;
      start_takes++;
      if (!start_in_race(cycle_start) && edges_since_start(cycle_start) != 2) begin
        fail($sformatf("start taken %0d clk edges after the ring_clk edge that registered it, not 2",
                       edges_since_start(cycle_start)));
      end
      if (!core_takes(cycle_start)) begin
        fail($sformatf("start taken %0d cycles after the core reset with busy %0d", (cycle_start - core_release) /
                       CORE_PERIOD, mbist_busy));
      end
      if (start_takes > 1) begin
        fail("one start taken twice");
      end
    end
  end

  // each start is answered once, with the answer in the ring side's status before the request falls
  always @(posedge ring_clk) begin
    #1;
    if (!ring_rst_n) begin
      start_open = 1'b0;
      busy_watch = 1'b0;
    end else begin
      if (mbist_request && !request_previous) begin
        checks++;
        if (!start_open) begin
          fail("mbist_request rose without a start");
        end
      end
      if (start_open && request_previous && !mbist_request) begin
        start_open = 1'b0;
        checks++;
        if (start_reset && (!rst_n || $time - core_release < SETTLE_CYCLES * CORE_PERIOD)) begin
          // the acknowledge was on its way before a core reset, which answers nothing before it has settled
          answers_before_reset++;
        end else if (start_reset) begin
          answers_unsettled++;
          if (dut.status_mbist_busy || status_mbist_done) begin
            fail("start answered after a core reset, but the status shows busy or done");
          end
        end else if (start_takes == 1) begin
          if (!dut.status_mbist_busy) begin
            fail("request fell before the status showed the test busy");
          end
        end else if (sight_known && sight_take) begin
          fail("start answered without a test by a settled core that ran none");
        end else if (mbist_busy) begin
          answers_busy++;
          if (!dut.status_mbist_busy) begin
            fail("start answered during a test, but the status does not show busy");
          end
        end else begin
          answers_unsettled++;
          busy_watch = 1'b0;
          if (dut.status_mbist_busy || status_mbist_done) begin
            fail("start answered without a test, but the status shows busy or done");
          end
        end
      end
      if (busy_watch) begin
        if (status_mbist_done && !dut.status_mbist_busy) begin
          busy_watch = 1'b0;
        end else begin
          checks++;
          busy_watched++;
          if (!mbist_busy_ring) begin
            fail("MBIST_STATUS busy fell between a start and the end of its test");
          end
        end
      end
    end
    request_previous = mbist_request;
  end

  // the core acknowledges a taken start only once the ring side has loaded a push that shows the test
  always @(posedge clk) begin
    #1;
    if (dut.mbist_acknowledge && !acknowledge_previous && start_open && start_takes == 1 && !start_reset) begin
      checks++;
      if (!dut.status_mbist_busy) begin
        fail("the start's acknowledge rose before the ring side's status showed the test");
      end
    end
    acknowledge_previous = dut.mbist_acknowledge;
  end

  always @(posedge ring_clk) begin
    if (mbist_start && ring_rst_n) begin
      start_edge = $time;
      start_open = 1'b1;
      start_takes = 0;
      start_reset = 1'b0;
      sight_known = 1'b0;
      busy_watch = 1'b1;
      starts++;
    end
  end

  // the ring side shows whole snapshots, never an older one than before
  always @(posedge ring_clk) begin
    #1;
    if (ring_rst_n && ring_snapshot() != status_previous) begin
      checks++;
      status_previous = ring_snapshot();
      if (!sequence_of.exists(status_previous)) begin
        errors++;
        $display("%0t: status %026h was never a core snapshot", $time, status_previous);
      end else if (sequence_of[status_previous] < last_shown) begin
        errors++;
        $display("%0t: status %026h is older than the one shown before", $time, status_previous);
      end else begin
        last_shown = sequence_of[status_previous];
      end
    end
    if (!ring_rst_n) begin
      status_previous = '0;
    end
  end

  // event pulses, estimates and the expected counters
  always @(negedge clk) begin
    logic [4:0] pulses;
    logic       load;
    pulses = '0;
    load = 1'b0;
    if (counting) begin
      for (int index = 0; index < 5; index++) begin
        pulses[index] = ($urandom_range(99, 0) < 8);
      end
      load = ($urandom_range(99, 0) < 3);
    end
    {count_block, count_dropped, count_alone, count_long, count_fifo_drop} <= pulses;
    quality_load <= load;
    quality_value <= {$urandom(), 8'($urandom())};
    if (pulses != '0) begin
      counts[39:32] += {7'd0, pulses[4]};
      counts[31:24] += {7'd0, pulses[3]};
      counts[23:16] += {7'd0, pulses[2]};
      counts[15:8] += {7'd0, pulses[1]};
      counts[7:0] += {7'd0, pulses[0]};
      note_snapshot();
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
    if (ring_snapshot() !== core_snapshot()) begin
      fail($sformatf("%s: status %026h, core %026h", name, ring_snapshot(), core_snapshot()));
    end
    checks++;
    if (mbist_request || mbist_busy_ring !== mbist_busy) begin
      fail($sformatf("%s: request %0d and MBIST_STATUS busy %0d with the core's busy at %0d", name, mbist_request,
                     mbist_busy_ring, mbist_busy));
    end
    counting = 1'b1;
  endtask

  task automatic core_reset(input int length_ps);
    core_rst_pin = 1'b0;
    counting = 1'b0;
    counts = '0;
    busy_watch = 1'b0;
    if (start_open) begin
      start_reset = 1'b1;
      sight_known = 1'b0;
    end
    #1;
    note_snapshot();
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
    if (ring_snapshot() !== '0 || mbist_busy_ring) begin
      fail($sformatf("%s: the core pushed no zeros after its reset", name));
    end
    counting = 1'b1;
  endtask

  // ring_node's start: a served write of MBIST_CONTROL with start set, refused while MBIST_STATUS shows busy
  task automatic write_start(input string name);
    @(negedge ring_clk);
    if (mbist_busy_ring) begin
      fail($sformatf("%s: MBIST_STATUS shows busy, so the start would be refused", name));
    end else begin
      mbist_start = 1'b1;
      @(negedge ring_clk);
      mbist_start = 1'b0;
    end
  endtask

  task automatic wait_not_busy();
    for (int cycle = 0; mbist_busy_ring; cycle++) begin
      if (cycle == 4000) begin
        $fatal(1, "cfg_sync FAIL: MBIST_STATUS busy for 4000 ring_clk cycles");
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic wait_answer(input string name);
    for (int cycle = 0; mbist_request; cycle++) begin
      if (cycle == ANSWER_WAIT) begin
        fail($sformatf("%s: start not answered in %0d ring_clk cycles", name, ANSWER_WAIT));
        break;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic wait_take(input string name);
    for (int cycle = 0; !mbist_take; cycle++) begin
      if (cycle == 4 * ANSWER_WAIT) begin
        fail($sformatf("%s: start not taken", name));
        break;
      end
      @(negedge clk);
    end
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
    sequence_of['0] = 0;
    noted = '0;
    last_shown = 0;
    status_previous = '0;
    test_shortest = 300;
    test_longest = 1500;
    start_open = 1'b0;
    busy_watch = 1'b0;
    request_previous = 1'b0;
    acknowledge_previous = 1'b0;
    starts = 0;
    takes = 0;
    answers_unsettled = 0;
    answers_busy = 0;
    answers_before_reset = 0;
    busy_watched = 0;
    outcome_no_test = 0;
    outcome_test = 0;
    mbist_start = 1'b0;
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

    $display("%0t: %s", $time, "self-test starts");
    // starts with counter and quality pushes going on, each followed by the status of the test's end
    for (int index = 0; index < 12; index++) begin
      wait_not_busy();
      ring_cycles($urandom_range(3, 0));
      write_start("start");
      wait_answer("start");
      wait_not_busy();
      expect_status_settled("after a test");
    end

    $display("%0t: %s", $time, "starts in the settling time after a core reset");
    // starts swept across the end of the settling time
    for (int delay = 16; delay <= 40; delay++) begin
      wait_not_busy();
      core_reset(int'($urandom_range(20000, 500)));
      @(posedge rst_n);
      counting = 1'b1;
      core_cycles(delay);
      write_start("start after a core reset");
      wait_answer("start after a core reset");
      wait_not_busy();
      ring_cycles(RESET_WAIT);
      expect_status_settled("after a start in the settling time");
    end

    $display("%0t: %s", $time, "core reset during a test");
    // the test ends at once and the core pushes zeros
    for (int index = 0; index < 6; index++) begin
      wait_not_busy();
      write_start("core reset in a test");
      wait_take("core reset in a test");
      core_cycles($urandom_range(300, 0));
      core_reset(int'($urandom_range(20000, 500)));
      after_core_reset("core reset in a test", {bank_control, bank_scale});
      expect_status_settled("after a core reset in a test");
    end

    $display("%0t: %s", $time, "core reset while a start is in flight");
    // reset swept over the first four clk cycles after the write edge: the start is answered without a test
    for (int index = 0; index < 16; index++) begin
      wait_not_busy();
      @(negedge ring_clk);
      mbist_start = 1'b1;
      @(posedge ring_clk);
      #(index * 1811);
      fork
        begin
          @(negedge ring_clk);
          mbist_start = 1'b0;
        end
        begin
          core_reset(int'($urandom_range(20000, 500)));
          after_core_reset("core reset while a start is in flight", {bank_control, bank_scale});
        end
      join
      expect_status_settled("after a core reset while a start is in flight");
    end

    $display("%0t: %s", $time, "ring reset during a test");
    // the ring side forgets the test until a push; a start written then is answered without a test
    test_shortest = 1500;
    test_longest = 2500;
    for (int index = 0; index < 6; index++) begin
      wait_not_busy();
      write_start("ring reset in a test");
      wait_answer("ring reset in a test");
      ring_cycles($urandom_range(20, 1));
      ring_rst_pin = 1'b0;
      #1;
      checks++;
      if (mbist_request || mbist_busy_ring || ring_snapshot() !== '0) begin
        fail("ring reset in a test: request, busy or status not cleared");
      end
      #($urandom_range(60000, 1000));
      ring_rst_pin = 1'b1;
      @(posedge ring_rst_n);
      ring_cycles(1);
      if (!mbist_busy_ring) begin
        write_start("start during a test after a ring reset");
        wait_answer("start during a test after a ring reset");
      end
      wait_not_busy();
      expect_status_settled("after a ring reset in a test");
    end
    test_shortest = 300;
    test_longest = 1500;

    $display("%0t: %s", $time, "ring reset while a start is in flight");
    // reset swept over the first four clk cycles after the write edge: the core takes the start or never sees it
    for (int index = 0; index < 16; index++) begin
      int takes_before;
      wait_not_busy();
      takes_before = takes;
      @(negedge ring_clk);
      mbist_start = 1'b1;
      @(posedge ring_clk);
      #(index * 1811);
      ring_rst_pin = 1'b0;
      mbist_start = 1'b0;
      #1;
      checks++;
      if (mbist_request) begin
        fail("ring reset while a start is in flight: request not dropped");
      end
      #($urandom_range(60000, 1000));
      ring_rst_pin = 1'b1;
      core_cycles(8);
      if (takes != takes_before) begin
        outcome_test++;
      end else begin
        outcome_no_test++;
      end
      ring_cycles(RESET_WAIT);
      wait_not_busy();
      expect_status_settled("after a ring reset while a start is in flight");
    end

    $display("cfg_sync: %0d checks, %0d errors; ring reset in a pull gave the old settings %0d times, the reset values %0d times",
             checks, errors, outcome_old, outcome_reset);
    $display("self-test: %0d starts, %0d taken, %0d answered in the settling time, %0d answered during a test, %0d before a core reset, busy held for %0d ring_clk cycles; ring reset after a start: %0d tests, %0d without",
             starts, takes, answers_unsettled, answers_busy, answers_before_reset, busy_watched, outcome_test, outcome_no_test);
    if (errors != 0 || outcome_old == 0 || outcome_reset == 0 || takes == 0 || answers_unsettled == 0
        || answers_busy == 0 || busy_watched == 0 || outcome_test == 0 || outcome_no_test == 0) begin
      $fatal(1, "cfg_sync FAIL");
    end
    $display("cfg_sync PASS");
    $finish;
  end

endmodule
