`timescale 1ns / 1ps

module frame_ctl_tb;

  localparam int FIRST_RELEASE = 10;
  localparam int READY_DELAY = 60;
  localparam int PULL_DELAY = 40;
  localparam int EST_DONE_DELAY = 110;
  localparam int DRAIN_CYCLES = 4000;
  localparam int BUSY_LONG = 1500;
  localparam int BUSY_MIDDLE = 1200;
  localparam int BUSY_SHORT = 400;
  // the combiner reads the tail words when it reaches step 128, after its start-up and 128 steps of 10 cycles
  localparam int TAIL_READ_DELAY = 1340;
  localparam int TEST_TOLERANCE = 8;
  // sequencer cycles counted from its start: the first operation, and the first cycle with the sequence done
  localparam int OPERATIONS = 5120;
  localparam int FIRST_OPERATION = 2;
  localparam int SEQUENCE_DONE = OPERATIONS + 4;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // pins and unit ports
  logic [47:0] fe_sample;
  logic        fe_valid;
  logic        fe_sof;
  logic        fe_tent_valid;
  logic [1:0]  fe_tent_symbol;
  logic [3:0]  fe_tent_phase;
  logic        fe_tent_first;
  logic [3:0]  fe_tent_frame;
  logic        tent_valid;
  logic [1:0]  tent_symbol;
  logic [3:0]  tent_phase;
  logic        tent_first;
  logic [3:0]  tent_frame;

  logic        word_valid;
  logic        word_sof;
  logic [47:0] word_data;

  logic [7:0]  cfg_control;
  logic [7:0]  cfg_scale;
  logic        cfg_ready;
  logic        cfg_pull;

  logic        pilot_valid;
  logic [5:0]  pilot_index;
  logic [47:0] pilot_data;
  logic        pilot_h_first;
  logic        pilot_slot;
  logic [6:0]  pilot_frame;
  logic        est_start;
  logic        est_done;

  logic        est_pram_req;
  logic        est_pram_write;
  logic [5:0]  est_pram_addr;
  logic [63:0] est_pram_wdata;
  logic        est_pram_grant;
  logic        cmb_pram_req;
  logic        cmb_pram_write;
  logic [5:0]  cmb_pram_addr;
  logic [63:0] cmb_pram_wdata;
  logic        cmb_pram_grant;
  logic [63:0] pram_rdata;
  logic        pram_rvalid;

  logic        cmb_bram_req;
  logic        cmb_bram_sel;
  logic [7:0]  cmb_bram_addr;
  logic        cmb_bram_grant;
  logic [47:0] bram_rdata;
  logic        bram_rvalid;

  logic        cmb_idle;
  logic        acs_idle;
  logic        tb_idle;
  logic        det_start;
  logic        det_buffer;
  logic        det_slot_a;
  logic        det_slot_b;
  logic        det_alone;
  logic        det_h_first;
  logic        det_interp_off;
  logic [3:0]  det_scale_adj;
  logic        det_tent_enable;
  logic [3:0]  det_frame;

  logic        count_dropped;
  logic        count_alone;
  logic        count_long;

  logic        mbist_hold;
  logic        frame_restart;
  logic        frame_idle;
  logic        mbist_start;
  logic [2:0]  mbist_check;
  logic        mbist_enable;
  logic        mbist_memory_enable;
  logic        mbist_pilot_memory_enable;
  logic        mbist_write;
  logic [7:0]  mbist_address;
  logic        mbist_data_even;
  logic        mbist_data_odd;
  logic        mbist_expected_even;
  logic        mbist_expected_odd;
  logic [2:0]  mbist_mismatch;
  logic [2:0]  mbist_fail;

  fe_port u_fe_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_sample      (fe_sample),
    .fe_valid       (fe_valid),
    .fe_sof         (fe_sof),
    .fe_tent_valid  (fe_tent_valid),
    .fe_tent_symbol (fe_tent_symbol),
    .fe_tent_phase  (fe_tent_phase),
    .fe_tent_first  (fe_tent_first),
    .fe_tent_frame  (fe_tent_frame),
    .word_valid     (word_valid),
    .word_sof       (word_sof),
    .word_data      (word_data),
    .tent_valid     (tent_valid),
    .tent_symbol    (tent_symbol),
    .tent_phase     (tent_phase),
    .tent_first     (tent_first),
    .tent_frame     (tent_frame)
  );

  frame_ctl dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .word_valid      (word_valid),
    .word_sof        (word_sof),
    .word_data       (word_data),
    .cfg_control     (cfg_control),
    .cfg_scale       (cfg_scale),
    .cfg_ready       (cfg_ready),
    .cfg_pull        (cfg_pull),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .pilot_h_first   (pilot_h_first),
    .pilot_slot      (pilot_slot),
    .pilot_frame     (pilot_frame),
    .est_start       (est_start),
    .est_done        (est_done),
    .est_pram_req    (est_pram_req),
    .est_pram_write  (est_pram_write),
    .est_pram_addr   (est_pram_addr),
    .est_pram_wdata  (est_pram_wdata),
    .est_pram_grant  (est_pram_grant),
    .cmb_pram_req    (cmb_pram_req),
    .cmb_pram_write  (cmb_pram_write),
    .cmb_pram_addr   (cmb_pram_addr),
    .cmb_pram_wdata  (cmb_pram_wdata),
    .cmb_pram_grant  (cmb_pram_grant),
    .pram_rdata      (pram_rdata),
    .pram_rvalid     (pram_rvalid),
    .cmb_bram_req    (cmb_bram_req),
    .cmb_bram_sel    (cmb_bram_sel),
    .cmb_bram_addr   (cmb_bram_addr),
    .cmb_bram_grant  (cmb_bram_grant),
    .bram_rdata      (bram_rdata),
    .bram_rvalid     (bram_rvalid),
    .cmb_idle        (cmb_idle),
    .acs_idle        (acs_idle),
    .tb_idle         (tb_idle),
    .det_start       (det_start),
    .det_buffer      (det_buffer),
    .det_slot_a      (det_slot_a),
    .det_slot_b      (det_slot_b),
    .det_alone       (det_alone),
    .det_h_first     (det_h_first),
    .det_interp_off  (det_interp_off),
    .det_scale_adj   (det_scale_adj),
    .det_tent_enable (det_tent_enable),
    .det_frame       (det_frame),
    .count_dropped   (count_dropped),
    .count_alone     (count_alone),
    .count_long      (count_long),
    .mbist_hold      (mbist_hold),
    .frame_restart   (frame_restart),
    .frame_idle      (frame_idle),
    .mbist_start               (mbist_start),
    .mbist_check               (mbist_check),
    .mbist_enable              (mbist_enable),
    .mbist_memory_enable       (mbist_memory_enable),
    .mbist_pilot_memory_enable (mbist_pilot_memory_enable),
    .mbist_write               (mbist_write),
    .mbist_address             (mbist_address),
    .mbist_data_even           (mbist_data_even),
    .mbist_data_odd            (mbist_data_odd),
    .mbist_expected_even       (mbist_expected_even),
    .mbist_expected_odd        (mbist_expected_odd),
    .mbist_mismatch            (mbist_mismatch),
    .mbist_fail                (mbist_fail)
  );

  int errors = 0;
  int errors_shown = 20;

  task automatic fail(input string message);
    errors++;
    if (errors <= errors_shown) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // vectors
  int          item_kind[$];
  int          item_gap[$];
  int          item_value[$];
  logic [47:0] word_by_seq[$];
  int          item_seq[$];
  logic [7:0]  setting_control[$];
  logic [7:0]  setting_scale[$];
  int          pilot_index_expected[$];
  int          pilot_seq_expected[$];
  int          pilot_h_first_expected[$];
  int          pilot_slot_expected[$];
  int          pilot_frame_expected[$];
  int          est_h_first_expected[$];
  int          est_slot_expected[$];
  int          est_base_expected[$];
  int          est_frame_expected[$];
  int          word_seq_expected[$];
  int          word_index_expected[$];
  int          word_address_expected[$];
  int          word_frame_expected[$];
  int          word_slot_expected[$];
  int          test_check_expected[$];
  int          test_exact_expected[$];
  int          test_wait_expected[$];
  int          test_aborted_expected[$];
  int          test_fail_expected[$];
  int          test_reads_expected[$];
  int          test_mismatches_expected[$];
  logic        sequence_write[$];
  logic [7:0]  sequence_address[$];
  logic        sequence_even[$];
  logic        sequence_odd[$];
  logic        sequence_pilot[$];
  int          flip_test[$];
  int          flip_operation[$];
  int          flip_memory[$];
  int          flip_address[$];
  int          flip_bit[$];
  int          block_fields[$];
  int          blocks_expected = 0;
  int          dropped_expected;
  int          alone_expected;
  int          long_expected;
  int          pulls_expected;

  string directory;

  task automatic load();
    int          file;
    int          kind;
    int          gap;
    int          value;
    logic [47:0] data;
    int          fields[14];
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    int          counts[6];
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases= folder given");
    end

    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open stimulus.txt");
    while ($fscanf(file, "%d %d %d %h", kind, gap, value, data) == 4) begin
      item_kind.push_back(kind);
      item_gap.push_back(gap);
      item_value.push_back(value);
      if (kind == 0 || kind == 3) begin
        item_seq.push_back(word_by_seq.size());
        word_by_seq.push_back(data);
      end else begin
        item_seq.push_back(-1);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/settings.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open settings.txt");
    while ($fscanf(file, "%h %h", a, b) == 2) begin
      setting_control.push_back(a[7:0]);
      setting_scale.push_back(b[7:0]);
    end
    $fclose(file);

    file = $fopen({directory, "/pilots.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open pilots.txt");
    while ($fscanf(file, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      pilot_index_expected.push_back(a);
      pilot_seq_expected.push_back(b);
      pilot_h_first_expected.push_back(c);
      pilot_slot_expected.push_back(d);
      pilot_frame_expected.push_back(e);
    end
    $fclose(file);

    file = $fopen({directory, "/estimates.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open estimates.txt");
    while ($fscanf(file, "%d %d %d %d", a, b, c, d) == 4) begin
      est_h_first_expected.push_back(a);
      est_slot_expected.push_back(b);
      est_base_expected.push_back(c);
      est_frame_expected.push_back(d);
    end
    $fclose(file);

    file = $fopen({directory, "/pilot_ram_words.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open pilot_ram_words.txt");
    while ($fscanf(file, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      word_seq_expected.push_back(a);
      word_index_expected.push_back(b);
      word_address_expected.push_back(c);
      word_frame_expected.push_back(d);
      word_slot_expected.push_back(e);
    end
    $fclose(file);

    file = $fopen({directory, "/blocks.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open blocks.txt");
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3],
                   fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10], fields[11],
                   fields[12], fields[13]) == 14) begin
      for (int field = 0; field < 14; field++) block_fields.push_back(fields[field]);
      blocks_expected++;
    end
    $fclose(file);

    file = $fopen({directory, "/totals.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open totals.txt");
    if ($fscanf(file, "%d %d %d %d", dropped_expected, alone_expected, long_expected, pulls_expected) != 4) begin
      $fatal(1, "bad totals.txt");
    end
    $fclose(file);

    file = $fopen({directory, "/tests.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open tests.txt");
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", a, b, c, d, e, counts[0], counts[1], counts[2], counts[3],
                   counts[4], counts[5]) == 11) begin
      test_check_expected.push_back(a);
      test_exact_expected.push_back(b);
      test_wait_expected.push_back(c);
      test_aborted_expected.push_back(d);
      test_fail_expected.push_back(e);
      for (int memory = 0; memory < 3; memory++) begin
        test_reads_expected.push_back(counts[memory]);
        test_mismatches_expected.push_back(counts[3 + memory]);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/sequence.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open sequence.txt");
    while ($fscanf(file, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      sequence_write.push_back(a[0]);
      sequence_address.push_back(b[7:0]);
      sequence_even.push_back(c[0]);
      sequence_odd.push_back(d[0]);
      sequence_pilot.push_back(e[0]);
    end
    $fclose(file);
    if (sequence_write.size() != OPERATIONS) $fatal(1, "sequence.txt has %0d operations", sequence_write.size());

    file = $fopen({directory, "/flips.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open flips.txt");
    while ($fscanf(file, "%d %d %d %d %d", a, b, c, d, e) == 5) begin
      flip_test.push_back(a);
      flip_operation.push_back(b);
      flip_memory.push_back(c);
      flip_address.push_back(d);
      flip_bit.push_back(e);
    end
    $fclose(file);
  endtask

  function automatic logic [63:0] estimate_word(input int index, input int half);
    estimate_word = {8'he5, 7'd0, half[0], index[15:0], index[15:0] * 16'h9e37, 16'h0f0f ^ index[15:0]};
  endfunction

  // stimulus state
  int item_pointer = 0;
  int next_time = 0;
  int previous_end = 0;
  bit          in_reset = 1'b1;
  int reset_begin = 0;
  int reset_end = FIRST_RELEASE;
  int ready_time = 0;
  int stimulus_done_time = -1;
  bit draining = 1'b0;

  // settings pull
  int pull_next = 0;
  int pull_due[$];
  int pull_index[$];

  // estimator model
  bit          est_active = 1'b0;
  int          est_begin = 0;
  int          est_index = 0;
  int          est_slot = 0;
  int          est_slot_wanted = 0;
  int          est_base = 0;
  int          est_read_address = 0;
  int          est_writes = 0;
  int          est_seen = 0;
  int          est_finished = 0;

  // combiner model
  int          block_seen = 0;
  int          busy_until[3] = '{0, 0, 0};
  logic        idle_driven[3] = '{1'b1, 1'b1, 1'b1};
  int          block_pram_address[$];
  logic [63:0] block_pram_data[$];
  string       block_pram_label[$];
  int          tail_due[$];
  int          tail_address[$];
  logic [63:0] tail_data[$];
  string       tail_label[$];
  int          block_bram_address[$];
  logic [47:0] block_bram_data[$];
  int          block_bram_sel = 0;
  bit          background_pram = 1'b0;
  logic        background_write = 1'b0;
  int          background_address = 0;
  logic [63:0] background_data = '0;
  bit          background_bram = 1'b0;
  int          background_sel = 0;
  int          background_bram_address = 0;

  // reads in flight, checked three cycles after the grant
  int          pram_due[$];
  logic [63:0] pram_expected[$];
  logic        pram_check[$];
  string       pram_label[$];
  int          bram_due[$];
  logic [47:0] bram_expected[$];
  logic        bram_check[$];

  // shadows of the memories, from the macro ports and the last completed self-test
  logic [63:0] pilot_shadow[64];
  logic        pilot_known[64];
  logic        pilot_pattern[64];
  logic [47:0] block_shadow[2][256];
  logic        block_known[2][256];
  logic        block_pattern[2][256];
  int          pilot_write_cycle = -1;
  int          pilot_write_address = 0;
  int          block_write_cycle[2] = '{-1, -1};
  int          block_write_address[2] = '{0, 0};

  // self-test control and sequencer stand-in, cycle by cycle as the specification gives it
  bit          test_take = 1'b0;
  bit          test_waiting = 1'b0;
  bit          test_running = 1'b0;
  bit          test_idle_seen = 1'b0;
  bit          test_start = 1'b0;
  bit          test_restart = 1'b0;
  bit          test_finish = 1'b0;
  bit          core_idle = 1'b0;
  logic [2:0]  test_check = '0;
  logic [2:0]  taken_check = '0;
  int          test_index = -1;
  int          test_take_cycle = 0;
  int          test_start_cycle = -1;
  int          running_test = 0;
  int          sequence_cycle = -1;
  logic [1:0]  even_history = '0;
  logic [1:0]  odd_history = '0;
  int          flip_next = 0;
  int          tests_completed = 0;
  int          tests_aborted = 0;
  int          pattern_reads_checked = 0;

  // the compare stations' reference: memory words as the test wrote them, compares due in this cycle, the next and
  // the one after, and the sticky fail bits
  logic [47:0] reference_block[2][256];
  logic [63:0] reference_pilot[64];
  logic [2:0]  strobe_now = '0;
  logic [2:0]  strobe_next = '0;
  logic [2:0]  strobe_later = '0;
  logic [2:0]  mismatch_now = '0;
  logic [2:0]  mismatch_next = '0;
  logic [2:0]  mismatch_later = '0;
  logic [2:0]  fail_reference = '0;
  int          reads_seen[3] = '{0, 0, 0};
  int          mismatches_seen[3] = '{0, 0, 0};
  int          flips_applied = 0;

  // observed totals and coverage
  int          pilots_seen = 0;
  int          pulls_seen = 0;
  int          dropped_seen = 0;
  int          alone_seen = 0;
  int          long_seen = 0;
  int          est_blocked_by_word = 0;
  int          cmb_blocked_by_word = 0;
  int          cmb_blocked_by_est = 0;
  int          bram_blocked_by_word = 0;
  int          waited_for[3] = '{0, 0, 0};
  int          block_reads_checked = 0;
  int          tail_reads_checked = 0;
  int          words_written = 0;
  int          frames_in_wrong_slot = 0;
  int          background_reads_checked = 0;
  logic [11:0] tent_driven = '0;
  logic        reset_driven = 1'b1;

  task automatic restart_models();
    est_active = 1'b0;
    pull_due.delete();
    pull_index.delete();
    block_pram_address.delete();
    block_pram_data.delete();
    block_pram_label.delete();
    tail_due.delete();
    tail_address.delete();
    tail_data.delete();
    tail_label.delete();
    block_bram_address.delete();
    block_bram_data.delete();
    background_pram = 1'b0;
    background_bram = 1'b0;
    pram_due.delete();
    pram_expected.delete();
    pram_check.delete();
    pram_label.delete();
    bram_due.delete();
    bram_expected.delete();
    bram_check.delete();
    for (int unit = 0; unit < 3; unit++) begin
      busy_until[unit] = 0;
    end
    cfg_ready = 1'b0;

    // A write taken in the cycle before the reset reaches the macro after the reset has cleared the wrapper's input
    // flops, so the word is not known.
    if (pilot_write_cycle == cycle - 1) pilot_known[pilot_write_address] = 1'b0;
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (block_write_cycle[buffer] == cycle - 1) block_known[buffer][block_write_address[buffer]] = 1'b0;
    end

    // a core reset ends a test at once; the memories then hold part of its patterns
    if (test_take || test_waiting || test_running || test_restart) begin
      tests_aborted++;
      if (test_aborted_expected[test_index] == 0) fail($sformatf("test %0d ended by a core reset", test_index));
      for (int address = 0; address < 64; address++) begin
        pilot_known[address] = 1'b0;
        pilot_pattern[address] = 1'b0;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int address = 0; address < 256; address++) begin
          block_known[buffer][address] = 1'b0;
          block_pattern[buffer][address] = 1'b0;
        end
      end
    end
    test_take = 1'b0;
    test_waiting = 1'b0;
    test_running = 1'b0;
    test_idle_seen = 1'b0;
    test_start = 1'b0;
    test_restart = 1'b0;
    test_finish = 1'b0;
    test_check = '0;
    taken_check = '0;
    test_start_cycle = -1;
    sequence_cycle = -1;
    even_history = '0;
    odd_history = '0;
    strobe_now = '0;
    strobe_next = '0;
    strobe_later = '0;
    mismatch_now = '0;
    mismatch_next = '0;
    mismatch_later = '0;
    fail_reference = '0;
  endtask

  function automatic logic [63:0] pattern_word(input int address);
    // the last write of a test is element 4 on the checkerboard, value 0: bit i is (address XOR i) AND 1
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      pattern_word[bit_index] = 1'((address ^ bit_index) & 1);
    end
  endfunction

  // mbist_ctl's registers, from the values of the cycle before
  task automatic self_test_cycle();
    bit waiting;
    bit running;
    bit idle_seen;
    test_start = test_waiting && test_idle_seen;
    test_restart = test_finish;
    waiting = test_waiting;
    running = test_running;
    idle_seen = test_idle_seen;
    if (test_take) begin
      waiting = 1'b1;
      idle_seen = 1'b0;
      taken_check = test_check;
    end else if (test_waiting) begin
      idle_seen = core_idle;
      if (test_idle_seen) begin
        waiting = 1'b0;
        running = 1'b1;
      end
    end else if (test_finish) begin
      running = 1'b0;
    end
    test_take = 1'b0;
    test_waiting = waiting;
    test_running = running;
    test_idle_seen = idle_seen;

    if (test_start) begin
      sequence_cycle = 0;
    end else if (sequence_cycle >= 0 && sequence_cycle < SEQUENCE_DONE) begin
      sequence_cycle++;
    end
    test_finish = test_running && !test_start && sequence_cycle == SEQUENCE_DONE;
    if (test_finish && item_pointer < item_kind.size() && item_kind[item_pointer] == 3) begin
      next_time = cycle + 1 + item_gap[item_pointer];
    end

    if (test_start) begin
      test_start_cycle = cycle;
      running_test = test_index;
      for (int memory = 0; memory < 3; memory++) begin
        reads_seen[memory] = 0;
        mismatches_seen[memory] = 0;
      end
      flip_next = 0;
      while (flip_next < flip_test.size() && flip_test[flip_next] < test_index) flip_next++;
      if ((test_exact_expected[test_index] != 0) ? (cycle - test_take_cycle != test_wait_expected[test_index])
          : (cycle - test_take_cycle - test_wait_expected[test_index] > TEST_TOLERANCE
             || test_wait_expected[test_index] - (cycle - test_take_cycle) > TEST_TOLERANCE)) begin
        fail($sformatf("test %0d started %0d cycles after the take, expected %0d", test_index,
                       cycle - test_take_cycle, test_wait_expected[test_index]));
      end
      $display("self-test %0d: check %03b, sequence started %0d cycles after the take, %0d expected (%0s)", test_index,
               taken_check, cycle - test_take_cycle, test_wait_expected[test_index],
               (test_exact_expected[test_index] != 0) ? "exact" : "within 8");
    end

    if (test_restart) begin
      tests_completed++;
      for (int memory = 0; memory < 3; memory++) begin
        if (reads_seen[memory] != test_reads_expected[3 * running_test + memory]) begin
          fail($sformatf("test %0d: %0d reads of memory %0d compared, expected %0d", running_test, reads_seen[memory],
                         memory, test_reads_expected[3 * running_test + memory]));
        end
        if (mismatches_seen[memory] != test_mismatches_expected[3 * running_test + memory]) begin
          fail($sformatf("test %0d: %0d mismatches of memory %0d, expected %0d", running_test, mismatches_seen[memory],
                         memory, test_mismatches_expected[3 * running_test + memory]));
        end
      end
      if (fail_reference != 3'(test_fail_expected[running_test])) begin
        fail($sformatf("test %0d: fail bits %03b, expected %03b", running_test, fail_reference,
                       3'(test_fail_expected[running_test])));
      end
      $display("self-test %0d: fail %03b, reads %0d %0d %0d, mismatches %0d %0d %0d", running_test, mbist_fail,
               reads_seen[0], reads_seen[1], reads_seen[2], mismatches_seen[0], mismatches_seen[1],
               mismatches_seen[2]);
      for (int address = 0; address < 64; address++) begin
        pilot_shadow[address] = pattern_word(address);
        pilot_known[address] = 1'b1;
        pilot_pattern[address] = 1'b1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int address = 0; address < 256; address++) begin
          block_shadow[buffer][address] = pattern_word(address)[47:0];
          block_known[buffer][address] = 1'b1;
          block_pattern[buffer][address] = 1'b1;
        end
      end
    end
  endtask

  // The sequencer's outputs of this cycle. A read is compared two cycles after it is driven, against the data bits
  // driven with it.
  task automatic drive_sequencer();
    int          operation;
    logic [47:0] block_word;
    logic [63:0] pilot_word;
    int          flip_word;
    int          flip_position;
    operation = sequence_cycle - FIRST_OPERATION;
    mbist_start = test_start;
    mbist_check = taken_check;
    mbist_enable = sequence_cycle >= 1 && sequence_cycle <= OPERATIONS + FIRST_OPERATION;
    mbist_memory_enable = sequence_cycle >= 0 && operation >= 0 && operation < OPERATIONS;
    mbist_pilot_memory_enable = 1'b0;

    // address, data and write are don't-care without an operation
    mbist_write = 1'($urandom());
    mbist_address = 8'($urandom());
    mbist_data_even = 1'($urandom());
    mbist_data_odd = 1'($urandom());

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
          dut.u_blk_ram0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[flip_word][flip_position] ^= 1'b1;
          reference_block[0][flip_word][flip_position] ^= 1'b1;
        end else if (flip_memory[flip_next] == 1) begin
          dut.u_blk_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[flip_word][flip_position] ^= 1'b1;
          reference_block[1][flip_word][flip_position] ^= 1'b1;
        end else begin
          dut.u_pilot_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[flip_word][flip_position] ^= 1'b1;
          reference_pilot[flip_word][flip_position] ^= 1'b1;
        end
        flips_applied++;
        flip_next++;
      end

      mbist_write = sequence_write[operation];
      mbist_address = sequence_address[operation];
      mbist_data_even = sequence_even[operation];
      mbist_data_odd = sequence_odd[operation];
      mbist_pilot_memory_enable = sequence_pilot[operation];
      block_word = {24{mbist_data_odd, mbist_data_even}};
      pilot_word = {32{mbist_data_odd, mbist_data_even}};
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (mbist_write) begin
          reference_block[buffer][mbist_address] = block_word;
        end else begin
          strobe_later[buffer] = 1'b1;
          mismatch_later[buffer] = reference_block[buffer][mbist_address] != (block_word ^ {48{taken_check[buffer]}});
        end
      end
      if (mbist_pilot_memory_enable) begin
        if (mbist_write) begin
          reference_pilot[mbist_address[5:0]] = pilot_word;
        end else begin
          strobe_later[2] = 1'b1;
          mismatch_later[2] = reference_pilot[mbist_address[5:0]] != (pilot_word ^ {64{taken_check[2]}});
        end
      end
    end

    mbist_expected_even = even_history[1];
    mbist_expected_odd = odd_history[1];
    even_history = {even_history[0], mbist_data_even};
    odd_history = {odd_history[0], mbist_data_odd};
  endtask

  // each station's mismatch and fail against the reference, after the inputs have settled
  task automatic check_stations();
    for (int memory = 0; memory < 3; memory++) begin
      if (mbist_mismatch[memory] !== mismatch_now[memory]) begin
        fail($sformatf("memory %0d mismatch %b, expected %b (cycle %0d of the sequence)", memory,
                       mbist_mismatch[memory], mismatch_now[memory], sequence_cycle));
      end
      if (mbist_fail[memory] !== fail_reference[memory]) begin
        fail($sformatf("memory %0d fail %b, expected %b (cycle %0d of the sequence)", memory, mbist_fail[memory],
                       fail_reference[memory], sequence_cycle));
      end
      if (strobe_now[memory]) reads_seen[memory]++;
      if (mbist_mismatch[memory] === 1'b1) mismatches_seen[memory]++;
    end
    fail_reference = mbist_start ? 3'b000 : (fail_reference | mismatch_now);
  endtask

  // registered outputs, sampled in the middle of the cycle
  task automatic observe_outputs();
    if (reset_driven) begin
      if (word_valid) fail("word taken during reset");
    end

    if ({fe_tent_valid, fe_tent_symbol, fe_tent_phase, fe_tent_first, fe_tent_frame} !== (reset_driven ? 12'd0 : tent_driven)) begin
      fail("tentative decision flops do not follow their inputs");
    end

    if (pilot_valid) begin
      if (pilots_seen >= pilot_index_expected.size()) begin
        fail("unexpected pilot word");
      end else begin
        if (pilot_index !== 6'(pilot_index_expected[pilots_seen])) fail($sformatf("pilot index %0d, expected %0d", pilot_index, pilot_index_expected[pilots_seen]));
        if (pilot_data !== word_by_seq[pilot_seq_expected[pilots_seen]]) fail($sformatf("pilot word %0d data", pilot_index));
        if (pilot_h_first !== 1'(pilot_h_first_expected[pilots_seen])) fail("pilot h_first");
        if (pilot_slot !== 1'(pilot_slot_expected[pilots_seen])) fail("pilot slot");
        if (pilot_frame !== 7'(pilot_frame_expected[pilots_seen])) fail($sformatf("pilot frame %0d, expected %0d", pilot_frame, pilot_frame_expected[pilots_seen]));
      end
      pilots_seen++;
    end

    if (est_start) begin
      if (est_seen >= est_h_first_expected.size()) begin
        fail("unexpected est_start");
      end else begin
        if (pilot_h_first !== 1'(est_h_first_expected[est_seen])) fail("est_start h_first");
        if (pilot_slot !== 1'(est_slot_expected[est_seen])) fail("est_start slot");
        if (pilot_frame !== 7'(est_frame_expected[est_seen])) fail($sformatf("est_start frame %0d, expected %0d", pilot_frame, est_frame_expected[est_seen]));
        if (est_active) fail("est_start while the estimate runs");
        est_active = 1'b1;
        est_begin = cycle;
        est_index = est_seen;
        est_slot = int'(pilot_slot);
        est_slot_wanted = est_slot_expected[est_seen];
        est_base = est_base_expected[est_seen];
        est_read_address = 4;
        est_writes = 0;
      end
      est_seen++;
    end

    if (det_start) begin
      if (!(idle_driven[0] && idle_driven[1] && idle_driven[2])) fail("det_start while a unit is busy");
      if (block_seen >= blocks_expected) begin
        fail("unexpected det_start");
      end else begin
        int expected[14];
        int last;
        for (int field = 0; field < 14; field++) expected[field] = block_fields[14 * block_seen + field];
        if ({det_buffer, det_slot_a, det_slot_b, det_alone, det_h_first, det_interp_off, det_scale_adj, det_tent_enable, det_frame}
            !== {1'(expected[0]), 1'(expected[1]), 1'(expected[2]), 1'(expected[3]), 1'(expected[4]), 1'(expected[5]),
                 4'(expected[6]), 1'(expected[7]), 4'(expected[8])}) begin
          fail($sformatf("block %0d fields: buffer %0d slots %0d %0d alone %0d h %0d interp_off %0d scale %0d tent %0d frame %0d",
                         block_seen, det_buffer, det_slot_a, det_slot_b, det_alone, det_h_first, det_interp_off,
                         det_scale_adj, det_tent_enable, det_frame));
        end
        if (block_pram_address.size() != 0 || block_bram_address.size() != 0 || tail_due.size() != 0) fail("det_start before the last block was read");
        if (expected[9] >= est_finished || (expected[3] == 0 && expected[10] >= est_finished)) fail("det_start before its estimates were done");

        // waiting for the last busy unit counts towards coverage
        last = 0;
        for (int unit = 1; unit < 3; unit++) begin
          if (busy_until[unit] > busy_until[last]) last = unit;
        end
        if (busy_until[last] == cycle - 1) waited_for[last]++;

        for (int unit = 0; unit < 3; unit++) begin
          busy_until[unit] = cycle + ((unit == expected[13]) ? BUSY_LONG : ((unit == (expected[13] + 1) % 3) ? BUSY_MIDDLE : BUSY_SHORT));
        end

        // read back both estimates and the block at once, and the tail words at step 128, from the slots that
        // frame_ctl gives; the combiner stays busy until it has read them
        for (int half = 0; half < 2; half++) begin
          block_pram_address.push_back(52 + 8 * int'(det_slot_a) + half);
          block_pram_data.push_back(estimate_word(expected[9], half));
          block_pram_label.push_back($sformatf("block %0d (frame %0d) estimate A word %0d", block_seen, expected[8], half));
        end
        if (expected[3] == 0) begin
          for (int half = 0; half < 2; half++) begin
            block_pram_address.push_back(52 + 8 * int'(det_slot_b) + half);
            block_pram_data.push_back(estimate_word(expected[10], half));
            block_pram_label.push_back($sformatf("block %0d (frame %0d) estimate B word %0d", block_seen, expected[8], half));
          end
          for (int word = 0; word < 4; word++) begin
            tail_due.push_back(cycle + TAIL_READ_DELAY);
            tail_address.push_back(48 + 8 * int'(det_slot_b) + word);
            tail_data.push_back({16'd0, word_by_seq[expected[12] + word]});
            tail_label.push_back($sformatf("block %0d (frame %0d) tail word %0d", block_seen, expected[8], word));
          end
          if (busy_until[0] < cycle + TAIL_READ_DELAY + 8) busy_until[0] = cycle + TAIL_READ_DELAY + 8;
        end
        block_bram_sel = expected[0];
        for (int word = 0; word < 256; word++) begin
          block_bram_address.push_back(word);
          block_bram_data.push_back(word_by_seq[expected[11] + word]);
        end
      end
      block_seen++;
    end

    if (cfg_pull) begin
      pulls_seen++;
      pull_due.push_back(cycle + PULL_DELAY);
      pull_index.push_back(pull_next);
      pull_next++;
    end
    if (count_dropped) dropped_seen++;
    if (count_alone) alone_seen++;
    if (count_long) long_seen++;

    if (pram_due.size() != 0 && pram_due[0] == cycle) begin
      if (!pram_rvalid) begin
        fail("pilot RAM read data missing");
      end else if (pram_check[0] && pram_rdata !== pram_expected[0]) begin
        fail($sformatf("%s: pilot RAM read %h, expected %h", pram_label[0], pram_rdata, pram_expected[0]));
      end
      void'(pram_due.pop_front());
      void'(pram_expected.pop_front());
      void'(pram_check.pop_front());
      void'(pram_label.pop_front());
    end else if (pram_rvalid) begin
      fail("unexpected pilot RAM read data");
    end

    if (bram_due.size() != 0 && bram_due[0] == cycle) begin
      if (!bram_rvalid) begin
        fail("block buffer read data missing");
      end else if (bram_check[0] && bram_rdata !== bram_expected[0]) begin
        fail($sformatf("block buffer read %h, expected %h", bram_rdata, bram_expected[0]));
      end
      void'(bram_due.pop_front());
      void'(bram_expected.pop_front());
      void'(bram_check.pop_front());
    end else if (bram_rvalid) begin
      fail("unexpected block buffer read data");
    end
  endtask

  // inputs for the next rising edge
  task automatic drive_inputs();
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    fe_sample = 48'($urandom()) << 16 ^ 48'($urandom());

    if (in_reset && cycle == reset_end) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      previous_end = cycle;
      ready_time = cycle + READY_DELAY;
      if (item_pointer < item_kind.size()) next_time = previous_end + item_gap[item_pointer];
    end

    if (in_reset) begin
      // words and sofs during reset must be ignored
      if ((cycle - reset_begin) % 5 == 2) begin
        fe_valid = 1'b1;
        fe_sof = 1'($urandom());
      end
    end else begin
      self_test_cycle();
      // a take and a word may share a cycle; a word after a test waits for the cycle of its restart
      while (!in_reset && item_pointer < item_kind.size() && cycle == next_time) begin
        if (item_kind[item_pointer] == 0 || item_kind[item_pointer] == 3) begin
          fe_valid = 1'b1;
          fe_sof = 1'(item_value[item_pointer]);
          fe_sample = word_by_seq[item_seq[item_pointer]];
        end else if (item_kind[item_pointer] == 2) begin
          test_take = 1'b1;
          test_check = 3'(item_value[item_pointer]);
          test_index++;
          test_take_cycle = cycle;
        end else begin
          rst_n = 1'b0;
          in_reset = 1'b1;
          reset_begin = cycle;
          reset_end = cycle + item_value[item_pointer];
          restart_models();
        end
        previous_end = cycle;
        item_pointer++;
        if (item_pointer == item_kind.size()) stimulus_done_time = cycle;
        if (item_pointer < item_kind.size()) begin
          next_time = (item_kind[item_pointer] == 3) ? -1 : previous_end + item_gap[item_pointer];
        end
      end
    end
    reset_driven = ~rst_n;
    mbist_hold = test_waiting || test_running || test_restart;
    frame_restart = test_restart;
    drive_sequencer();

    // settings pull
    cfg_control = cfg_ready ? cfg_control : 8'($urandom());
    if (!in_reset && cycle == ready_time) begin
      cfg_ready = 1'b1;
      cfg_control = setting_control[pull_next];
      cfg_scale = setting_scale[pull_next];
      pull_next++;
    end
    if (pull_due.size() != 0 && pull_due[0] == cycle) begin
      cfg_control = setting_control[pull_index[0]];
      cfg_scale = setting_scale[pull_index[0]];
      void'(pull_due.pop_front());
      void'(pull_index.pop_front());
    end

    // estimator
    est_done = 1'b0;
    est_pram_req = 1'b0;
    est_pram_write = 1'b0;
    est_pram_addr = 6'($urandom());
    est_pram_wdata = {$urandom(), $urandom()};
    if (est_active) begin
      if (est_read_address <= 47) begin
        est_pram_req = 1'b1;
        est_pram_addr = 6'(est_read_address);
      end else if (est_writes < 2) begin
        est_pram_req = 1'b1;
        est_pram_write = 1'b1;
        est_pram_addr = 6'(52 + 8 * est_slot + est_writes);
        est_pram_wdata = estimate_word(est_index, est_writes);
      end
      if (cycle == est_begin + EST_DONE_DELAY) begin
        if (est_writes < 2) fail("estimate not written in time");
        est_done = 1'b1;
        est_active = 1'b0;
        est_finished = est_index + 1;
        est_pram_req = 1'b0;
      end
    end

    // combiner and the detection units
    for (int unit = 0; unit < 3; unit++) begin
      idle_driven[unit] = (cycle >= busy_until[unit]);
    end
    cmb_idle = idle_driven[0];
    acs_idle = idle_driven[1];
    tb_idle = idle_driven[2];

    cmb_pram_req = 1'b0;
    cmb_pram_write = 1'b0;
    cmb_pram_addr = 6'($urandom());
    cmb_pram_wdata = {$urandom(), $urandom()};
    while (tail_due.size() != 0 && tail_due[0] <= cycle) begin
      void'(tail_due.pop_front());
      block_pram_address.push_back(tail_address.pop_front());
      block_pram_data.push_back(tail_data.pop_front());
      block_pram_label.push_back(tail_label.pop_front());
    end
    if (block_pram_address.size() != 0) begin
      cmb_pram_req = 1'b1;
      cmb_pram_addr = 6'(block_pram_address[0]);
    end else if (!in_reset && !draining && !mbist_hold) begin
      if (!background_pram && ($urandom() % 3 == 0)) begin
        background_pram = 1'b1;
        background_write = ($urandom() % 4 == 0);
        background_address = background_write ? int'($urandom() % 4) : int'($urandom() % 64);
        background_data = {$urandom(), $urandom()};
      end
      if (background_pram) begin
        cmb_pram_req = 1'b1;
        cmb_pram_write = background_write;
        cmb_pram_addr = 6'(background_address);
        cmb_pram_wdata = background_data;
      end
    end

    cmb_bram_req = 1'b0;
    cmb_bram_sel = 1'($urandom());
    cmb_bram_addr = 8'($urandom());
    if (block_bram_address.size() != 0) begin
      cmb_bram_req = 1'b1;
      cmb_bram_sel = 1'(block_bram_sel);
      cmb_bram_addr = 8'(block_bram_address[0]);
    end else if (!in_reset && !draining && !mbist_hold) begin
      if (!background_bram && ($urandom() % 3 == 0)) begin
        background_bram = 1'b1;
        background_sel = int'($urandom() % 2);
        background_bram_address = int'($urandom() % 256);
      end
      if (background_bram) begin
        cmb_bram_req = 1'b1;
        cmb_bram_sel = 1'(background_sel);
        cmb_bram_addr = 8'(background_bram_address);
      end
    end

    tent_valid = 1'($urandom());
    tent_symbol = 2'($urandom());
    tent_phase = 4'($urandom());
    tent_first = 1'($urandom());
    tent_frame = 4'($urandom());
    tent_driven = {tent_valid, tent_symbol, tent_phase, tent_first, tent_frame};

    // the core is idle for the self-test when frame_ctl, the estimator and the detection units all are
    core_idle = frame_idle && idle_driven[0] && idle_driven[1] && idle_driven[2] && !est_active
                && block_pram_address.size() == 0 && block_bram_address.size() == 0 && tail_due.size() == 0;
    if ((test_start || test_running || test_restart) && !frame_idle) fail("frame_idle low while the self-test runs");
  endtask

  // grants and macro ports, after the inputs have settled
  task automatic observe_ports();
    logic pilot_enable;
    logic pilot_write;
    logic word_write;
    logic [5:0] pilot_address;
    logic [63:0] pilot_data_in;
    logic [1:0] block_enable;
    logic [1:0] block_write;
    logic [7:0] block_address[2];
    logic [47:0] block_data_in[2];

    pilot_enable = dut.u_pilot_ram.enable;
    pilot_write = dut.u_pilot_ram.write;
    pilot_address = dut.u_pilot_ram.address;
    pilot_data_in = dut.u_pilot_ram.write_data;
    block_enable = {dut.u_blk_ram1.enable, dut.u_blk_ram0.enable};
    block_write = {dut.u_blk_ram1.write, dut.u_blk_ram0.write};
    block_address[0] = dut.u_blk_ram0.address;
    block_address[1] = dut.u_blk_ram1.address;
    block_data_in[0] = dut.u_blk_ram0.write_data;
    block_data_in[1] = dut.u_blk_ram1.write_data;

    if (reset_driven) return;
    check_stations();

    // pilot RAM arbitration
    word_write = pilot_enable & pilot_write & ~est_pram_grant & ~cmb_pram_grant;
    if (est_pram_grant && !est_pram_req) fail("estimator granted without a request");
    if (cmb_pram_grant && !cmb_pram_req) fail("combiner granted without a request");
    if (est_pram_grant && cmb_pram_grant) fail("both pilot RAM requesters granted");
    if (est_pram_req && !est_pram_grant) begin
      if (!word_write) fail("estimator refused without a word write");
      est_blocked_by_word++;
    end
    if (cmb_pram_req && !cmb_pram_grant) begin
      if (est_pram_grant) begin
        cmb_blocked_by_est++;
      end else if (word_write) begin
        cmb_blocked_by_word++;
      end else begin
        fail("combiner refused without a competing request");
      end
    end
    if (pilot_enable && !pilot_write && !est_pram_grant && !cmb_pram_grant) fail("pilot RAM read without a grant");
    if (est_pram_grant) begin
      if (pilot_address !== est_pram_addr || pilot_write !== est_pram_write || !pilot_enable) fail("estimator request not on the pilot RAM port");
      if (est_pram_write && pilot_data_in !== est_pram_wdata) fail("estimator write data not on the pilot RAM port");
    end
    if (cmb_pram_grant) begin
      if (pilot_address !== cmb_pram_addr || pilot_write !== cmb_pram_write || !pilot_enable) fail("combiner request not on the pilot RAM port");
      if (cmb_pram_write && pilot_data_in !== cmb_pram_wdata) fail("combiner write data not on the pilot RAM port");
    end

    // words 0 to 3 of every frame go to its slot's tail words, and words 4 to 47 to their own address
    if (word_write) begin
      if (words_written >= word_address_expected.size()) begin
        fail("word written into the pilot RAM beyond those expected");
      end else begin
        if (word_index_expected[words_written] == 0 && pilot_address !== 6'(word_address_expected[words_written])) begin
          frames_in_wrong_slot++;
          $display("cycle %0d: frame %0d takes slot %0d, expected %0d", cycle, word_frame_expected[words_written],
                   pilot_address[3], word_slot_expected[words_written]);
        end
        if (pilot_address !== 6'(word_address_expected[words_written])) begin
          fail($sformatf("frame %0d word %0d written at pilot RAM address %0d, expected %0d (slot %0d)",
                         word_frame_expected[words_written], word_index_expected[words_written], pilot_address,
                         word_address_expected[words_written], word_slot_expected[words_written]));
        end
        if (pilot_data_in !== {16'd0, word_by_seq[word_seq_expected[words_written]]}) begin
          fail($sformatf("frame %0d word %0d: pilot RAM write data", word_frame_expected[words_written],
                         word_index_expected[words_written]));
        end
      end
      words_written++;
    end

    if (pilot_enable && pilot_write) begin
      pilot_shadow[pilot_address] = pilot_data_in;
      pilot_write_cycle = cycle;
      pilot_write_address = int'(pilot_address);
      pilot_known[pilot_address] = 1'b1;
      pilot_pattern[pilot_address] = 1'b0;
    end

    // nothing of a frame is in flight while frame_idle is high, and no function reaches a memory during a test
    if (frame_idle && (pilot_valid || est_start || det_start || word_write || (block_enable[0] && block_write[0])
                       || (block_enable[1] && block_write[1]))) begin
      fail("frame_idle high with a word, an estimate start or a detection start in flight");
    end
    if ((test_running || test_restart) && (pilot_enable || block_enable != '0)) fail("memory accessed while the self-test runs");

    if (est_pram_grant) begin
      if (!est_pram_write) begin
        pram_due.push_back(cycle + 3);
        pram_expected.push_back({16'd0, word_by_seq[est_base + est_read_address]});
        pram_check.push_back(1'b1);
        pram_label.push_back($sformatf("estimate %0d pilot word %0d", est_index, est_read_address));
        if (pilot_shadow[pilot_address] !== {16'd0, word_by_seq[est_base + est_read_address]}) fail($sformatf("pilot word %0d overwritten before the estimator read it", est_read_address));
        est_read_address++;
      end else begin
        if (pilot_address !== 6'(52 + 8 * est_slot_wanted + est_writes)) begin
          fail($sformatf("estimate %0d word %0d written at pilot RAM address %0d, expected %0d (slot %0d)", est_index,
                         est_writes, pilot_address, 52 + 8 * est_slot_wanted + est_writes, est_slot_wanted));
        end
        est_writes++;
      end
    end

    if (cmb_pram_grant) begin
      if (block_pram_address.size() != 0) begin
        pram_due.push_back(cycle + 3);
        pram_expected.push_back(block_pram_data[0]);
        pram_check.push_back(1'b1);
        pram_label.push_back(block_pram_label[0]);
        if (block_pram_address[0] >= 48 && block_pram_address[0] % 8 < 4) tail_reads_checked++;
        void'(block_pram_address.pop_front());
        void'(block_pram_data.pop_front());
        void'(block_pram_label.pop_front());
        block_reads_checked++;
      end else begin
        if (!cmb_pram_write) begin
          // addresses never written are not checked
          pram_due.push_back(cycle + 3);
          pram_expected.push_back(pilot_shadow[pilot_address]);
          pram_check.push_back(pilot_known[pilot_address]);
          pram_label.push_back($sformatf("background read of address %0d", pilot_address));
          background_reads_checked++;
          if (pilot_pattern[pilot_address]) pattern_reads_checked++;
        end
        background_pram = 1'b0;
      end
    end

    // block buffer arbitration
    if (block_enable[0] && block_write[0] && block_enable[1] && block_write[1]) fail("words written to both buffers at once");
    if (cmb_bram_grant && !cmb_bram_req) fail("block buffer granted without a request");
    if (cmb_bram_req && !cmb_bram_grant) begin
      if (!(block_enable[cmb_bram_sel] && block_write[cmb_bram_sel])) fail("block buffer read refused without a word write");
      bram_blocked_by_word++;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (block_enable[buffer] && !block_write[buffer] && !(cmb_bram_grant && cmb_bram_sel == 1'(buffer))) fail("block buffer read without a grant");
      if (block_enable[buffer] && block_write[buffer]) begin
        block_shadow[buffer][block_address[buffer]] = block_data_in[buffer];
        block_write_cycle[buffer] = cycle;
        block_write_address[buffer] = int'(block_address[buffer]);
        block_known[buffer][block_address[buffer]] = 1'b1;
        block_pattern[buffer][block_address[buffer]] = 1'b0;
      end
    end
    if (cmb_bram_grant) begin
      if (!block_enable[cmb_bram_sel] || block_write[cmb_bram_sel] || block_address[cmb_bram_sel] !== cmb_bram_addr) fail("combiner read not on the block buffer port");
      bram_due.push_back(cycle + 3);
      if (block_bram_address.size() != 0) begin
        bram_expected.push_back(block_bram_data[0]);
        bram_check.push_back(1'b1);
        void'(block_bram_address.pop_front());
        void'(block_bram_data.pop_front());
        block_reads_checked++;
      end else begin
        bram_expected.push_back(block_shadow[cmb_bram_sel][cmb_bram_addr]);
        bram_check.push_back(block_known[cmb_bram_sel][cmb_bram_addr]);
        background_reads_checked++;
        if (block_pattern[cmb_bram_sel][cmb_bram_addr]) pattern_reads_checked++;
        background_bram = 1'b0;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("errors_shown=%d", errors_shown));
    load();
    for (int address = 0; address < 64; address++) begin
      pilot_known[address] = 1'b0;
      pilot_pattern[address] = 1'b0;
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int address = 0; address < 256; address++) begin
        block_known[buffer][address] = 1'b0;
        block_pattern[buffer][address] = 1'b0;
      end
    end
    rst_n = 1'b0;
    cfg_ready = 1'b0;
    cfg_control = '0;
    cfg_scale = '0;
    drive_inputs();

    forever begin
      @(negedge clk);
      observe_outputs();
      drive_inputs();
      #1;
      observe_ports();
      if (stimulus_done_time >= 0 && cycle > stimulus_done_time + DRAIN_CYCLES - 20) draining = 1'b1;
      if (stimulus_done_time >= 0 && cycle > stimulus_done_time + DRAIN_CYCLES) break;
    end

    if (block_seen != blocks_expected) fail($sformatf("%0d blocks started, expected %0d", block_seen, blocks_expected));
    if (est_seen != est_h_first_expected.size()) fail($sformatf("%0d estimates started, expected %0d", est_seen, est_h_first_expected.size()));
    if (pilots_seen != pilot_index_expected.size()) fail($sformatf("%0d pilot words, expected %0d", pilots_seen, pilot_index_expected.size()));
    if (pulls_seen != pulls_expected) fail($sformatf("%0d pulls, expected %0d", pulls_seen, pulls_expected));
    if (dropped_seen != dropped_expected) fail($sformatf("%0d dropped, expected %0d", dropped_seen, dropped_expected));
    if (alone_seen != alone_expected) fail($sformatf("%0d alone, expected %0d", alone_seen, alone_expected));
    if (long_seen != long_expected) fail($sformatf("%0d long, expected %0d", long_seen, long_expected));
    if (pram_due.size() != 0 || bram_due.size() != 0 || tail_due.size() != 0) fail("reads still in flight");
    if (words_written != word_address_expected.size()) fail($sformatf("%0d words written into the pilot RAM, expected %0d", words_written, word_address_expected.size()));
    if (frames_in_wrong_slot != 0) fail($sformatf("%0d frames in the wrong slot", frames_in_wrong_slot));
    if (est_blocked_by_word == 0) fail("no estimator read met a word write");
    if (cmb_blocked_by_word == 0) fail("no combiner pilot RAM request met a word write");
    if (cmb_blocked_by_est == 0) fail("no combiner request met an estimator request");
    if (bram_blocked_by_word == 0) fail("no block buffer read met a word write");
    for (int unit = 0; unit < 3; unit++) begin
      if (waited_for[unit] == 0) fail($sformatf("no block start waited for idle unit %0d", unit));
    end
    if (test_index + 1 != test_check_expected.size()) fail($sformatf("%0d tests taken, expected %0d", test_index + 1, test_check_expected.size()));
    if (tests_completed + tests_aborted != test_index + 1) fail("a test neither completed nor ended by a reset");
    if (pattern_reads_checked == 0) fail("no read checked a memory word that a test left");
    if (flips_applied != flip_test.size()) begin
      fail($sformatf("%0d bits inverted, expected %0d", flips_applied, flip_test.size()));
    end

    $display("blocks %0d, estimates %0d, pilot words %0d, pulls %0d, dropped %0d, alone %0d, long %0d",
             block_seen, est_seen, pilots_seen, pulls_seen, dropped_seen, alone_seen, long_seen);
    $display("self-tests: %0d completed, %0d ended by a core reset; bits inverted %0d; reads of words a test left %0d",
             tests_completed, tests_aborted, flips_applied, pattern_reads_checked);
    $display("pilot RAM words written at their addresses %0d; tail words read at step 128 %0d", words_written,
             tail_reads_checked);
    $display("reads checked: block %0d, background %0d; refusals: estimator by word %0d, combiner by word %0d, by estimator %0d, block buffer by word %0d; waits for cmb/acs/tb %0d/%0d/%0d",
             block_reads_checked, background_reads_checked, est_blocked_by_word, cmb_blocked_by_word,
             cmb_blocked_by_est, bram_blocked_by_word, waited_for[0], waited_for[1], waited_for[2]);
    if (errors != 0) begin
      $fatal(1, "frame_ctl FAIL, %0d errors", errors);
    end
    $display("frame_ctl PASS");
    $finish;
  end

endmodule
