`timescale 1ns/1ps

module quality_tb;

  localparam real RING_PERIOD_NS = 28.571;
  localparam real NEVER = 1.0e30;
  localparam int  ERROR_LIMIT = 10;
  localparam int  WORD_SPACING = 5;
  localparam int  ESTIMATE_CYCLES = 120;
  localparam int  RESET_PUSH_CYCLES = 35;
  localparam int  SETTLE_CYCLES = 400;
  localparam int  DRAIN_QUIET_CYCLES = 4000;

  localparam logic [7:0] ADDRESS_BLOCKS     = 8'h10;
  localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_QFRAME     = 8'h18;
  localparam logic [7:0] ADDRESS_SIGNAL0    = 8'h19;
  localparam logic [7:0] ADDRESS_NOISE1     = 8'h1C;

  localparam logic [1:0] COMMAND_WRITE  = 2'd1;
  localparam logic [1:0] COMMAND_READ   = 2'd2;
  localparam logic [1:0] COMMAND_SERVED = 2'd3;

  localparam int COUNTER_BLOCKS     = 0;
  localparam int COUNTER_DROPPED    = 1;
  localparam int COUNTER_ALONE      = 2;
  localparam int COUNTER_LONG       = 3;
  localparam int COUNTER_FIFO_DROPS = 4;

  // entries of a history that are not estimates
  localparam int ENTRY_ZERO  = -1;
  localparam int ENTRY_COPY  = -2;
  localparam int ENTRY_COUNT = -3;

  // dut ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [47:0] fe_sample;
  logic        fe_valid;
  logic        fe_sof;
  logic        fe_tent_valid;
  logic [1:0]  fe_tent_symbol;
  logic [3:0]  fe_tent_phase;
  logic        fe_tent_first;
  logic [3:0]  fe_tent_frame;
  logic [7:0]  m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mlsd dut (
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
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // What the ring side may show, one entry for each value that a push can carry, in the order in which the core
  // makes them. A read whose data byte leaves the node at time D returns the value of an entry that the core made
  // before D (possible < D), and never one that an entry after it had certainly replaced (certain < D).
  class status_history;
    logic [39:0] value[$];
    real         possible[$];
    real         certain[$];
    int          source[$];
    bit          whole[$];
    bit          named;
    int          floor;

    function void add(input logic [39:0] entry_value, input real entry_possible, input real entry_certain,
                      input int entry_source);
      value.push_back(entry_value);
      possible.push_back(entry_possible);
      certain.push_back(entry_certain);
      source.push_back(entry_source);
      whole.push_back(1'b0);
    endfunction

    function int first_at(input real at);
      int result;
      result = 0;
      for (int index = 0; index < value.size(); index++) begin
        if (certain[index] < at) result = index;
      end
      return result;
    endfunction

    function int last_at(input real at);
      int result;
      result = 0;
      for (int index = 0; index < value.size(); index++) begin
        if (possible[index] < at) result = index;
      end
      return result;
    endfunction

    // 1 if the value read is allowed, -1 if it is allowed but older than a value read before, else 0
    function int accept(input real at, input int field, input logic [7:0] read_value);
      bit older;
      older = 1'b0;
      for (int index = first_at(at); index <= last_at(at); index++) begin
        if (possible[index] < at && value[index][8 * field +: 8] == read_value) begin
          if (index >= floor) begin
            floor = index;
            return 1;
          end
          older = 1'b1;
        end
      end
      return older ? -1 : 0;
    endfunction

    function string expected_text(input real at, input int field);
      string text;
      text = "";
      for (int index = first_at(at); index <= last_at(at); index++) begin
        if (possible[index] < at) begin
          text = {text, text == "" ? "" : " or ", $sformatf("%02h", value[index][8 * field +: 8])};
          if (named && field != 4) text = {text, $sformatf(" of QFRAME %02h", value[index][39:32])};
        end
      end
      return text;
    endfunction

    // an entry that the reset meets may be pushed before the zeros or lost with the core
    function void core_reset_falls(input real at);
      for (int index = 0; index < value.size(); index++) begin
        if (certain[index] >= at) certain[index] = NEVER;
      end
    endfunction

    // The ring reset clears the status registers. Entries that had not certainly landed when it asserted land
    // after it, and the core's value at the reset comes back with the next push.
    function void ring_reset(input real fall, input real rise, input real settle, input bit in_flight);
      int          landed;
      logic [39:0] tail_value[$];
      real         tail_possible[$];
      real         tail_certain[$];
      int          tail_source[$];
      landed = first_at(fall);
      while (value.size() > landed + 1) begin
        tail_value.push_front(value.pop_back());
        tail_possible.push_front(possible.pop_back());
        tail_certain.push_front(certain.pop_back());
        tail_source.push_front(source.pop_back());
        void'(whole.pop_back());
      end
      add(40'd0, fall, fall, ENTRY_ZERO);
      floor = value.size() - 1;
      add(value[landed], in_flight ? rise : NEVER, NEVER, ENTRY_COPY);
      for (int index = 0; index < tail_value.size(); index++) begin
        add(tail_value[index], tail_possible[index] > rise ? tail_possible[index] : rise,
            tail_certain[index] < NEVER && tail_certain[index] < rise + settle ? rise + settle : tail_certain[index],
            tail_source[index]);
      end
    endfunction

    // a change in the core that a push will carry brings back the value cleared by a ring reset
    function void push_cause(input real at, input bit surely, input real bound);
      for (int index = 0; index < value.size(); index++) begin
        if (source[index] == ENTRY_COPY && certain[index] == NEVER) begin
          if (possible[index] > at) possible[index] = at;
          if (surely) certain[index] = at + bound;
        end
      end
    endfunction
  endclass

  status_history quality;
  status_history blocks;

  string  run_name;
  string  folder;
  string  stimulus_path;
  real    period_ns;
  real    push_free_ns;
  real    push_behind_ns;
  real    push_slowest_ns;
  int     error_count;
  longint cycle;
  longint watchdog_cycles;

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("run %s: %0d errors", run_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", run_name);
      $error("BENCH FAIL %s: %0d errors", run_name, error_count);
    end
    $finish;
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      8'h10: return "BLOCKS";
      8'h11: return "DROPPED";
      8'h12: return "ALONE";
      8'h13: return "LONG";
      8'h14: return "FIFO_DROPS";
      8'h18: return "QFRAME";
      8'h19: return "SIGNAL0";
      8'h1A: return "SIGNAL1";
      8'h1B: return "NOISE0";
      8'h1C: return "NOISE1";
      default: return $sformatf("register %02h", address);
    endcase
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.246;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus and expected files
  string       stimulus_kind[$];
  int          stimulus_line[$];
  int          stimulus_first[$];
  int          stimulus_second[$];
  logic [47:0] stimulus_word[$];
  string       stimulus_event[$];

  logic [39:0] estimate_value[$];
  int          estimate_segment[$];
  int          estimate_at_line[int];
  int          lost_frame_line[$];
  int          lost_at_line[int];
  int          lost_at_end;
  int          offsets[$];
  int          expected_counters[4];

  task automatic open_file(input string path, output int file);
    file = $fopen(path, "r");
    if (file == 0) begin
      report_error({"cannot open ", path});
      finish_run();
    end
  endtask

  task automatic load_expected();
    int    file;
    int    code;
    int    segment;
    int    line_number;
    int    known;
    int    values[5];
    string line;
    string kind;
    string text;

    stimulus_path = "";
    expected_counters[0] = -1;
    lost_at_end = -1;
    open_file({folder, "/expected_quality.txt"}, file);
    while ($fgets(line, file) != 0) begin
      kind = "";
      code = $sscanf(line, "%s", kind);
      if (code != 1 || kind == "" || kind[0] == "#") continue;
      if (kind == "stimulus") begin
        code = $sscanf(line, "%s %s", kind, stimulus_path);
      end else if (kind == "E") begin
        code = $sscanf(line, "%s %d %d %h %h %h %h %h", kind, segment, line_number, values[0], values[1], values[2],
                       values[3], values[4]);
        if (code != 8) report_error({"bad expected line: ", line});
        estimate_at_line[line_number] = estimate_value.size();
        estimate_segment.push_back(segment);
        estimate_value.push_back({8'(values[0]), 8'(values[1]), 8'(values[2]), 8'(values[3]), 8'(values[4])});
      end else if (kind == "L") begin
        code = $sscanf(line, "%s %d %d %s", kind, segment, line_number, text);
        if (code != 4) report_error({"bad expected line: ", line});
        if (text == "end") begin
          lost_at_end = lost_frame_line.size();
        end else begin
          lost_at_line[text.atoi()] = lost_frame_line.size();
        end
        lost_frame_line.push_back(line_number);
      end else if (kind == "O") begin
        code = $sscanf(line, "%s %d", kind, known);
        if (code != 2) report_error({"bad expected line: ", line});
        offsets.push_back(known < 1 ? 1 : known);
      end else if (kind == "S") begin
        code = $sscanf(line, "%s %d %d %d %d", kind, expected_counters[0], expected_counters[1],
                       expected_counters[2], expected_counters[3]);
        if (code != 5) report_error({"bad expected line: ", line});
      end else begin
        report_error({"unknown expected line: ", line});
      end
    end
    $fclose(file);
    if (stimulus_path == "") report_error("expected_quality.txt names no stimulus");
    if (expected_counters[0] < 0) report_error("expected_quality.txt gives no counters");
    if (estimate_value.size() == 0) report_error("expected_quality.txt lists no estimate");
  endtask

  task automatic load_stimulus();
    int    file;
    int    code;
    int    number;
    int    first;
    int    second;
    string line;
    string kind;
    string word;
    string mode;
    logic [47:0] sample;

    open_file(stimulus_path, file);
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      kind = "";
      code = $sscanf(line, "%s", kind);
      if (code != 1 || kind == "" || kind[0] == "#") continue;
      first = 0;
      second = 0;
      sample = '0;
      word = "";
      mode = "";
      if (kind == "W") begin
        code = $sscanf(line, "%s %d %d %h", kind, first, second, sample);
        if (code != 4) report_error({"bad stimulus line: ", line});
      end else if (kind == "C") begin
        code = $sscanf(line, "%s %h %h", kind, first, second);
        if (code != 3) report_error({"bad stimulus line: ", line});
      end else if (kind == "X") begin
        code = $sscanf(line, "%s %s %s", kind, word, mode);
        if (word == "core_reset" || word == "ring_reset") begin
          code = $sscanf(line, "%s %s %d", kind, word, first);
          if (code != 3) report_error({"bad stimulus line: ", line});
        end else if (word == "tready" && (mode == "random" || mode == "low")) begin
          code = $sscanf(line, "%s %s %s %d", kind, word, mode, first);
          if (code != 4) report_error({"bad stimulus line: ", line});
          word = {"tready_", mode};
        end else if (word == "tready" && mode == "ready") begin
          word = "tready_ready";
        end else begin
          report_error({"bad stimulus line: ", line});
        end
      end else begin
        report_error({"unknown stimulus line: ", line});
      end
      stimulus_kind.push_back(kind);
      stimulus_line.push_back(number);
      stimulus_first.push_back(first);
      stimulus_second.push_back(second);
      stimulus_word.push_back(sample);
      stimulus_event.push_back(word);
    end
    $fclose(file);
  endtask

  // state that the monitors and the ring master share
  int  segment;
  int  next_estimate;
  int  blocks_sent;
  bit  backpressure_seen;
  bit  final_phase;
  real core_reset_fall;
  real core_reset_rise;
  int  resets_to_straddle;
  int  resets_straddled;
  int  counter_floor[5];
  int  counter_final_seen;

  // whole reads: QFRAME, the other four, QFRAME again; consecutive reads share their QFRAME
  bit          span_open;
  logic [7:0]  span_frame;
  real         span_start;
  logic [31:0] span_values;
  int          span_fields;
  int          whole_reads;
  int          straddled_reads;
  int          final_whole_reads;
  real         final_start;

  // lost pilot blocks: a whole read of the estimate before must follow the loss
  int          lost_pending;
  real         lost_since;
  logic [39:0] lost_expected;
  int          lost_checked;

  // a ring reset with no push near it: a whole read of zeros must follow it
  bit  ring_zero_pending;
  real ring_zero_since;
  int  ring_zero_checked;
  int  ring_resets;

  task automatic whole_read_done(input logic [7:0] last_frame, input real at);
    int found;
    int first;
    int last;
    first = quality.first_at(span_start);
    last = quality.last_at(at);
    if (span_frame == last_frame) begin
      found = -1;
      for (int index = first; index <= last; index++) begin
        if (quality.possible[index] < at && quality.value[index] == {span_frame, span_values}) found = index;
      end
      if (found < 0) begin
        report_error($sformatf("QFRAME read %02h before and after SIGNAL0 to NOISE1 read %08h, which no single push gives (%s)",
                               span_frame, span_values, quality_choices(first, last, at)));
        return;
      end
      whole_reads++;
      quality.whole[found] = 1'b1;
      if (final_phase && span_start > final_start) final_whole_reads++;
      if (lost_pending >= 0 && span_start > lost_since && quality.value[found] == lost_expected) begin
        lost_checked++;
        lost_pending = -1;
      end
      if (ring_zero_pending && span_start > ring_zero_since && quality.value[found] == 40'd0) begin
        ring_zero_checked++;
        ring_zero_pending = 1'b0;
      end
    end else begin
      straddled_reads++;
      // a reader after a core reset tells the first estimate from the zeros by bit 7
      if (span_frame == 8'h00 && last_frame[7] && span_start > core_reset_rise && resets_to_straddle > 0) begin
        resets_to_straddle--;
        resets_straddled++;
        $display("read from %0.1f to %0.1f ns straddles the first push after the core reset: QFRAME %02h then %02h, SIGNAL0 to NOISE1 %08h",
                 span_start, at, span_frame, last_frame, span_values);
      end
    end
  endtask

  function automatic string quality_choices(input int first, input int last, input real at);
    string text;
    text = "";
    for (int index = first; index <= last; index++) begin
      if (quality.possible[index] < at) text = {text, text == "" ? "" : ", ", $sformatf("%010h", quality.value[index])};
    end
    return text;
  endfunction

  // counters and quality registers, each read held to what the pushes since its last certain one may carry
  task automatic check_read(input logic [7:0] address, input logic [7:0] value, input real at);
    int field;
    int index;
    if ($isunknown(value)) begin
      report_error($sformatf("%s reads %02h", register_name(address), value));
      return;
    end
    if (address >= ADDRESS_QFRAME && address <= ADDRESS_NOISE1) begin
      field = 4 - int'(address - ADDRESS_QFRAME);
      case (quality.accept(at, field, value))
        0: report_error($sformatf("%s reads %02h, expected %s", register_name(address), value,
                                  quality.expected_text(at, field)));
        -1: report_error($sformatf("%s reads %02h, a value older than one read before", register_name(address),
                                   value));
        default: ;
      endcase
      if (address == ADDRESS_QFRAME) begin
        if (span_open && span_fields == 4) whole_read_done(value, at);
        span_open = 1'b1;
        span_frame = value;
        span_start = at;
        span_fields = 0;
      end else if (span_open && span_fields == int'(address - ADDRESS_SIGNAL0)) begin
        span_values[8 * field +: 8] = value;
        span_fields++;
      end else begin
        span_open = 1'b0;
      end
      return;
    end
    index = int'(address - ADDRESS_BLOCKS);
    if (final_phase) counter_final_seen |= 1 << index;
    if (index == COUNTER_BLOCKS) begin
      case (blocks.accept(at, 0, value))
        0: report_error($sformatf("BLOCKS reads %02h, expected %s", value, blocks.expected_text(at, 0)));
        -1: report_error($sformatf("BLOCKS reads %02h, a value older than one read before", value));
        default: ;
      endcase
    end else if (final_phase) begin
      if (int'(value) != final_counter(index)) begin
        report_error($sformatf("%s reads %0d at the end, expected %0d", register_name(address), value,
                               final_counter(index)));
      end
    end else if (int'(value) < counter_floor[index]) begin
      report_error($sformatf("%s reads %0d after %0d", register_name(address), value, counter_floor[index]));
    end else begin
      counter_floor[index] = int'(value);
    end
  endtask

  function automatic int final_counter(input int index);
    case (index)
      COUNTER_DROPPED: return expected_counters[1] % 256;
      COUNTER_ALONE: return expected_counters[2] % 256;
      COUNTER_LONG: return expected_counters[3] % 256;
      default: return (expected_counters[0] - blocks_sent) % 256;
    endcase
  endfunction

  // Counter wait behind a quality push. The bench holds a block's last byte on the stream until a chosen number of
  // cycles after the next pilot word 47, so that BLOCKS changes while that frame's estimate completes and is
  // pushed. From the word on, QFRAME is read until it shows the new frame, and BLOCKS from then, or from the
  // counter change if QFRAME is still old, until it shows the new count. A read that still shows the old count
  // proves that the status registers were loaded no earlier than its data byte left the node.
  bit  hold_armed;
  int  holds_done;
  int  hold_estimate;
  int  hold_offset;
  real hold_release;
  bit  window_open;
  real window_word;
  logic [7:0] window_frame;
  logic [7:0] window_count;
  bit  window_changed;
  real window_change;
  bit  frame_seen;
  bit  count_seen;
  real frame_old_last;
  real frame_new_first;
  real count_old_last;
  real count_new_first;
  bit  last_poll_count;
  int  waits_measured;
  int  waits_behind;
  int  waits_clear;
  real worst_behind_low;
  real worst_behind_high;
  real worst_clear_low;
  real worst_clear_high;

  task automatic window_read(input logic [7:0] address, input logic [7:0] value, input real at);
    if (address == ADDRESS_QFRAME) begin
      if (value == window_frame) begin
        if (!frame_seen) frame_new_first = at;
        frame_seen = 1'b1;
      end else begin
        frame_old_last = at;
      end
    end else if (address == ADDRESS_BLOCKS && window_changed) begin
      if (value == window_count) begin
        if (!count_seen) count_new_first = at;
        count_seen = 1'b1;
      end else if (at > window_change) begin
        count_old_last = at;
      end
    end
    if (frame_seen && count_seen) window_done();
  endtask

  task automatic window_done();
    real   low;
    real   high;
    bit    behind;
    bit    clear;
    string note;
    window_open = 1'b0;
    waits_measured++;
    low = count_old_last > window_change ? count_old_last - window_change : 0.0;
    high = count_new_first - RING_PERIOD_NS - window_change;
    // BLOCKS came in a later push than the estimate, and changed before that push could have completed
    behind = count_old_last > frame_new_first &&
             window_change < frame_old_last + 6 * period_ns + 3 * RING_PERIOD_NS;
    clear = window_change > window_word + ESTIMATE_CYCLES * period_ns + push_slowest_ns;
    note = "";
    if (behind) note = ", behind the quality push";
    if (clear) note = ", no push in flight";
    $display("counter change %0d cycles after pilot word 47: QFRAME loaded %0.1f to %0.1f ns after the word, BLOCKS %0.1f to %0.1f ns after its change%s",
             $rtoi((window_change - window_word) / period_ns + 0.5), frame_old_last - window_word,
             frame_new_first - RING_PERIOD_NS - window_word, low, high, note);
    if (behind) begin
      waits_behind++;
      if (low > worst_behind_low) worst_behind_low = low;
      if (high > worst_behind_high) worst_behind_high = high;
    end
    if (clear) begin
      waits_clear++;
      if (low > worst_clear_low) worst_clear_low = low;
      if (high > worst_clear_high) worst_clear_high = high;
    end
    if (low > push_behind_ns) begin
      report_error($sformatf("BLOCKS still read its old value %0.1f ns after it changed, beyond %0.1f ns (8 clk + 9 ring_clk)",
                             low, push_behind_ns));
    end else if (clear && low > push_free_ns) begin
      report_error($sformatf("BLOCKS still read its old value %0.1f ns after it changed with no push in flight, beyond %0.1f ns (2 clk + 3 ring_clk)",
                             low, push_free_ns));
    end
  endtask

  // ring master, the only driver of ring_in_* and ring_rst_n; it drives and samples on falling edges
  typedef struct {
    bit         reset;
    bit         write;
    logic [7:0] address;
    logic [7:0] data;
    int         cycles;
  } ring_op_t;

  ring_op_t   ring_queue[$];
  int         ring_issued;
  int         ring_done;
  longint     ring_cycle;
  bit         ring_expect_set[8];
  logic       ring_expect_frame[8];
  logic [7:0] ring_expect_data[8];
  bit         ring_expect_read[8];
  logic [7:0] ring_read_address[8];
  bit         polling;
  int         poll_step;
  int         poll_counter;

  task automatic ring_edge();
    int slot;
    @(negedge ring_clk);
    ring_cycle++;
    slot = int'(ring_cycle % 8);
    if (ring_expect_set[slot]) begin
      if (ring_out_frame !== ring_expect_frame[slot]) begin
        report_error($sformatf("ring_out_frame is %b in ring cycle %0d, expected %b", ring_out_frame, ring_cycle,
                               ring_expect_frame[slot]));
      end else if (ring_expect_read[slot]) begin
        // the data byte left the node at the rising edge before this falling one
        check_read(ring_read_address[slot], ring_out_data, $realtime - RING_PERIOD_NS / 2.0);
        if (window_open) window_read(ring_read_address[slot], ring_out_data, $realtime - RING_PERIOD_NS / 2.0);
      end else if (ring_out_data !== ring_expect_data[slot]) begin
        report_error($sformatf("ring_out_data is %02h in ring cycle %0d, expected %02h", ring_out_data, ring_cycle,
                               ring_expect_data[slot]));
      end
    end else if (ring_rst_n === 1'b1 && $isunknown({ring_out_frame, ring_out_data})) begin
      report_error("ring output unknown");
    end
    ring_expect_set[slot] = 1'b0;
  endtask

  task automatic ring_byte(input logic frame, input logic [7:0] data, input logic [7:0] expect_data,
                           input bit read, input logic [7:0] address);
    int slot;
    ring_edge();
    ring_in_frame <= frame;
    ring_in_data <= data;
    slot = int'((ring_cycle + 2) % 8);
    ring_expect_set[slot] = 1'b1;
    ring_expect_frame[slot] = frame;
    ring_expect_data[slot] = expect_data;
    ring_expect_read[slot] = read;
    ring_read_address[slot] = address;
  endtask

  // frames back to back, so that a register is read every three ring_clk cycles
  task automatic ring_access(input ring_op_t op);
    logic [7:0] data;
    data = op.write ? op.data : 8'($urandom);
    ring_byte(1'b1, {op.write ? COMMAND_WRITE : COMMAND_READ, 6'd0}, {COMMAND_SERVED, 6'd0}, 1'b0, 8'h00);
    ring_byte(1'b0, op.address, op.address, 1'b0, 8'h00);
    ring_byte(1'b0, data, data, !op.write, op.address);
  endtask

  task automatic ring_reset(input int cycles);
    real fall;
    real rise;
    bit  in_flight;
    for (int slot = 0; slot < 8; slot++) ring_expect_set[slot] = 1'b0;
    ring_edge();
    fall = $realtime;
    ring_rst_n <= 1'b0;
    ring_in_frame <= 1'b0;
    repeat (cycles) ring_edge();
    rise = $realtime;
    ring_rst_n <= 1'b1;
    // bytes sampled at the first two edges after the release are dropped, so the next frame starts at the third
    ring_edge();
    ring_in_data <= 8'($urandom);
    span_open = 1'b0;
    in_flight = push_recent(fall);
    quality.ring_reset(fall, rise, 6 * RING_PERIOD_NS, in_flight);
    blocks.ring_reset(fall, rise, 6 * RING_PERIOD_NS, in_flight);
    for (int index = 0; index < 5; index++) counter_floor[index] = 0;
    ring_resets++;
    ring_zero_pending = !in_flight;
    ring_zero_since = rise;
    if (in_flight) $display("ring reset from %0.1f to %0.1f ns, a push may be in flight", fall, rise);
    else $display("ring reset from %0.1f to %0.1f ns", fall, rise);
  endtask

  // a push may be in flight at the time given, or start during a ring reset, if a change came shortly before
  function automatic bit push_recent(input real at);
    for (int index = 0; index < quality.value.size(); index++) begin
      if (quality.source[index] >= 0 && quality.possible[index] + ESTIMATE_CYCLES * period_ns + push_slowest_ns > at)
        return 1'b1;
    end
    for (int index = 0; index < blocks.value.size(); index++) begin
      if (blocks.source[index] == ENTRY_COUNT && blocks.possible[index] + push_slowest_ns > at) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic ring_op_t next_poll();
    ring_op_t op;
    op.reset = 1'b0;
    op.write = 1'b0;
    op.data = 8'h00;
    op.cycles = 0;
    if (window_open) begin
      if (!frame_seen && (!window_changed || last_poll_count || count_seen)) begin
        op.address = ADDRESS_QFRAME;
        last_poll_count = 1'b0;
      end else begin
        op.address = ADDRESS_BLOCKS;
        last_poll_count = 1'b1;
      end
      poll_step = 0;
      return op;
    end
    if (poll_step < 5) begin
      op.address = ADDRESS_QFRAME + 8'(poll_step);
      poll_step++;
    end else begin
      op.address = ADDRESS_BLOCKS + 8'(poll_counter);
      poll_counter = (poll_counter + 1) % 5;
      poll_step = 0;
    end
    return op;
  endfunction

  initial begin : ring_master
    ring_op_t op;
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    ring_cycle = 0;
    ring_done = 0;
    for (int slot = 0; slot < 8; slot++) ring_expect_set[slot] = 1'b0;
    forever begin
      if (ring_queue.size() != 0) begin
        op = ring_queue.pop_front();
        if (op.reset) ring_reset(op.cycles);
        else ring_access(op);
        ring_done++;
      end else if (polling && ring_rst_n === 1'b1) begin
        ring_access(next_poll());
      end else begin
        ring_edge();
        ring_in_frame <= 1'b0;
        ring_in_data <= 8'($urandom);
      end
    end
  end

  task automatic ring_push(input bit reset, input bit write, input logic [7:0] address, input logic [7:0] data,
                           input int cycles);
    ring_op_t op;
    op.reset = reset;
    op.write = write;
    op.address = address;
    op.data = data;
    op.cycles = cycles;
    ring_queue.push_back(op);
    ring_issued++;
  endtask

  // stream: blocks are counted, and in the counter wait run each block's last byte is held
  int     byte_count;
  int     tready_percent;
  longint tready_low_until;
  longint stream_activity;

  always @(negedge clk) begin
    bit ready;
    real edge_time;
    edge_time = $realtime + period_ns / 2.0;
    if (rst_n !== 1'b1) begin
      byte_count = 0;
      m_axis_tready <= 1'b1;
    end else begin
      if ($isunknown(m_axis_tvalid)) report_error("m_axis_tvalid unknown");
      ready = cycle >= tready_low_until && ($urandom % 100) < tready_percent;
      if (offsets.size() != 0 && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
        if (!hold_armed && holds_done < offsets.size() && next_estimate < estimate_value.size()) begin
          hold_armed = 1'b1;
          hold_estimate = next_estimate;
          hold_offset = offsets[holds_done];
          hold_release = NEVER;
        end
        if (hold_armed && edge_time < hold_release - period_ns / 4.0) ready = 1'b0;
      end
      m_axis_tready <= ready;
      if (m_axis_tvalid === 1'b1 && ready) begin
        stream_activity = cycle;
        byte_count++;
        if (m_axis_tlast === 1'b1) begin
          if (byte_count != 32) report_error($sformatf("m_axis_tlast on byte %0d of a block", byte_count));
          byte_count = 0;
          blocks_changed(edge_time + period_ns);
        end
      end
    end
  end

  // BLOCKS changes at the clk edge after the one at which the last byte transfers
  task automatic blocks_changed(input real at);
    blocks_sent++;
    blocks.add(40'(8'(blocks_sent)), at, at + push_behind_ns, ENTRY_COUNT);
    quality.push_cause(at, 1'b1, push_behind_ns);
    blocks.push_cause(at, 1'b1, push_behind_ns);
    if (ring_zero_pending) begin
      report_error("no whole read of zeros between the ring reset and the next push");
      ring_zero_pending = 1'b0;
    end
    if (hold_armed) begin
      hold_armed = 1'b0;
      holds_done++;
      window_changed = 1'b1;
      window_change = at;
    end
  endtask

  // front end, driven on falling edges
  longint last_word_cycle;
  bit     release_pending;

  task automatic drive_cycle(input bit valid, input bit sof, input logic [47:0] sample);
    @(negedge clk);
    if (release_pending) begin
      rst_n <= 1'b1;
      release_pending = 1'b0;
      core_reset_rise = $realtime;
      quality.add(40'd0, $realtime, $realtime + RESET_PUSH_CYCLES * period_ns + 3 * RING_PERIOD_NS, ENTRY_ZERO);
      blocks.add(40'd0, $realtime, $realtime + RESET_PUSH_CYCLES * period_ns + 3 * RING_PERIOD_NS, ENTRY_ZERO);
    end
    fe_valid <= valid;
    fe_sof <= valid ? sof : 1'($urandom);
    fe_sample <= valid ? sample : {16'($urandom), 32'($urandom)};
  endtask

  task automatic drive_word(input int gap, input bit sof, input logic [47:0] sample, input int line);
    real taken;
    int  index;
    repeat (gap) drive_cycle(1'b0, 1'b0, 48'h0);
    drive_cycle(1'b1, sof, sample);
    taken = $realtime + period_ns / 2.0;
    if (cycle - last_word_cycle < WORD_SPACING) begin
      report_error($sformatf("stimulus word %0d cycles after the one before", cycle - last_word_cycle));
    end
    last_word_cycle = cycle;
    if (sof) begin
      quality.push_cause(taken, 1'b0, 0.0);
      blocks.push_cause(taken, 1'b0, 0.0);
    end
    if (estimate_at_line.exists(line)) begin
      index = estimate_at_line[line];
      if (index != next_estimate) report_error($sformatf("estimate %0d comes before estimate %0d", index, next_estimate));
      if (lost_pending >= 0) begin
        report_error($sformatf("no whole read showed the registers kept after the lost pilot block of the frame on line %0d",
                               lost_frame_line[lost_pending]));
        lost_pending = -1;
      end
      if (ring_zero_pending) begin
        report_error("no whole read of zeros between the ring reset and the next estimate");
        ring_zero_pending = 1'b0;
      end
      quality.add(estimate_value[index], taken, taken + ESTIMATE_CYCLES * period_ns + push_behind_ns, index);
      quality.push_cause(taken, 1'b0, 0.0);
      next_estimate = index + 1;
      if (hold_armed && hold_estimate == index) begin
        // the last byte transfers at the edge one cycle before the change
        hold_release = taken + (hold_offset - 1) * period_ns;
        window_open = 1'b1;
        window_word = taken;
        window_frame = estimate_value[index][39:32];
        window_count = 8'(blocks_sent + 1);
        window_changed = 1'b0;
        frame_seen = 1'b0;
        count_seen = 1'b0;
        frame_old_last = 0.0;
        frame_new_first = 0.0;
        count_old_last = 0.0;
        count_new_first = 0.0;
        last_poll_count = 1'b0;
        span_open = 1'b0;
      end
    end
    if (lost_at_line.exists(line)) lost_known(lost_at_line[line]);
  endtask

  task automatic lost_known(input int index);
    lost_pending = index;
    lost_since = $realtime;
    lost_expected = quality.value[quality.value.size() - 1];
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    fe_valid <= 1'b0;
    core_reset_fall = $realtime;
    quality.core_reset_falls($realtime);
    blocks.core_reset_falls($realtime);
    repeat (cycles - 1) drive_cycle(1'b0, 1'b0, 48'h0);
    release_pending = 1'b1;
    segment++;
    blocks_sent = 0;
    for (int index = 0; index < 5; index++) counter_floor[index] = 0;
    if (next_estimate < estimate_value.size() && estimate_segment[next_estimate] == segment) resets_to_straddle++;
    $display("core reset from %0.1f ns for %0d cycles", core_reset_fall, cycles);
  endtask

  task automatic run_stimulus();
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") begin
        drive_word(stimulus_first[line], stimulus_second[line] != 0, stimulus_word[line], stimulus_line[line]);
      end else if (stimulus_kind[line] == "C") begin
        ring_push(1'b0, 1'b1, 8'(stimulus_first[line]), 8'(stimulus_second[line]), 0);
      end else if (stimulus_event[line] == "core_reset") begin
        core_reset(stimulus_first[line]);
      end else if (stimulus_event[line] == "ring_reset") begin
        ring_push(1'b1, 1'b0, 8'h00, 8'h00, stimulus_first[line]);
      end else if (stimulus_event[line] == "tready_ready") begin
        tready_percent = 100;
        tready_low_until = 0;
      end else if (stimulus_event[line] == "tready_random") begin
        tready_percent = stimulus_first[line];
        tready_low_until = 0;
        backpressure_seen = 1'b1;
      end else if (stimulus_event[line] == "tready_low") begin
        tready_low_until = cycle + stimulus_first[line];
        backpressure_seen = 1'b1;
      end
    end
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    forever begin
      drive_cycle(1'b0, 1'b0, 48'h0);
      if (blocks_sent == expected_counters[0] && !window_open && !hold_armed && cycle - stream_activity > 200) break;
      if (cycle - start > DRAIN_QUIET_CYCLES && cycle - stream_activity > DRAIN_QUIET_CYCLES) break;
    end
  endtask

  task automatic final_checks();
    longint start;
    if (lost_at_end >= 0) lost_known(lost_at_end);
    if (!backpressure_seen && blocks_sent != expected_counters[0]) begin
      report_error($sformatf("%0d blocks sent, the model gives %0d", blocks_sent, expected_counters[0]));
    end
    repeat (SETTLE_CYCLES) drive_cycle(1'b0, 1'b0, 48'h0);
    final_start = $realtime;
    final_phase = 1'b1;
    start = cycle;
    while ((final_whole_reads == 0 || counter_final_seen != 5'b11111) && cycle - start < 2000) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
    if (final_whole_reads == 0 || counter_final_seen != 5'b11111) report_error("the final reads did not complete");
    if (lost_pending >= 0) report_error("no whole read after the lost pilot block at the end of the stimulus");
    if (ring_zero_pending) begin
      report_error("no whole read of zeros after the last ring reset");
    end

    for (int index = 0; index < quality.value.size(); index++) begin
      if (quality.source[index] >= 0 && !quality.whole[index]) begin
        report_error($sformatf("the estimate of QFRAME %02h (line %0d of the expected file's estimates) was never read whole",
                               quality.value[index][39:32], quality.source[index]));
      end
    end
    if (resets_to_straddle != 0) begin
      report_error($sformatf("%0d core resets without a read that straddles the first estimate's push",
                             resets_to_straddle));
    end
    if (straddled_reads == 0) report_error("no read met a push");
    $display("%0d estimates, %0d whole reads, %0d straddling a push, %0d lost pilot blocks checked, %0d core resets straddled, %0d ring resets, %0d read as zeros",
             estimate_value.size(), whole_reads, straddled_reads, lost_checked, resets_straddled, ring_resets,
             ring_zero_checked);
    if (offsets.size() != 0) begin
      if (waits_measured != offsets.size()) begin
        report_error($sformatf("%0d of %0d counter changes were measured", waits_measured, offsets.size()));
      end
      if (waits_behind == 0) report_error("no counter change came while a quality push was in flight");
      if (waits_clear == 0) report_error("no counter change came with no push in flight");
      $display("counter wait behind a quality push: %0d changes, longest %0.1f to %0.1f ns, bound %0.1f ns (8 clk + 9 ring_clk)",
               waits_behind, worst_behind_low, worst_behind_high, push_behind_ns);
      $display("counter wait with no push in flight: %0d changes, longest %0.1f to %0.1f ns, bound %0.1f ns (2 clk + 3 ring_clk)",
               waits_clear, worst_clear_low, worst_clear_high, push_free_ns);
    end
  endtask

  // watchdog
  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) @(negedge clk);
    report_error($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin : main
    string root;
    error_count = 0;
    cycle = 0;
    watchdog_cycles = 0;
    rst_n = 1'b0;
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    fe_sample = '0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    polling = 1'b0;
    poll_step = 0;
    poll_counter = 0;
    ring_issued = 0;
    segment = 0;
    next_estimate = 0;
    blocks_sent = 0;
    backpressure_seen = 1'b0;
    final_phase = 1'b0;
    core_reset_fall = 0.0;
    core_reset_rise = 0.0;
    resets_to_straddle = 0;
    resets_straddled = 0;
    counter_final_seen = 0;
    span_open = 1'b0;
    span_fields = 0;
    whole_reads = 0;
    straddled_reads = 0;
    final_whole_reads = 0;
    final_start = NEVER;
    lost_pending = -1;
    lost_checked = 0;
    ring_zero_pending = 1'b0;
    ring_zero_checked = 0;
    ring_resets = 0;
    hold_armed = 1'b0;
    holds_done = 0;
    window_open = 1'b0;
    waits_measured = 0;
    waits_behind = 0;
    waits_clear = 0;
    worst_behind_low = 0.0;
    worst_behind_high = 0.0;
    worst_clear_low = 0.0;
    worst_clear_high = 0.0;
    byte_count = 0;
    tready_percent = 100;
    tready_low_until = 0;
    stream_activity = 0;
    release_pending = 1'b0;
    last_word_cycle = -100;
    for (int index = 0; index < 5; index++) counter_floor[index] = 0;

    push_free_ns = 2 * period_ns + 3 * RING_PERIOD_NS;
    push_behind_ns = 8 * period_ns + 9 * RING_PERIOD_NS;
    push_slowest_ns = 10 * period_ns + 12 * RING_PERIOD_NS;
    quality = new();
    quality.named = 1'b1;
    blocks = new();
    quality.add(40'd0, 0.0, 0.0, ENTRY_ZERO);
    blocks.add(40'd0, 0.0, 0.0, ENTRY_ZERO);

    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "";
      report_error("no +run given");
      finish_run();
    end
    if (!$value$plusargs("quality=%s", root)) root = "tests/quality/cases";
    folder = {root, "/", run_name};
    load_expected();
    load_stimulus();
    $display("run %s: %0d stimulus lines from %s, %0d estimates, %0d lost pilot blocks, %0d counter waits",
             run_name, stimulus_kind.size(), stimulus_path, estimate_value.size(), lost_frame_line.size(),
             offsets.size());

    watchdog_cycles = 40000;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") watchdog_cycles += stimulus_first[line] + 1;
      if (stimulus_event[line] == "core_reset") watchdog_cycles += stimulus_first[line] + 8;
      if (stimulus_event[line] == "ring_reset") watchdog_cycles += 4 * stimulus_first[line] + 64;
      if (stimulus_event[line] == "tready_low") watchdog_cycles += stimulus_first[line];
    end
    foreach (offsets[index]) watchdog_cycles += offsets[index];

    // both resets, the ring's released first; the first word comes 400 cycles after the core's release
    ring_push(1'b1, 1'b0, 8'h00, 8'h00, 6);
    while (ring_done != ring_issued) @(negedge ring_clk);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
    polling = 1'b1;

    run_stimulus();
    drain();
    final_checks();
    finish_run();
  end

endmodule
