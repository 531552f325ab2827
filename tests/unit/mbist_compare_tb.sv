`timescale 1ns / 1ps

module mbist_compare_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int  REPORT_LIMIT = 20;
  localparam int  RANDOM_READS = 3000;
  localparam int  TEST_LIMIT = 6000;
  localparam int  IDLE_AFTER_TEST = 8;
  localparam int  MEMORIES = 5;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  int errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // stations alone, one of each width
  localparam int UNITS = 2;

  logic        station_start    [UNITS];
  logic        station_check    [UNITS];
  logic        station_enable   [UNITS];
  logic        station_write    [UNITS];
  logic        station_even     [UNITS];
  logic        station_odd      [UNITS];
  logic [63:0] station_data     [UNITS];
  logic        station_capture  [UNITS];
  logic        station_mismatch [UNITS];
  logic        station_fail     [UNITS];

  mbist_compare #(
    .BITS (48)
  ) u_station48 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (station_start[0]),
    .check         (station_check[0]),
    .memory_enable (station_enable[0]),
    .write         (station_write[0]),
    .expected_even (station_even[0]),
    .expected_odd  (station_odd[0]),
    .read_data     (station_data[0][47:0]),
    .capture       (station_capture[0]),
    .mismatch      (station_mismatch[0]),
    .fail          (station_fail[0])
  );

  mbist_compare #(
    .BITS (64)
  ) u_station64 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (station_start[1]),
    .check         (station_check[1]),
    .memory_enable (station_enable[1]),
    .write         (station_write[1]),
    .expected_even (station_even[1]),
    .expected_odd  (station_odd[1]),
    .read_data     (station_data[1]),
    .capture       (station_capture[1]),
    .mismatch      (station_mismatch[1]),
    .fail          (station_fail[1])
  );

  function automatic int unit_bits(int unit);
    return unit == 0 ? 48 : 64;
  endfunction

  // reference, bit by bit
  logic capture_reference [UNITS];
  logic strobe_reference  [UNITS];
  logic fail_reference    [UNITS];

  function automatic logic word_differs(int bits, logic even, logic odd, logic check, logic [63:0] data);
    for (int position = 0; position < bits; position++) begin
      logic expected;
      expected = ((position % 2 == 1) ? odd : even) ^ check;
      if (data[position] != expected) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [63:0] background_word(logic even, logic odd);
    logic [63:0] word;
    for (int position = 0; position < 64; position++) begin
      word[position] = (position % 2 == 1) ? odd : even;
    end
    return word;
  endfunction

  // one cycle of a station's stimulus, whose data and expected bits belong to the read strobed in it
  typedef struct packed {
    logic        enable;
    logic        write;
    logic        start;
    logic        even;
    logic        odd;
    logic        tested;
    logic [63:0] data;
  } cycle_t;

  cycle_t plan [$];

  // A cycle without a read: a write or no access, with a random word that in general differs from the expected
  // value, so that a mismatch outside the strobe shows.
  function automatic cycle_t other_cycle();
    cycle_t entry;
    entry.enable = 1'(($urandom % 2));
    entry.write = entry.enable ? 1'b1 : 1'(($urandom % 2));
    entry.start = 1'b0;
    entry.even = 1'(($urandom % 2));
    entry.odd = 1'(($urandom % 2));
    entry.tested = 1'b0;
    entry.data = {$urandom, $urandom};
    return entry;
  endfunction

  task automatic plan_clear();
    plan.delete();
  endtask

  task automatic plan_extend(int length);
    while (plan.size() < length) begin
      plan.push_back(other_cycle());
    end
  endtask

  task automatic plan_read(int at, logic even, logic odd, logic [63:0] word);
    cycle_t entry;
    plan_extend(at + 3);
    entry = plan[at];
    entry.enable = 1'b1;
    entry.write = 1'b0;
    plan[at] = entry;
    entry = plan[at + 2];
    entry.even = even;
    entry.odd = odd;
    entry.data = word;
    entry.tested = 1'b1;
    plan[at + 2] = entry;
  endtask

  task automatic plan_start(int at);
    cycle_t entry;
    plan_extend(at + 1);
    entry = plan[at];
    entry.start = 1'b1;
    plan[at] = entry;
  endtask

  // counts
  int tested_reads [UNITS];
  int mismatching_reads [UNITS];
  int quiet_cycles [UNITS];
  int fail_rises [UNITS];
  int station_errors [UNITS];

  // Inputs change 1 ns after the rising edge, outputs are checked at the falling edge against the reference, and
  // the reference's flops advance at the rising edge.
  task automatic play(int unit, logic check);
    for (int index = 0; index < plan.size(); index++) begin
      logic mismatch_expected [UNITS];
      logic differs;
      for (int other = 0; other < UNITS; other++) begin
        cycle_t entry;
        entry = (other == unit) ? plan[index] : other_cycle();
        if (other != unit) begin
          entry.enable = 1'b0;
        end
        station_start[other] = entry.start;
        station_check[other] = (other == unit) ? check : 1'(($urandom % 2));
        station_enable[other] = entry.enable;
        station_write[other] = entry.write;
        station_even[other] = entry.even;
        station_odd[other] = entry.odd;
        station_data[other] = entry.data;
        if (other == unit && entry.tested && !strobe_reference[other]) begin
          report($sformatf("bench: planned read at cycle %0d of the plan is not strobed", index));
        end
      end

      @(negedge clk);
      for (int other = 0; other < UNITS; other++) begin
        differs = word_differs(unit_bits(other), station_even[other], station_odd[other], station_check[other],
                               station_data[other]);
        mismatch_expected[other] = strobe_reference[other] && differs;
        if (strobe_reference[other]) begin
          tested_reads[other]++;
          if (differs) begin
            mismatching_reads[other]++;
          end
        end else if (differs) begin
          quiet_cycles[other]++;
        end
        if (station_capture[other] != capture_reference[other] || station_mismatch[other] != mismatch_expected[other]
            || station_fail[other] != fail_reference[other]) begin
          station_errors[other]++;
        end
        if (station_capture[other] != capture_reference[other]) begin
          report($sformatf("station %0d: capture %0d, expected %0d", unit_bits(other), station_capture[other],
                           capture_reference[other]));
        end
        if (station_mismatch[other] != mismatch_expected[other]) begin
          report($sformatf("station %0d: mismatch %0d, expected %0d (%s, expected even %0d odd %0d check %0d, data %h)",
                           unit_bits(other), station_mismatch[other], mismatch_expected[other],
                           strobe_reference[other] ? "strobe" : "no strobe", station_even[other],
                           station_odd[other], station_check[other], station_data[other]));
        end
        if (station_fail[other] != fail_reference[other]) begin
          report($sformatf("station %0d: fail %0d, expected %0d", unit_bits(other), station_fail[other],
                           fail_reference[other]));
        end
      end

      @(posedge clk);
      for (int other = 0; other < UNITS; other++) begin
        if (station_start[other]) begin
          fail_reference[other] = 1'b0;
        end else if (mismatch_expected[other]) begin
          fail_rises[other] += fail_reference[other] ? 0 : 1;
          fail_reference[other] = 1'b1;
        end
        strobe_reference[other] = capture_reference[other];
        capture_reference[other] = station_enable[other] && !station_write[other];
      end
      #1;
    end
  endtask

  // every bit position flipped on each expected value, with the check off and on, in single reads after a start
  // and in runs of reads back to back or one cycle apart
  task automatic flip_every_bit(int unit);
    int bits;
    bits = unit_bits(unit);
    for (int values = 0; values < 4; values++) begin
      logic even;
      logic odd;
      even = values[0];
      odd = values[1];
      for (int check = 0; check < 2; check++) begin
        logic [63:0] good;
        good = background_word(even ^ 1'(check), odd ^ 1'(check));
        for (int flipped = -1; flipped < bits; flipped++) begin
          logic [63:0] word;
          word = good;
          if (flipped >= 0) begin
            word[flipped] = !word[flipped];
          end
          plan_clear();
          plan_start(0);
          plan_read(1, even, odd, word);
          plan_extend(plan.size() + 2);
          play(unit, 1'(check));
        end
        for (int spacing = 1; spacing <= 2; spacing++) begin
          plan_clear();
          plan_start(0);
          for (int flipped = -1; flipped < bits; flipped++) begin
            logic [63:0] word;
            word = good;
            if (flipped >= 0) begin
              word[flipped] = !word[flipped];
            end
            plan_read(2 + spacing * (flipped + 1), even, odd, word);
          end
          plan_extend(plan.size() + 2);
          play(unit, 1'(check));
        end
      end
    end
  endtask

  // random reads, half of them one to three bits away from the expected word, with random spacing and starts
  task automatic random_reads(int unit);
    int at;
    logic check;
    int bits;
    bits = unit_bits(unit);
    for (int group = 0; group < RANDOM_READS / 30; group++) begin
      check = 1'(($urandom % 2));
      plan_clear();
      plan_start(0);
      at = 1;
      for (int read = 0; read < 30; read++) begin
        logic even;
        logic odd;
        logic [63:0] word;
        even = 1'(($urandom % 2));
        odd = 1'(($urandom % 2));
        word = background_word(even ^ check, odd ^ check);
        case ($urandom % 4)
          0: ;
          1: word = {$urandom, $urandom};
          default: begin
            for (int flip = 0; flip < 1 + int'($urandom % 3); flip++) begin
              word[$urandom % bits] ^= 1'b1;
            end
          end
        endcase
        at += 1 + int'($urandom % 3);
        plan_read(at, even, odd, word);
      end
      plan_extend(plan.size() + 2);
      play(unit, check);
    end
  endtask

  // a whole test: the sequencer, the five memories behind their wrappers, and a station beside each
  logic        take = 1'b0;
  logic [4:0]  take_check = '0;
  logic        core_idle = 1'b0;
  logic [4:0]  mismatch;
  logic [4:0]  memory_fail;
  logic        test_start;
  logic [4:0]  engine_check;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        pilot_memory_enable;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic        expected_even;
  logic        expected_odd;
  logic        hold;
  logic        frame_restart;
  logic        busy;
  logic        done;
  logic [4:0]  fail;
  logic [15:0] signature;
  logic        update;
  logic [4:0]  capture;
  logic [4:0]  read_valid;
  logic [47:0] block_data0;
  logic [47:0] block_data1;
  logic [63:0] pilot_data;
  logic [63:0] decision_data0;
  logic [63:0] decision_data1;

  mbist_ctl u_mbist_ctl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .take                (take),
    .take_check          (take_check),
    .core_idle           (core_idle),
    .mismatch            (mismatch),
    .memory_fail         (memory_fail),
    .test_start          (test_start),
    .engine_check        (engine_check),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .pilot_memory_enable (pilot_memory_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data_even      (bist_data_even),
    .bist_data_odd       (bist_data_odd),
    .expected_even       (expected_even),
    .expected_odd        (expected_odd),
    .hold                (hold),
    .frame_restart       (frame_restart),
    .busy                (busy),
    .done                (done),
    .fail                (fail),
    .signature           (signature),
    .update              (update)
  );

  sram_256x48 u_blk_ram0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .enable             (1'b0),
    .write              (1'b0),
    .address            (8'd0),
    .write_data         (48'd0),
    .read_data          (block_data0),
    .read_valid         (read_valid[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data_even     (bist_data_even),
    .bist_data_odd      (bist_data_odd),
    .bist_capture       (capture[0])
  );

  mbist_compare #(
    .BITS (48)
  ) u_blk_compare0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .check         (engine_check[0]),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .read_data     (block_data0),
    .capture       (capture[0]),
    .mismatch      (mismatch[0]),
    .fail          (memory_fail[0])
  );

  sram_256x48 u_blk_ram1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .enable             (1'b0),
    .write              (1'b0),
    .address            (8'd0),
    .write_data         (48'd0),
    .read_data          (block_data1),
    .read_valid         (read_valid[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data_even     (bist_data_even),
    .bist_data_odd      (bist_data_odd),
    .bist_capture       (capture[1])
  );

  mbist_compare #(
    .BITS (48)
  ) u_blk_compare1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .check         (engine_check[1]),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .read_data     (block_data1),
    .capture       (capture[1]),
    .mismatch      (mismatch[1]),
    .fail          (memory_fail[1])
  );

  sram_64x64 u_pilot_ram (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .enable             (1'b0),
    .write              (1'b0),
    .address            (6'd0),
    .write_data         (64'd0),
    .read_data          (pilot_data),
    .read_valid         (read_valid[2]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (pilot_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address[5:0]),
    .bist_data_even     (bist_data_even),
    .bist_data_odd      (bist_data_odd),
    .bist_capture       (capture[2])
  );

  mbist_compare #(
    .BITS (64)
  ) u_pilot_compare (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .check         (engine_check[2]),
    .memory_enable (pilot_memory_enable),
    .write         (bist_write),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .read_data     (pilot_data),
    .capture       (capture[2]),
    .mismatch      (mismatch[2]),
    .fail          (memory_fail[2])
  );

  sram_256x64 u_dec_ram0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .enable             (1'b0),
    .write              (1'b0),
    .address            (8'd0),
    .write_data         (64'd0),
    .read_data          (decision_data0),
    .read_valid         (read_valid[3]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data_even     (bist_data_even),
    .bist_data_odd      (bist_data_odd),
    .bist_capture       (capture[3])
  );

  mbist_compare #(
    .BITS (64)
  ) u_dec_compare0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .check         (engine_check[3]),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .read_data     (decision_data0),
    .capture       (capture[3]),
    .mismatch      (mismatch[3]),
    .fail          (memory_fail[3])
  );

  sram_256x64 u_dec_ram1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .enable             (1'b0),
    .write              (1'b0),
    .address            (8'd0),
    .write_data         (64'd0),
    .read_data          (decision_data1),
    .read_valid         (read_valid[4]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_data_even     (bist_data_even),
    .bist_data_odd      (bist_data_odd),
    .bist_capture       (capture[4])
  );

  mbist_compare #(
    .BITS (64)
  ) u_dec_compare1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (test_start),
    .check         (engine_check[4]),
    .memory_enable (bist_memory_enable),
    .write         (bist_write),
    .expected_even (expected_even),
    .expected_odd  (expected_odd),
    .read_data     (decision_data1),
    .capture       (capture[4]),
    .mismatch      (mismatch[4]),
    .fail          (memory_fail[4])
  );

  // strobes and mismatch bits of each station, from one take to the next
  logic [4:0] strobe;
  int         strobes [MEMORIES];
  int         mismatches [MEMORIES];
  int         restarts;
  int         cycle;
  int         start_cycle;
  int         done_cycle;

  assign strobe = {u_dec_compare1.strobe, u_dec_compare0.strobe, u_pilot_compare.strobe, u_blk_compare1.strobe,
                   u_blk_compare0.strobe};

  initial begin
    logic done_last;
    cycle = 0;
    done_last = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        strobes[memory] += int'(strobe[memory]);
        mismatches[memory] += int'(mismatch[memory]);
        if (mismatch[memory] && !strobe[memory]) begin
          report($sformatf("memory %0d: mismatch bit outside its station's strobe", memory));
        end
      end
      if (test_start) begin
        start_cycle = cycle;
      end
      if (done && !done_last) begin
        done_cycle = cycle;
      end
      done_last = done;
      restarts += int'(frame_restart);
      if (update != frame_restart) begin
        report("update differs from frame_restart");
      end
      if (busy && !hold) begin
        report("hold low while the self-test is busy");
      end
      if (read_valid != '0) begin
        report($sformatf("functional read_valid %b during the self-test", read_valid));
      end
    end
  end

  task automatic whole_test(int check_bits, logic [15:0] expected_signature, logic [4:0] expected_fail,
                            int start_to_status, int expected_strobes [MEMORIES],
                            int expected_mismatches [MEMORIES]);
    int waited;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      strobes[memory] = 0;
      mismatches[memory] = 0;
    end
    start_cycle = -1;
    done_cycle = -1;
    restarts = 0;
    core_idle = 1'b0;
    take_check = 5'(check_bits);
    take = 1'b1;
    @(posedge clk);
    #1;
    take = 1'b0;
    repeat ($urandom % 20) @(posedge clk);
    #1;
    core_idle = 1'b1;

    waited = 0;
    while (!(done && !busy) && waited < TEST_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (IDLE_AFTER_TEST) @(posedge clk);
    #1;

    if (!done || busy) begin
      report($sformatf("check 0x%02h: no done within %0d cycles", check_bits, TEST_LIMIT));
    end
    if (start_cycle < 0 || done_cycle - start_cycle != start_to_status) begin
      report($sformatf("check 0x%02h: done %0d cycles after the start, expected %0d", check_bits,
                       done_cycle - start_cycle, start_to_status));
    end
    if (restarts != 1) begin
      report($sformatf("check 0x%02h: %0d frame restarts", check_bits, restarts));
    end
    if (signature != expected_signature || fail != expected_fail) begin
      report($sformatf("check 0x%02h: signature 0x%04h fail 0x%02h, the model gives 0x%04h 0x%02h", check_bits,
                       signature, fail, expected_signature, expected_fail));
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (strobes[memory] != expected_strobes[memory] || mismatches[memory] != expected_mismatches[memory]) begin
        report($sformatf("check 0x%02h memory %0d: %0d strobes with %0d mismatch bits, the model %0d and %0d",
                         check_bits, memory, strobes[memory], mismatches[memory], expected_strobes[memory],
                         expected_mismatches[memory]));
      end
    end
    $display("check 0x%02h: signature 0x%04h fail 0x%02h, done %0d cycles after the start, strobes %0d %0d %0d %0d %0d",
             check_bits, signature, fail, done_cycle - start_cycle, strobes[0], strobes[1], strobes[2], strobes[3],
             strobes[4]);
  endtask

  initial begin
    int    seed;
    string cases;
    int    file;
    int    tests;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases file");
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      station_start[unit] = 1'b0;
      station_check[unit] = 1'b0;
      station_enable[unit] = 1'b0;
      station_write[unit] = 1'b0;
      station_even[unit] = 1'b0;
      station_odd[unit] = 1'b0;
      station_data[unit] = '0;
      capture_reference[unit] = 1'b0;
      strobe_reference[unit] = 1'b0;
      fail_reference[unit] = 1'b0;
      tested_reads[unit] = 0;
      mismatching_reads[unit] = 0;
      quiet_cycles[unit] = 0;
      fail_rises[unit] = 0;
      station_errors[unit] = 0;
    end

    // reads and starts in reset
    for (int count = 0; count < 4; count++) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        station_start[unit] = 1'(count % 2);
        station_enable[unit] = 1'b1;
        station_data[unit] = {$urandom, $urandom};
      end
      @(negedge clk);
      for (int unit = 0; unit < UNITS; unit++) begin
        if (station_capture[unit] || station_mismatch[unit] || station_fail[unit]) begin
          report($sformatf("station %0d: capture, mismatch or fail high in reset", unit_bits(unit)));
        end
      end
      @(posedge clk);
      #1;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      station_start[unit] = 1'b0;
      station_enable[unit] = 1'b0;
    end
    rst_n = 1'b1;

    // each station alone
    for (int unit = 0; unit < UNITS; unit++) begin
      flip_every_bit(unit);
      random_reads(unit);
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("station %0d: %0d reads compared, %0d of them differing, fail rose %0d times, %0d differing words outside the strobe, %0d cycles in error",
               unit_bits(unit), tested_reads[unit], mismatching_reads[unit], fail_rises[unit], quiet_cycles[unit],
               station_errors[unit]);
    end

    // whole tests with the sequencer, one for each compare-check setting of the model
    file = $fopen(cases, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", cases);
    end
    tests = 0;
    while (!$feof(file)) begin
      int check_bits;
      logic [15:0] expected_signature;
      logic [4:0] expected_fail;
      int start_to_status;
      int expected_strobes [MEMORIES];
      int expected_mismatches [MEMORIES];
      if ($fscanf(file, "%d %h %h %d %d %d %d %d %d %d %d %d %d %d", check_bits, expected_signature, expected_fail,
                  start_to_status, expected_strobes[0], expected_strobes[1], expected_strobes[2],
                  expected_strobes[3], expected_strobes[4], expected_mismatches[0], expected_mismatches[1],
                  expected_mismatches[2], expected_mismatches[3], expected_mismatches[4]) == 14) begin
        whole_test(check_bits, expected_signature, expected_fail, start_to_status, expected_strobes,
                   expected_mismatches);
        tests++;
      end
    end
    $fclose(file);
    if (tests != MEMORIES + 2) begin
      report($sformatf("%0d whole tests run, expected %0d", tests, MEMORIES + 2));
    end

    if (errors != 0) begin
      $fatal(1, "mbist_compare: %0d errors", errors);
    end
    $display("mbist_compare: PASS");
    $finish;
  end

endmodule
