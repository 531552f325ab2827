`timescale 1ns/1ps

module mlsd_tb;

  localparam real RING_PERIOD_NS = 28.571;
  localparam int  ERROR_LIMIT = 12;
  localparam int  BLOCK_BYTES = 32;
  localparam int  BLOCK_STEPS = 128;
  localparam int  FRAME_WORDS = 304;
  localparam int  WORD_SPACING = 5;
  localparam int  MAX_STEP_CYCLES = 10;
  localparam int  DRAIN_QUIET_CYCLES = 4000;

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_SCALE      = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH    = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCKS     = 8'h10;
  localparam logic [7:0] ADDRESS_DROPPED    = 8'h11;
  localparam logic [7:0] ADDRESS_ALONE      = 8'h12;
  localparam logic [7:0] ADDRESS_LONG       = 8'h13;
  localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h14;
  localparam logic [7:0] ID_VALUE           = 8'h4D;
  localparam logic [7:0] CONTROL_RESET      = 8'h01;
  localparam logic [7:0] ADDRESS_MBIST_CONTROL    = 8'h08;
  localparam logic [7:0] ADDRESS_MBIST_STATUS     = 8'h09;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE0 = 8'h0A;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE1 = 8'h0B;

  // self-test runs
  localparam real MBIST_PHASE_MIN_NS = 0.5;
  localparam real MBIST_PHASE_MAX_NS = 2.18;
  localparam int  MBIST_MIDDLE_CYCLES = 1500;
  localparam int  MBIST_POLL_LIMIT_CYCLES = 20000;
  localparam int  PROBE_SETTLE_CYCLES = 300;
  localparam int  START_READ_PAIRS = 5;

  // settings pull against a ring reset
  localparam real RACE_PHASE_MIN_NS = 3.0;
  localparam real RACE_PHASE_MAX_NS = 4.0;
  localparam int  RACE_FIRST_EDGE = 6;
  localparam int  RACE_LAST_EDGE = 13;
  localparam int  RACE_RESET_CYCLES = 3;
  localparam int  RACE_SETTLE_CYCLES = 200;
  localparam int  RACE_DETECT_CYCLES = 4000;
  localparam int  RACE_TRIAL_CYCLES = 6000;

  localparam logic [1:0] COMMAND_IDLE   = 2'd0;
  localparam logic [1:0] COMMAND_WRITE  = 2'd1;
  localparam logic [1:0] COMMAND_READ   = 2'd2;
  localparam logic [1:0] COMMAND_SERVED = 2'd3;

  // ring operations
  localparam int OP_WRITE = 0;
  localparam int OP_READ  = 1;
  localparam int OP_RAW   = 2;
  localparam int OP_CUT   = 3;
  localparam int OP_RESET = 4;
  localparam int OP_RESET_IN_FRAME = 5;
  localparam int OP_CHECK = 6;
  localparam int OP_POLL  = 7;
  localparam int OP_MBIST = 8;
  localparam int OP_RACE  = 9;

  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  command;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [7:0]  data;
    logic [15:0] count;
    logic [7:0]  mask;
    logic [31:0] start;
  } ring_op_t;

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

  // run state
  string case_name;
  string case_path;
  real   period_ns;
  int    error_count;
  bit    junk_inputs;
  longint cycle;

  // stimulus lines
  string       stimulus_kind[$];
  int          stimulus_first[$];
  int          stimulus_second[$];
  logic [47:0] stimulus_word[$];
  string       stimulus_text[$];

  // expected blocks on the stream
  logic [255:0] axis_expected[$];
  int           axis_expected_frame[$];
  int           axis_segment_end[$];

  // expected tentative decisions
  string tent_symbols[$];
  string tent_phases[$];
  int    tent_expected_frame[$];
  int    tent_segment_end[$];

  // expected status
  int status_blocks;
  int status_dropped;
  int status_alone;
  int status_long;

  // symbols sent, checked with +truth against every block that comes out
  bit           truth_check;
  int           truth_segment[$];
  int           truth_frame[$];
  logic [255:0] truth_packet[$];
  int           axis_truth[$];
  bit           axis_truth_done[$];
  int           truth_blocks_wrong;

  // shared with the monitors, written with nonblocking assignments
  int  words_since_reset;
  bit  monitors_on;
  bit  final_phase;
  bit  backpressure_seen;
  int  tready_mode;
  int  tready_percent;
  longint tready_low_until;

  // frames of the pull races, whose blocks are only counted
  bit  race_frames;
  int  race_blocks;
  int  race_pulses;

  localparam int TREADY_READY  = 0;
  localparam int TREADY_RANDOM = 1;

  // error reporting
  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("case %s: %0d errors", case_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s", case_name);
      $error("BENCH FAIL %s: %0d errors", case_name, error_count);
      $finish;
    end
  endtask

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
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

  // vector files
  task automatic load_stimulus();
    int    file;
    int    code;
    string line;
    string kind;
    string word;
    string mode;
    int    first;
    int    second;
    logic [47:0] sample;

    file = $fopen({case_path, "/stimulus.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/stimulus.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      kind = "";
      code = $sscanf(line, "%s", kind);
      if (code != 1 || kind == "" || kind[0] == "#") continue;
      first = 0;
      second = 0;
      sample = '0;
      word = "";
      if (kind == "W") begin
        code = $sscanf(line, "%s %d %d %h", kind, first, second, sample);
        if (code != 4) report_error({"bad stimulus line: ", line});
      end else if (kind == "C") begin
        code = $sscanf(line, "%s %h %h", kind, first, second);
        if (code != 3) report_error({"bad stimulus line: ", line});
      end else if (kind == "X") begin
        code = $sscanf(line, "%s %s", kind, word);
        if (word == "core_reset" || word == "ring_reset") begin
          code = $sscanf(line, "%s %s %d", kind, word, first);
          if (code != 3) report_error({"bad stimulus line: ", line});
        end else if (word == "idle" || word == "start_reset" || word == "mbist_done") begin
          code = $sscanf(line, "%s %s %d", kind, word, first);
          if (code != 3) report_error({"bad stimulus line: ", line});
        end else if (word == "mbist") begin
          mode = "";
          code = $sscanf(line, "%s %s %h %s", kind, word, first, mode);
          if (code != 4) report_error({"bad stimulus line: ", line});
          second = mode == "-" ? -1 : mode.atoi();
          mbist_file_needed = 1'b1;
        end else if (word == "probe") begin
          mode = "";
          code = $sscanf(line, "%s %s %s", kind, word, mode);
          if (code != 3 || !parse_offset(mode, first, second)) report_error({"bad stimulus line: ", line});
        end else if (word == "read") begin
          code = $sscanf(line, "%s %s %h %h %h", kind, word, first, second, sample);
          if (code != 5) begin
            sample = 48'hFF;
            code = $sscanf(line, "%s %s %h %h", kind, word, first, second);
            if (code != 4) report_error({"bad stimulus line: ", line});
          end
        end else if (word == "after_test" || word == "ring_wait") begin
          code = 2;
        end else if (word == "tready") begin
          mode = "";
          code = $sscanf(line, "%s %s %s", kind, word, mode);
          if (mode == "random" || mode == "low") begin
            code = $sscanf(line, "%s %s %s %d", kind, word, mode, first);
            if (code != 4) report_error({"bad stimulus line: ", line});
          end else if (mode != "ready") begin
            report_error({"bad stimulus line: ", line});
          end
          word = {"tready_", mode};
        end else begin
          report_error({"unknown stimulus event: ", line});
        end
      end else begin
        report_error({"unknown stimulus line: ", line});
      end
      stimulus_kind.push_back(kind);
      stimulus_first.push_back(first);
      stimulus_second.push_back(second);
      stimulus_word.push_back(sample);
      stimulus_text.push_back(word);
    end
    $fclose(file);
  endtask

  // F, F+n or F-n counts from the first cycle found by the probes, a number from the write's edge
  function automatic bit parse_offset(input string text, output int offset, output int relative);
    offset = 0;
    relative = 0;
    if (text.len() == 0) return 1'b0;
    if (text[0] != "F") begin
      offset = text.atoi();
      return text[0] >= "0" && text[0] <= "9";
    end
    relative = 1;
    if (text.len() == 1) return 1'b1;
    if (text.len() < 3 || (text[1] != "+" && text[1] != "-")) return 1'b0;
    offset = text.substr(2, text.len() - 1).atoi();
    if (text[1] == "-") offset = -offset;
    return 1'b1;
  endfunction

  task automatic load_mbist();
    int    file;
    int    code;
    int    index;
    string line;
    string first_field;
    string kind;
    logic [7:0]  written;
    logic [7:0]  status;
    logic [15:0] signature;
    logic [7:0]  control;

    take_to_open = -1;
    take_to_status = -1;
    file = $fopen({case_path, "/expected_mbist.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/expected_mbist.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      first_field = "";
      code = $sscanf(line, "%s", first_field);
      if (code != 1 || first_field == "" || first_field[0] == "#") continue;
      if (first_field == "timing") begin
        code = $sscanf(line, "%s %d %d", first_field, take_to_open, take_to_status);
        if (code != 3) report_error({"bad expected_mbist line: ", line});
      end else if (first_field == "result") begin
        code = $sscanf(line, "%s %d %h %s %h %h %h", first_field, index, written, kind, status, signature, control);
        if (code != 7 || (kind != "idle" && kind != "poll" && kind != "traffic")) begin
          report_error({"bad expected_mbist line: ", line});
          continue;
        end
        mbist_written[index] = written;
        mbist_kind[index] = kind;
        mbist_status[index] = status;
        mbist_signature[index] = signature;
        mbist_control[index] = control;
        mbist_checked[index] = 1'b0;
      end else begin
        report_error({"bad expected_mbist line: ", line});
      end
    end
    $fclose(file);
    if (take_to_open < 0 || take_to_status < 0) begin
      report_error("expected_mbist.txt lacks its timing line");
    end
  endtask

  task automatic load_axis();
    int    file;
    int    code;
    string line;
    string first_field;
    int    frame;
    logic [255:0] block;

    file = $fopen({case_path, "/expected_axis.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/expected_axis.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      first_field = "";
      code = $sscanf(line, "%s", first_field);
      if (code != 1 || first_field == "" || first_field[0] == "#") continue;
      if (first_field == "segment") begin
        axis_segment_end.push_back(axis_expected.size());
        continue;
      end
      code = $sscanf(line, "%d %h", frame, block);
      if (code != 2) begin
        report_error({"bad expected_axis line: ", line});
        continue;
      end
      axis_expected.push_back(block);
      axis_expected_frame.push_back(frame);
    end
    axis_segment_end.push_back(axis_expected.size());
    $fclose(file);
  endtask

  task automatic load_tent();
    int    file;
    int    code;
    string line;
    string first_field;
    string symbols;
    string phases;
    int    frame;

    file = $fopen({case_path, "/expected_tent.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/expected_tent.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      first_field = "";
      code = $sscanf(line, "%s", first_field);
      if (code != 1 || first_field == "" || first_field[0] == "#") continue;
      if (first_field == "segment") begin
        tent_segment_end.push_back(tent_symbols.size());
        continue;
      end
      code = $sscanf(line, "%d %s %s", frame, symbols, phases);
      if (code != 3 || symbols.len() != BLOCK_STEPS || phases.len() != BLOCK_STEPS) begin
        report_error({"bad expected_tent line: ", line});
        continue;
      end
      tent_symbols.push_back(symbols);
      tent_phases.push_back(phases);
      tent_expected_frame.push_back(frame);
    end
    tent_segment_end.push_back(tent_symbols.size());
    $fclose(file);
  endtask

  // a truth line's symbols packed as the block's bytes on the stream, byte 0 first and symbol 4j in its low bits
  task automatic load_truth();
    int    file;
    int    code;
    string line;
    string first_field;
    string symbols;
    int    segment;
    int    frame;
    int    value;
    int    search;
    logic [255:0] packet;

    file = $fopen({case_path, "/truth.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/truth.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      first_field = "";
      code = $sscanf(line, "%s", first_field);
      if (code != 1 || first_field == "" || first_field[0] == "#") continue;
      code = $sscanf(line, "%d %d %s", segment, frame, symbols);
      if (code != 3 || symbols.len() != BLOCK_STEPS) begin
        report_error({"bad truth line: ", line});
        continue;
      end
      packet = '0;
      for (int n = 0; n < BLOCK_STEPS; n++) begin
        value = symbols[n] - "0";
        if (value < 0 || value > 3) begin
          report_error({"bad truth line: ", line});
          break;
        end
        packet[248 - 8 * (n / 4) + 2 * (n % 4) +: 2] = 2'(value);
      end
      truth_segment.push_back(segment);
      truth_frame.push_back(frame);
      truth_packet.push_back(packet);
    end
    $fclose(file);

    // each expected block takes the next truth line of its segment and frame, since frame numbers wrap at 16
    search = 0;
    segment = 0;
    for (int index = 0; index < axis_expected.size(); index++) begin
      while (segment < axis_segment_end.size() - 1 && index >= axis_segment_end[segment]) segment++;
      axis_truth.push_back(-1);
      axis_truth_done.push_back(1'b0);
      for (int candidate = search; candidate < truth_packet.size(); candidate++) begin
        if (truth_segment[candidate] == segment && truth_frame[candidate] == axis_expected_frame[index]) begin
          axis_truth[index] = candidate;
          search = candidate + 1;
          break;
        end
      end
      if (axis_truth[index] < 0) begin
        report_error($sformatf("block %0d (frame %0d) of expected_axis.txt has no line in truth.txt", index,
                               axis_expected_frame[index]));
      end
    end
    if (axis_expected.size() == 0) begin
      report_error("no block to check against truth.txt");
    end
  endtask

  task automatic truth_compare(input logic [255:0] packet, input int index);
    int wrong;
    int first_wrong;
    int last_wrong;
    logic [255:0] sent;

    if (!truth_check || axis_truth[index] < 0) return;
    sent = truth_packet[axis_truth[index]];
    wrong = 0;
    first_wrong = -1;
    last_wrong = -1;
    for (int n = 0; n < BLOCK_STEPS; n++) begin
      if (packet[248 - 8 * (n / 4) + 2 * (n % 4) +: 2] !== sent[248 - 8 * (n / 4) + 2 * (n % 4) +: 2]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = n;
        last_wrong = n;
      end
    end
    axis_truth_done[index] = 1'b1;
    $display("truth: block %0d (frame %0d) has %0d of %0d symbols wrong", index, axis_expected_frame[index], wrong,
             BLOCK_STEPS);
    if (wrong != 0) begin
      truth_blocks_wrong++;
      report_error($sformatf("block %0d (frame %0d) differs from truth.txt in %0d symbols, from symbol %0d to %0d",
                             index, axis_expected_frame[index], wrong, first_wrong, last_wrong));
    end
  endtask

  task automatic load_status();
    int    file;
    int    code;
    int    value;
    string line;
    string name;

    status_blocks = -1;
    status_dropped = -1;
    status_alone = -1;
    status_long = -1;
    file = $fopen({case_path, "/expected_status.txt"}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/expected_status.txt"});
      finish_run();
    end
    while ($fgets(line, file) != 0) begin
      name = "";
      code = $sscanf(line, "%s %d", name, value);
      if (code != 2) continue;
      if (name == "BLOCKS") status_blocks = value;
      else if (name == "DROPPED") status_dropped = value;
      else if (name == "ALONE") status_alone = value;
      else if (name == "LONG") status_long = value;
    end
    $fclose(file);
    if (status_blocks < 0 || status_dropped < 0 || status_alone < 0 || status_long < 0) begin
      report_error("expected_status.txt lacks a counter");
    end
  endtask

  // ring master: the only driver of ring_in_* and ring_rst_n
  ring_op_t ring_queue[$];
  int       ring_ops_issued;
  int       ring_ops_done;
  longint   ring_cycle;
  logic [7:0] ring_expect_data[16];
  logic [7:0] ring_expect_mask[16];
  logic       ring_expect_frame[16];
  bit         ring_expect_care[16];
  bit         ring_expect_set[16];
  string      ring_expect_note[16];
  logic [7:0] ring_seen_data[16];
  logic [7:0] ring_history[64];
  logic [7:0] bank_control;
  logic [7:0] bank_scale;
  logic [7:0] bank_scratch;
  int         counter_expected[5];
  bit         counter_known;
  logic [7:0] ring_results[int];
  longint     ring_results_cycle[int];
  real        last_clk_rise;
  real        last_ring_rise;

  // self-test writes as served, and expected results
  int         mbist_writes_issued;
  int         mbist_writes_served;
  longint     mbist_served_cycle[$];
  longint     mbist_served_ring[$];
  int         mbist_write_result[$];
  bit         mbist_file_needed;
  int         take_to_open;
  int         take_to_status;
  logic [7:0] mbist_written[int];
  string      mbist_kind[int];
  logic [7:0] mbist_status[int];
  logic [15:0] mbist_signature[int];
  logic [7:0] mbist_control[int];
  bit         mbist_checked[int];
  longint     quiet_from;
  longint     quiet_until;
  longint     port_active_from[$];
  longint     port_active_until[$];
  bit         port_was_active;

  // lone fe_sof words that find the first cycle accepting fe_sof after a test
  int         probe_offset[$];
  longint     probe_cycle[$];
  int         probe_write;
  int         probe_dropped_before;
  int         probe_drops;
  int         first_open_low;
  int         first_open_high;

  // the ring master drives and samples on falling edges, where no output of the design changes
  task automatic ring_edge();
    int slot;
    @(negedge ring_clk);
    ring_cycle++;
    slot = int'(ring_cycle % 16);
    ring_seen_data[slot] = ring_out_data;
    ring_history[int'(ring_cycle % 64)] = ring_out_data;
    if (ring_expect_set[slot]) begin
      if (ring_out_frame !== ring_expect_frame[slot] ||
          (ring_expect_care[slot] &&
           (ring_out_data & ring_expect_mask[slot]) !== (ring_expect_data[slot] & ring_expect_mask[slot]))) begin
        report_error($sformatf("ring output in ring cycle %0d%s: frame %b data %02h, expected frame %b data %02h%s",
                               ring_cycle, ring_expect_note[slot], ring_out_frame, ring_out_data,
                               ring_expect_frame[slot], ring_expect_data[slot],
                               ring_expect_care[slot] ? "" : " (data not compared)"));
      end
    end else if (ring_rst_n === 1'b1 && $isunknown({ring_out_frame, ring_out_data})) begin
      report_error("ring output unknown");
    end
    ring_expect_set[slot] = 1'b0;
  endtask

  task automatic ring_expect(input longint at, input logic frame, input logic [7:0] data, input bit care);
    int slot;
    slot = int'(at % 16);
    ring_expect_set[slot] = 1'b1;
    ring_expect_frame[slot] = frame;
    ring_expect_data[slot] = data;
    ring_expect_mask[slot] = 8'hFF;
    ring_expect_care[slot] = care;
    ring_expect_note[slot] = "";
  endtask

  // one byte in, and what must come out two cycles later
  task automatic ring_tick(input logic frame, input logic [7:0] data,
                           input logic expect_frame, input logic [7:0] expect_data, input bit expect_care,
                           output longint driven_cycle);
    ring_edge();
    ring_in_frame <= frame;
    ring_in_data <= data;
    ring_expect(ring_cycle + 2, expect_frame, expect_data, expect_care);
    driven_cycle = ring_cycle;
  endtask

  task automatic ring_idle(input int cycles);
    longint driven;
    logic [7:0] junk;
    repeat (cycles) begin
      junk = 8'($urandom);
      ring_tick(1'b0, junk, 1'b0, junk, 1'b1, driven);
    end
  endtask

  function automatic bit register_expected(input logic [7:0] address, output logic [7:0] value);
    value = 8'h00;
    case (address)
      ADDRESS_ID: value = ID_VALUE;
      ADDRESS_CONTROL: value = bank_control;
      ADDRESS_SCALE: value = bank_scale;
      ADDRESS_SCRATCH: value = bank_scratch;
      ADDRESS_BLOCKS, ADDRESS_DROPPED, ADDRESS_ALONE, ADDRESS_LONG, ADDRESS_FIFO_DROPS: begin
        value = 8'(counter_expected[address - ADDRESS_BLOCKS]);
        return counter_known;
      end
      default: value = 8'h00;
    endcase
    return 1'b1;
  endfunction

  // a frame, with the returned frame checked byte by byte; cut_after 1 or 2 ends it early
  task automatic ring_frame(input logic [1:0] command, input logic [5:0] hop,
                            input logic [7:0] address, input logic [7:0] data, input int cut_after);
    longint     driven;
    bit         request;
    bit         served;
    bit         care;
    logic [7:0] first_out;
    logic [7:0] last_out;

    // the node sees a strobe right behind byte 0 before it sends byte 0 on
    request = command == COMMAND_WRITE || command == COMMAND_READ;
    first_out = {command, hop};
    if (request && cut_after != 1) begin
      first_out = hop == 6'd0 ? {COMMAND_SERVED, 6'd0} : {command, hop - 6'd1};
    end
    served = request && hop == 6'd0 && cut_after == 0;
    ring_tick(1'b1, {command, hop}, 1'b1, first_out, 1'b1, driven);
    if (cut_after == 1) return;

    ring_tick(1'b0, address, 1'b0, address, 1'b1, driven);
    if (cut_after == 2) return;

    last_out = data;
    care = 1'b1;
    if (served && command == COMMAND_READ) begin
      care = register_expected(address, last_out);
    end
    ring_tick(1'b0, data, 1'b0, last_out, care, driven);
    if (served && command == COMMAND_READ) begin
      ring_expect_note[int'((driven + 2) % 16)] = $sformatf(" (read of register %02h)", address);
    end

    if (served && command == COMMAND_WRITE) begin
      case (address)
        ADDRESS_CONTROL: bank_control = data;
        ADDRESS_SCALE: bank_scale = data;
        ADDRESS_SCRATCH: bank_scratch = data;
        default: ;
      endcase
    end
    ring_idle(3);
    if (served && command == COMMAND_READ && address >= ADDRESS_BLOCKS && address <= ADDRESS_FIFO_DROPS) begin
      $display("counter %02h reads %0d", address, ring_seen_data[int'((driven + 2) % 16)]);
    end
  endtask

  // reset held for some cycles, then released with a write to SCRATCH sampled at the first edge after
  task automatic ring_reset_cycle(input int cycles, input bit in_frame);
    longint driven;
    longint released;

    if (in_frame) begin
      ring_tick(1'b1, {COMMAND_READ, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
      ring_tick(1'b0, ADDRESS_SCRATCH, 1'b0, ADDRESS_SCRATCH, 1'b1, driven);
    end

    ring_edge();
    ring_rst_n <= 1'b0;
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'h00;
    for (int slot = 0; slot < 16; slot++) begin
      ring_expect_set[slot] = 1'b0;
    end
    repeat (cycles) begin
      ring_expect(ring_cycle + 1, 1'b0, 8'h00, 1'b1);
      ring_edge();
      ring_in_frame <= 1'($urandom);
      ring_in_data <= 8'($urandom);
    end

    // the frame sampled in the two cycles after the release is neither served nor forwarded
    ring_expect(ring_cycle + 1, 1'b0, 8'h00, 1'b1);
    ring_edge();
    released = ring_cycle;
    ring_rst_n <= 1'b1;
    ring_in_frame <= 1'b1;
    ring_in_data <= {COMMAND_WRITE, 6'd0};
    for (int offset = 1; offset < 4; offset++) begin
      ring_expect(released + 64'(offset), 1'b0, 8'h00, 1'b1);
    end
    bank_control = CONTROL_RESET;
    bank_scale = 8'h00;
    bank_scratch = 8'h00;
    ring_edge();
    ring_in_frame <= 1'b0;
    ring_in_data <= ADDRESS_SCRATCH;

    // its last byte comes after the window and passes as a byte outside frames
    ring_tick(1'b0, 8'hA5, 1'b0, 8'hA5, 1'b1, driven);
    ring_idle(3);
  endtask

  // a read whose data byte must match in the bits of mask, started at ring cycle start if that is not 0
  task automatic ring_check(input ring_op_t op);
    longint driven;
    int     slot;

    if (op.start != 0) begin
      if (ring_cycle + 1 > longint'(op.start)) begin
        report_error($sformatf("read of register %02h due in ring cycle %0d starts in ring cycle %0d", op.address,
                               op.start, ring_cycle + 1));
      end
      while (ring_cycle + 1 < longint'(op.start)) begin
        ring_idle(1);
      end
    end
    ring_tick(1'b1, {COMMAND_READ, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
    ring_tick(1'b0, op.address, 1'b0, op.address, 1'b1, driven);
    ring_tick(1'b0, 8'($urandom), 1'b0, op.data, 1'b1, driven);
    slot = int'((driven + 2) % 16);
    ring_expect_mask[slot] = op.mask;
    ring_expect_note[slot] = $sformatf(" (read of register %02h, bits %02h)", op.address, op.mask);

    // reads due at an exact edge follow each other without a gap
    if (op.start == 0) begin
      ring_idle(3);
    end
  endtask

  task automatic ring_poll(input ring_op_t op, output logic [7:0] value, output longint read_cycle);
    longint driven;
    ring_tick(1'b1, {COMMAND_READ, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
    ring_tick(1'b0, op.address, 1'b0, op.address, 1'b1, driven);
    ring_tick(1'b0, 8'($urandom), 1'b0, 8'h00, 1'b0, driven);
    read_cycle = cycle;
    ring_idle(3);
    value = ring_seen_data[int'((driven + 2) % 16)];
  endtask

  // MBIST_CONTROL written so that the node takes byte 2 at a rising ring_clk edge between
  // MBIST_PHASE_MIN_NS and MBIST_PHASE_MAX_NS after a rising clk edge. That edge and the next two
  // then stay at least 0.5 ns from a rising clk edge, so the cycle in which the core sees the start
  // is the same in every test whichever of them raises the request, and a core reset at the next
  // falling clk edge comes before the core can see it
  task automatic ring_mbist_write(input logic [7:0] value, input bit start_reads);
    longint driven;
    real    edge_time;
    real    offset;
    real    phase;

    forever begin
      edge_time = $realtime + 3.5 * RING_PERIOD_NS;
      offset = edge_time - last_clk_rise;
      phase = offset - period_ns * $floor(offset / period_ns);
      if (phase >= MBIST_PHASE_MIN_NS && phase <= MBIST_PHASE_MAX_NS) break;
      ring_idle(1);
    end
    ring_tick(1'b1, {COMMAND_WRITE, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
    ring_tick(1'b0, ADDRESS_MBIST_CONTROL, 1'b0, ADDRESS_MBIST_CONTROL, 1'b1, driven);
    ring_tick(1'b0, value, 1'b0, value, 1'b1, driven);
    @(posedge ring_clk);
    offset = $realtime - last_clk_rise;
    if (offset < MBIST_PHASE_MIN_NS - 0.01 || offset > MBIST_PHASE_MAX_NS + 0.01) begin
      report_error($sformatf("MBIST_CONTROL written %0.3f ns after a rising clk edge", offset));
    end
    mbist_served_cycle.push_back(cycle);
    mbist_served_ring.push_back(driven);
    mbist_writes_served++;
    if (start_reads) begin
      ring_start_reads(value);
    end else begin
      ring_idle(3);
    end
  endtask

  // MBIST_STATUS and MBIST_CONTROL read back to back from the cycle after the write of a start taken by an idle
  // core. The push that carries the answer loads MBIST_STATUS before the core raises its acknowledge, and the ring
  // side lowers the request two edges after its synchroniser first samples that acknowledge, so the status read
  // three edges before the first read with the start bit clear must already show the answer
  task automatic ring_start_reads(input logic [7:0] value);
    longint     driven;
    longint     data_cycle[2 * START_READ_PAIRS];
    logic [7:0] status;
    logic [7:0] control;
    bit         status_answered;
    bit         control_answered;
    string      reads;

    for (int index = 0; index < 2 * START_READ_PAIRS; index++) begin
      ring_tick(1'b1, {COMMAND_READ, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
      ring_tick(1'b0, index % 2 == 0 ? ADDRESS_MBIST_STATUS : ADDRESS_MBIST_CONTROL, 1'b0,
                index % 2 == 0 ? ADDRESS_MBIST_STATUS : ADDRESS_MBIST_CONTROL, 1'b1, driven);
      ring_tick(1'b0, 8'($urandom), 1'b0, 8'h00, 1'b0, driven);
      data_cycle[index] = driven + 2;
    end
    ring_idle(3);

    status_answered = 1'b0;
    control_answered = 1'b0;
    reads = "";
    for (int pair = 0; pair < START_READ_PAIRS; pair++) begin
      status = ring_history[int'(data_cycle[2 * pair] % 64)];
      control = ring_history[int'(data_cycle[2 * pair + 1] % 64)];
      reads = {reads, $sformatf(" %02h %02h", status, control)};
      if (!status[0] || status[7] || (status_answered && status != 8'h01)) begin
        report_error($sformatf("MBIST_STATUS reads %02h in read %0d after the start %02h, before the test", status,
                               pair, value));
      end
      status_answered = status_answered || status == 8'h01;
      if (control[7:1] !== {2'b00, value[5:1]} || (control_answered && control[0])) begin
        report_error($sformatf("MBIST_CONTROL reads %02h in read %0d after the start %02h", control, pair, value));
      end
      if (!control[0] && !control_answered && status != 8'h01) begin
        report_error($sformatf("MBIST_CONTROL reads %02h three ring_clk cycles after MBIST_STATUS read %02h: the start was answered before the status showed it",
                               control, status));
      end
      control_answered = control_answered || !control[0];
    end
    if (!control_answered) begin
      report_error($sformatf("MBIST_CONTROL bit 0 still set %0d ring_clk cycles after the start %02h",
                             6 * START_READ_PAIRS, value));
    end
    $display("start %02h: MBIST_STATUS and MBIST_CONTROL read%s", value, reads);
  endtask

  // CONTROL written so that it takes effect at the rising edge before ring cycle start + 4, then a ring reset from the
  // falling edge half a cycle after the next rising edge
  task automatic ring_race(input ring_op_t op);
    longint driven;
    while (ring_cycle + 1 < longint'(op.start)) begin
      ring_idle(1);
    end
    if (ring_cycle + 1 > longint'(op.start)) begin
      report_error($sformatf("write of CONTROL due in ring cycle %0d starts in ring cycle %0d", op.start,
                             ring_cycle + 1));
    end
    ring_tick(1'b1, {COMMAND_WRITE, 6'd0}, 1'b1, {COMMAND_SERVED, 6'd0}, 1'b1, driven);
    ring_tick(1'b0, ADDRESS_CONTROL, 1'b0, ADDRESS_CONTROL, 1'b1, driven);
    ring_tick(1'b0, op.data, 1'b0, op.data, 1'b1, driven);
    bank_control = op.data;
    ring_idle(2);
    ring_reset_cycle(int'(op.count), 1'b0);
  endtask

  task automatic ring_execute(input ring_op_t op);
    logic [7:0] value;
    longint     read_cycle;
    case (op.kind)
      OP_WRITE: ring_frame(COMMAND_WRITE, 6'd0, op.address, op.data, 0);
      OP_READ: ring_frame(COMMAND_READ, 6'd0, op.address, 8'($urandom), 0);
      OP_RAW: ring_frame(op.command, op.hop, op.address, op.data, 0);
      OP_CUT: ring_frame(op.command, op.hop, op.address, 8'h00, int'(op.count));
      OP_RESET: ring_reset_cycle(int'(op.count), 1'b0);
      OP_RESET_IN_FRAME: ring_reset_cycle(int'(op.count), 1'b1);
      OP_CHECK: ring_check(op);
      OP_POLL: begin
        ring_poll(op, value, read_cycle);
        ring_results[ring_ops_done + 1] = value;
        ring_results_cycle[ring_ops_done + 1] = read_cycle;
      end
      OP_MBIST: ring_mbist_write(op.data, op.count != 0);
      OP_RACE: ring_race(op);
      default: report_error("unknown ring operation");
    endcase
  endtask

  initial begin : ring_master
    ring_op_t op;
    ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    ring_cycle = 0;
    ring_ops_done = 0;
    ring_results.delete();
    ring_results_cycle.delete();
    bank_control = CONTROL_RESET;
    bank_scale = 8'h00;
    bank_scratch = 8'h00;
    counter_known = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      ring_expect_set[slot] = 1'b0;
      ring_expect_frame[slot] = 1'b0;
      ring_expect_data[slot] = 8'h00;
      ring_expect_mask[slot] = 8'hFF;
      ring_expect_care[slot] = 1'b0;
      ring_expect_note[slot] = "";
      ring_seen_data[slot] = 8'h00;
    end
    for (int index = 0; index < 5; index++) begin
      counter_expected[index] = 0;
    end
    forever begin
      if (ring_queue.size() != 0) begin
        op = ring_queue.pop_front();
        ring_execute(op);
        ring_ops_done++;
      end else if (ring_rst_n === 1'b1) begin
        ring_idle(1);
      end else begin
        ring_edge();
      end
    end
  end

  task automatic ring_push(input int kind, input logic [1:0] command, input logic [5:0] hop,
                           input logic [7:0] address, input logic [7:0] data, input int count);
    ring_op_t op;
    op.kind = 4'(kind);
    op.command = command;
    op.hop = hop;
    op.address = address;
    op.data = data;
    op.count = 16'(count);
    op.mask = 8'hFF;
    op.start = 0;
    ring_queue.push_back(op);
    ring_ops_issued++;
  endtask

  // a read checked against value in the bits of mask; returns its place in the queue
  function automatic int ring_push_check(input logic [7:0] address, input logic [7:0] value,
                                         input logic [7:0] mask, input longint start);
    ring_op_t op;
    op = '0;
    op.kind = 4'(OP_CHECK);
    op.address = address;
    op.data = value;
    op.mask = mask;
    op.start = 32'(start);
    ring_queue.push_back(op);
    ring_ops_issued++;
    return ring_ops_issued;
  endfunction

  function automatic int ring_push_poll(input logic [7:0] address);
    ring_op_t op;
    op = '0;
    op.kind = 4'(OP_POLL);
    op.address = address;
    ring_queue.push_back(op);
    ring_ops_issued++;
    return ring_ops_issued;
  endfunction

  task automatic ring_wait();
    while (ring_ops_done != ring_ops_issued) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_wait_for(input int ticket);
    while (ring_ops_done < ticket) begin
      @(negedge ring_clk);
    end
  endtask

  // a test from an idle core, timed from the edge that served the start
  task automatic self_test_idle(input int result, input longint written_cycle, input longint written_ring);
    int     ticket;
    int     edges_before;
    int     edges_after;
    longint first_read;
    logic [7:0] unused[7];

    quiet_from = written_cycle + 1;
    quiet_until = written_cycle + take_to_open;

    // in the middle of the test, with a start written that must be ignored
    while (cycle < written_cycle + MBIST_MIDDLE_CYCLES) begin
      @(negedge clk);
    end
    void'(ring_push_check(ADDRESS_MBIST_STATUS, 8'h01, 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE0, 8'h00, 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE1, 8'h00, 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_CONTROL, mbist_control[result], 8'hFF, 0));
    unused = '{8'h04, 8'h07, 8'h0C, 8'h15, 8'h20, 8'h81, 8'h88};
    foreach (unused[index]) begin
      void'(ring_push_check(unused[index], 8'h00, 8'hFF, 0));
    end
    ring_push(OP_WRITE, 0, 0, ADDRESS_MBIST_CONTROL, (mbist_written[result] ^ 8'h3E) | 8'h01, 0);
    void'(ring_push_check(ADDRESS_MBIST_CONTROL, mbist_control[result], 8'hFF, 0));
    ticket = ring_push_check(ADDRESS_MBIST_STATUS, 8'h01, 8'hFF, 0);
    ring_wait_for(ticket);

    // MBIST_STATUS must turn to done between two reads. The first leaves the node before the status can
    // load, take_to_status + 3 clk and a ring_clk after the write's edge. The second leaves after the
    // interface's bound of take_to_status + 5 clk and 3 ring_clk, counted from the edge after the write's
    edges_before = int'($floor(((take_to_status + 3) * period_ns + RING_PERIOD_NS) / RING_PERIOD_NS));
    edges_after = int'($floor(((take_to_status + 5) * period_ns + 4.0 * RING_PERIOD_NS) / RING_PERIOD_NS)) + 1;
    first_read = written_ring + edges_before - 3;
    while (ring_cycle < first_read - 12) begin
      @(negedge ring_clk);
    end
    void'(ring_push_check(ADDRESS_MBIST_STATUS, 8'h01, 8'hFF, first_read));
    void'(ring_push_check(ADDRESS_MBIST_STATUS, mbist_status[result], 8'hFF, first_read + edges_after - edges_before));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE0, mbist_signature[result][7:0], 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE1, mbist_signature[result][15:8], 8'hFF, 0));
    ticket = ring_push_check(ADDRESS_MBIST_CONTROL, mbist_control[result], 8'hFF, 0);
    ring_wait_for(ticket);
    $display("self-test %0d (MBIST_CONTROL %02h): status %02h signature %04h expected, done loaded between ring edges %0d and %0d after the write",
             result, mbist_written[result], mbist_status[result], mbist_signature[result], edges_before, edges_after);
  endtask

  function automatic bit ports_active_between(input longint first, input longint last);
    for (int index = port_active_from.size() - 1; index >= 0; index--) begin
      if (port_active_from[index] <= last &&
          (index >= port_active_until.size() || port_active_until[index] > first)) return 1'b1;
      if (port_active_from[index] < first) break;
    end
    return 1'b0;
  endfunction

  // polled until done, for a test that may wait for the core or meet a ring reset
  task automatic self_test_poll(input int result, input longint written_cycle, input bit traffic);
    int     ticket;
    logic [7:0] value;
    longint busy_seen;
    longint done_seen;
    longint quiet_first;
    longint quiet_last;

    if (traffic) begin
      if (axis_count == 0) begin
        report_error("no AXI4-Stream packet open when the start was written");
      end else begin
        $display("start written with %0d bytes of a packet transferred", axis_count);
      end
    end
    busy_seen = 0;
    forever begin
      ticket = ring_push_poll(ADDRESS_MBIST_STATUS);
      ring_wait_for(ticket);
      value = ring_results[ticket];
      if (value[1] && !value[0]) break;
      if (value[0]) busy_seen = ring_results_cycle[ticket];
      if (value[7] || (!value[0] && value != 8'h00)) begin
        report_error($sformatf("MBIST_STATUS reads %02h while a test waits or runs", value));
      end
      if (cycle - written_cycle > MBIST_POLL_LIMIT_CYCLES) begin
        report_error($sformatf("MBIST_STATUS still %02h %0d cycles after the start", value, cycle - written_cycle));
        break;
      end
      repeat (8) @(negedge ring_clk);
    end
    done_seen = ring_results_cycle[ticket];
    $display("self-test %0d (MBIST_CONTROL %02h): done seen %0d cycles after the write", result, mbist_written[result],
             done_seen - written_cycle);

    // the engines run from 3 cycles after the take until take_to_status cycles after it, and the status
    // loads a push later, so they ran between these two cycles, with a few cycles to spare on each side
    quiet_first = done_seen - take_to_status + 12;
    quiet_last = busy_seen - 30;
    if (busy_seen > written_cycle && ports_active_between(quiet_first, quiet_last)) begin
      report_error($sformatf("m_axis_tvalid or fe_tent_valid high between cycles %0d and %0d, while the test ran",
                             quiet_first, quiet_last));
    end
    void'(ring_push_check(ADDRESS_MBIST_STATUS, mbist_status[result], 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE0, mbist_signature[result][7:0], 8'hFF, 0));
    void'(ring_push_check(ADDRESS_MBIST_SIGNATURE1, mbist_signature[result][15:8], 8'hFF, 0));
    ticket = ring_push_check(ADDRESS_MBIST_CONTROL, mbist_control[result], 8'hFF, 0);
    ring_wait_for(ticket);
  endtask

  initial begin : self_test_checker
    int handled;
    int result;
    #1;
    handled = 0;
    forever begin
      wait (mbist_writes_served > handled);
      result = mbist_write_result[handled];
      handled++;
      if (result < 0) continue;
      if (mbist_kind[result] == "idle") begin
        self_test_idle(result, mbist_served_cycle[handled - 1], mbist_served_ring[handled - 1]);
      end else begin
        self_test_poll(result, mbist_served_cycle[handled - 1], mbist_kind[result] == "traffic");
      end
      mbist_checked[result] = 1'b1;
    end
  end

  // register and protocol checks, none of which changes a setting's effect
  task automatic ring_protocol_checks();
    logic [7:0] control_saved;
    logic [7:0] scale_saved;

    ring_push(OP_READ, 0, 0, ADDRESS_ID, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_wait();

    // unused bits of the settings read as written
    control_saved = bank_control;
    scale_saved = bank_scale;
    ring_push(OP_WRITE, 0, 0, ADDRESS_CONTROL, {5'b10110, control_saved[2:0]}, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_SCALE, {4'b0101, scale_saved[3:0]}, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_CONTROL, control_saved, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_SCALE, scale_saved, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);

    // scratch, read-only and unused addresses
    ring_push(OP_WRITE, 0, 0, ADDRESS_SCRATCH, 8'h5A, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_SCRATCH, 8'hC3, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_ID, 8'h12, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_ID, 0, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_BLOCKS, 8'hEE, 0);
    ring_push(OP_WRITE, 0, 0, ADDRESS_FIFO_DROPS, 8'h77, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_BLOCKS, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_FIFO_DROPS, 0, 0);
    ring_push(OP_READ, 0, 0, 8'h04, 0, 0);
    ring_push(OP_READ, 0, 0, 8'h15, 0, 0);
    ring_push(OP_READ, 0, 0, 8'h81, 0, 0);
    ring_push(OP_WRITE, 0, 0, 8'h20, 8'h77, 0);
    ring_push(OP_READ, 0, 0, 8'h20, 0, 0);

    // frames for other nodes pass with the hop count one lower
    ring_push(OP_RAW, COMMAND_READ, 6'd1, ADDRESS_ID, 8'h33, 0);
    ring_push(OP_RAW, COMMAND_WRITE, 6'd3, ADDRESS_SCRATCH, 8'h11, 0);
    ring_push(OP_RAW, COMMAND_READ, 6'd63, ADDRESS_SCRATCH, 8'h96, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);

    // idle and served frames pass unchanged
    ring_push(OP_RAW, COMMAND_IDLE, 6'd5, ADDRESS_SCRATCH, 8'h44, 0);
    ring_push(OP_RAW, COMMAND_SERVED, 6'd0, ADDRESS_SCRATCH, 8'h69, 0);
    ring_push(OP_RAW, COMMAND_SERVED, 6'd2, ADDRESS_CONTROL, 8'h00, 0);

    // a frame cut right after byte 0 passes as it came, one cut after byte 1 is marked served but not served
    ring_push(OP_CUT, COMMAND_WRITE, 6'd0, ADDRESS_SCRATCH, 0, 1);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_push(OP_CUT, COMMAND_READ, 6'd0, ADDRESS_ID, 0, 1);
    ring_push(OP_READ, 0, 0, ADDRESS_ID, 0, 0);
    ring_push(OP_CUT, COMMAND_WRITE, 6'd0, ADDRESS_SCRATCH, 0, 2);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_push(OP_CUT, COMMAND_READ, 6'd0, ADDRESS_CONTROL, 0, 2);
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_CUT, COMMAND_WRITE, 6'd4, ADDRESS_SCRATCH, 0, 2);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_wait();
  endtask

  task automatic ring_read_counters();
    ring_push(OP_READ, 0, 0, ADDRESS_BLOCKS, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_DROPPED, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_ALONE, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_LONG, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_FIFO_DROPS, 0, 0);
    ring_wait();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
  end

  // spans of cycles with m_axis_tvalid or fe_tent_valid high, for the checks of a polled test
  always @(posedge clk) begin
    logic active;
    active = monitors_on && rst_n === 1'b1 && (m_axis_tvalid !== 1'b0 || fe_tent_valid !== 1'b0);
    if (active && !port_was_active) port_active_from.push_back(cycle);
    if (!active && port_was_active) port_active_until.push_back(cycle);
    port_was_active = active;
  end

  // the ports stay quiet while a test from an idle core runs
  always @(posedge clk) begin
    if (monitors_on && rst_n === 1'b1 && cycle >= quiet_from && cycle < quiet_until &&
        (m_axis_tvalid !== 1'b0 || fe_tent_valid !== 1'b0)) begin
      report_error($sformatf("m_axis_tvalid %b fe_tent_valid %b while the self-test runs", m_axis_tvalid,
                             fe_tent_valid));
    end
  end

  // stream monitor
  int           axis_segment;
  int           axis_next;
  int           axis_count;
  int           axis_received_segment;
  int           axis_skipped_segment;
  logic [255:0] axis_packet;
  logic         last_rst_n;
  logic         last_tvalid;
  logic         last_transfer;
  logic [7:0]   last_tdata;
  logic         last_tlast;
  longint       last_activity;

  function automatic bit packet_matches(input logic [255:0] packet, input int index);
    return packet === axis_expected[index];
  endfunction

  task automatic axis_packet_done();
    int found;
    int first_difference;
    int segment_end;

    if (race_frames) begin
      race_blocks++;
      return;
    end
    segment_end = axis_segment_end[axis_segment];
    found = -1;
    for (int index = axis_next; index < segment_end; index++) begin
      if (packet_matches(axis_packet, index)) begin
        found = index;
        break;
      end
    end
    if (found >= 0) begin
      truth_compare(axis_packet, found);
    end else if (axis_next < segment_end) begin
      truth_compare(axis_packet, axis_next);
    end
    if (found == axis_next) begin
      axis_next++;
      axis_received_segment++;
    end else if (found > axis_next && backpressure_seen) begin
      axis_skipped_segment += found - axis_next;
      axis_received_segment++;
      $display("blocks %0d to %0d missing, block of frame %0d received at cycle %0d",
               axis_next, found - 1, axis_expected_frame[found], cycle);
      axis_next = found + 1;
    end else if (found > axis_next) begin
      report_error($sformatf("block of frame %0d received while blocks %0d to %0d are missing without backpressure",
                             axis_expected_frame[found], axis_next, found - 1));
      axis_next = found + 1;
    end else if (axis_next >= segment_end) begin
      report_error($sformatf("extra packet %064h after the expected blocks", axis_packet));
    end else begin
      first_difference = 0;
      while (first_difference < BLOCK_BYTES - 1 &&
             axis_packet[255 - 8 * first_difference -: 8] === axis_expected[axis_next][255 - 8 * first_difference -: 8]) begin
        first_difference++;
      end
      report_error($sformatf("block %0d (frame %0d) byte %0d is %02h, expected %02h; got %064h expected %064h",
                             axis_next, axis_expected_frame[axis_next], first_difference,
                             axis_packet[255 - 8 * first_difference -: 8],
                             axis_expected[axis_next][255 - 8 * first_difference -: 8],
                             axis_packet, axis_expected[axis_next]));
      axis_next++;
    end
  endtask

  // the monitors run at the rising edge and see every output as it was in the cycle that ends there
  always @(posedge clk) begin
    logic transfer;

    transfer = 1'b0;
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        if (last_rst_n === 1'b1 && !final_phase) begin
          // the receiver shares the reset: the open packet is abandoned
          $display("core reset at cycle %0d: %0d of %0d blocks received, a packet of %0d bytes abandoned", cycle,
                   axis_received_segment, axis_segment_end[axis_segment] - axis_next + axis_received_segment +
                   axis_skipped_segment, axis_count);
          if (axis_segment + 1 < axis_segment_end.size()) begin
            axis_segment++;
            axis_next = axis_segment_end[axis_segment - 1];
          end else begin
            report_error("core reset without a segment in expected_axis.txt");
          end
          axis_received_segment = 0;
          axis_skipped_segment = 0;
        end
        axis_count = 0;
        if (last_rst_n !== 1'b1 && m_axis_tvalid !== 1'b0) begin
          report_error("m_axis_tvalid is not low during the core reset");
        end
      end else begin
        if ($isunknown(m_axis_tvalid)) begin
          report_error("m_axis_tvalid unknown");
        end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast})) begin
          report_error("m_axis_tdata or m_axis_tlast unknown while valid");
        end
        if (m_axis_tvalid === 1'b1 && words_since_reset < FRAME_WORDS) begin
          report_error($sformatf("m_axis_tvalid high after only %0d words since the reset", words_since_reset));
        end

        // a byte once offered stays until it transfers
        if (last_rst_n === 1'b1 && last_tvalid === 1'b1 && !last_transfer) begin
          if (m_axis_tvalid !== 1'b1) begin
            report_error("m_axis_tvalid fell before the byte transferred");
          end else if (m_axis_tdata !== last_tdata || m_axis_tlast !== last_tlast) begin
            report_error($sformatf("offered byte changed from %02h/%b to %02h/%b before it transferred",
                                   last_tdata, last_tlast, m_axis_tdata, m_axis_tlast));
          end
        end

        transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
        if (transfer) begin
          last_activity = cycle;
          axis_packet[255 - 8 * axis_count -: 8] = m_axis_tdata;
          axis_count++;
          if (m_axis_tlast && axis_count != BLOCK_BYTES) begin
            report_error($sformatf("m_axis_tlast on byte %0d of a packet", axis_count));
            axis_count = 0;
          end else if (axis_count == BLOCK_BYTES) begin
            if (!m_axis_tlast) begin
              report_error("no m_axis_tlast on byte 32 of a packet");
            end
            axis_packet_done();
            axis_count = 0;
          end
        end
      end
    end
    last_rst_n = rst_n;
    last_tvalid = m_axis_tvalid;
    last_transfer = transfer;
    last_tdata = m_axis_tdata;
    last_tlast = m_axis_tlast;

    // tready for the next cycle
    if (cycle + 1 < tready_low_until) begin
      m_axis_tready <= 1'b0;
    end else if (tready_mode == TREADY_RANDOM) begin
      m_axis_tready <= ($urandom % 100) < tready_percent;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // tentative decision monitor
  int     tent_segment;
  int     tent_next;
  int     tent_step;
  int     tent_blocks_done;
  int     tent_block_differs;
  int     step_cycles_max;
  int     step_blocks_measured;
  longint tent_last_cycle;
  longint tent_last_activity;
  logic   last_rst_n_tent;
  bit     reset_fallen;

  always @(posedge clk) begin
    int expected_symbol;
    int expected_phase;
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        reset_fallen = reset_fallen || last_rst_n_tent === 1'b1;
        if (last_rst_n_tent === 1'b1 && !final_phase) begin
          // every tentative block listed before a reset has come out by then
          if (tent_step != 0 || tent_next != tent_segment_end[tent_segment]) begin
            report_error($sformatf("core reset with tentative block %0d at pulse %0d, %0d blocks listed before it",
                                   tent_next, tent_step, tent_segment_end[tent_segment]));
          end
          if (tent_segment + 1 < tent_segment_end.size()) begin
            tent_segment++;
            tent_next = tent_segment_end[tent_segment - 1];
          end else begin
            report_error("core reset without a segment in expected_tent.txt");
          end
        end
        tent_step = 0;
        if (last_rst_n_tent !== 1'b1 && fe_tent_valid !== 1'b0) begin
          report_error("fe_tent_valid is not low during the core reset");
        end
      end else if ($isunknown(fe_tent_valid)) begin
        report_error("fe_tent_valid unknown");
      end else if (!fe_tent_valid) begin
        // No block can have been detected since the reset, so the cleared trellis still drives the outputs. The
        // reset at the start has no falling edge, and flops behind a closed clock gate miss it in simulation.
        if (reset_fallen && words_since_reset < FRAME_WORDS &&
            {fe_tent_first, fe_tent_frame, fe_tent_phase, fe_tent_symbol} !== '0) begin
          report_error($sformatf("fe_tent_first %b frame %0d phase %0d symbol %0d after only %0d words since the reset",
                                 fe_tent_first, fe_tent_frame, fe_tent_phase, fe_tent_symbol, words_since_reset));
        end
      end else begin
        tent_last_activity = cycle;
        if (words_since_reset < FRAME_WORDS) begin
          report_error($sformatf("fe_tent_valid high after only %0d words since the reset", words_since_reset));
        end
        if (race_frames) begin
          race_pulses++;
        end else begin
          if (fe_tent_first === 1'b1 && tent_step != 0) begin
            report_error($sformatf("block %0d ended after %0d pulses", tent_next, tent_step));
            tent_next++;
            tent_step = 0;
          end
          if (tent_next >= tent_segment_end[tent_segment]) begin
            report_error($sformatf("extra tentative pulse: frame %0d symbol %0d phase %0d first %b",
                                   fe_tent_frame, fe_tent_symbol, fe_tent_phase, fe_tent_first));
          end else begin
            expected_symbol = hex_value(tent_symbols[tent_next][tent_step]);
            expected_phase = hex_value(tent_phases[tent_next][tent_step]);
            if (tent_step == 0) begin
              tent_block_differs = 0;
            end

            // the first differing pulse of a block is an error and the others are counted, so that one wrong
            // block does not use up the error limit before its bytes come out
            if (fe_tent_first !== (tent_step == 0) ||
                fe_tent_frame !== 4'(tent_expected_frame[tent_next]) ||
                fe_tent_symbol !== 2'(expected_symbol) ||
                fe_tent_phase !== 4'(expected_phase)) begin
              if (tent_block_differs == 0) begin
                report_error($sformatf("tentative pulse %0d of block %0d: first %b frame %0d symbol %0d phase %0d, expected first %b frame %0d symbol %0d phase %0d",
                                       tent_step, tent_next, fe_tent_first, fe_tent_frame, fe_tent_symbol, fe_tent_phase,
                                       tent_step == 0, tent_expected_frame[tent_next] % 16, expected_symbol, expected_phase));
              end
              tent_block_differs++;
            end
            if (tent_step != 0) begin
              if (int'(cycle - tent_last_cycle) > step_cycles_max) begin
                step_cycles_max = int'(cycle - tent_last_cycle);
              end
            end
            tent_last_cycle = cycle;
            tent_step++;
            if (tent_step == BLOCK_STEPS) begin
              if (tent_block_differs != 0) begin
                $display("tentative block %0d: %0d of %0d pulses differ", tent_next, tent_block_differs, BLOCK_STEPS);
              end
              tent_step = 0;
              tent_next++;
              tent_blocks_done++;
              step_blocks_measured++;
            end
          end
        end
      end
    end
    last_rst_n_tent = rst_n;
  end


  // front-end driving
  bit release_pending;
  longint last_word_cycle;

  task automatic drive_cycle(input bit valid, input bit sof, input logic [47:0] sample);
    @(negedge clk);
    if (release_pending) begin
      rst_n <= 1'b1;
      release_pending = 1'b0;
    end
    if (valid) begin
      fe_valid <= 1'b1;
      fe_sof <= sof;
      fe_sample <= sample;
    end else begin
      fe_valid <= 1'b0;
      fe_sof <= junk_inputs ? 1'($urandom) : 1'b0;
      fe_sample <= junk_inputs ? {16'($urandom), 32'($urandom)} : 48'h0;
    end
  endtask

  task automatic drive_word(input int gap, input bit sof, input logic [47:0] sample);
    repeat (gap) drive_cycle(1'b0, 1'b0, 48'h0);
    drive_cycle(1'b1, sof, sample);
    if (cycle - last_word_cycle < WORD_SPACING) begin
      report_error($sformatf("stimulus word %0d cycles after the previous one", cycle - last_word_cycle));
    end
    last_word_cycle = cycle;
    words_since_reset <= words_since_reset + 1;
  endtask

  // reset held for some cycles; words sent during it must be ignored
  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_now(cycles);
  endtask

  task automatic core_reset_now(input int cycles);
    probe_drops = 0;
    rst_n <= 1'b0;
    fe_valid <= 1'b0;
    words_since_reset <= 0;
    for (int index = 1; index < cycles; index++) begin
      if (junk_inputs && index % 6 == 0 && cycles - index > WORD_SPACING) begin
        drive_cycle(1'b1, 1'b1, {16'($urandom), 32'($urandom)});
      end else begin
        drive_cycle(1'b0, 1'b0, 48'h0);
      end
    end
    release_pending = 1'b1;
  endtask

  // a word with fe_sof that must be ignored, the first one in the first cycle after the release
  task automatic first_cycle_word();
    drive_cycle(1'b1, 1'b1, {16'($urandom), 32'($urandom)});
    last_word_cycle = cycle;
  endtask

  // self-test events of the stream
  task automatic stream_until_served();
    while (mbist_writes_served < mbist_writes_issued) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
  endtask

  task automatic stream_until_done(input int ticket);
    while (ring_ops_done < ticket) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
  endtask

  // the next drive_cycle falls in the given cycle
  task automatic stream_align(input longint target, input string what);
    if (cycle + 1 > target) begin
      report_error($sformatf("%s is due in cycle %0d, and the stream is at cycle %0d", what, target, cycle + 1));
    end
    while (cycle + 1 < target) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
  endtask

  function automatic int window_low();
    return take_to_open + 1;
  endfunction

  // the interface leaves open whether the start counts from the edge that takes byte 2 or the next one
  function automatic int window_high();
    return take_to_open + 3 + int'($ceil(RING_PERIOD_NS / period_ns));
  endfunction

  task automatic first_open(output int offset);
    if (first_open_low != first_open_high) begin
      report_error($sformatf("the first cycle that accepts fe_sof after a test is not known: between %0d and %0d",
                             first_open_low, first_open_high));
    end
    offset = first_open_high;
  endtask

  task automatic send_probe(input int offset, input int relative);
    int ticket;
    int first;
    if (mbist_writes_issued == 0) begin
      report_error("probe before any write of MBIST_CONTROL");
      return;
    end
    stream_until_served();
    if (probe_write != mbist_writes_issued) begin
      probe_write = mbist_writes_issued;
      probe_offset.delete();
      probe_cycle.delete();
      ticket = ring_push_poll(ADDRESS_DROPPED);
      stream_until_done(ticket);
      probe_dropped_before = int'(ring_results[ticket]);
    end
    if (relative) begin
      first_open(first);
      offset += first;
    end
    stream_align(mbist_served_cycle[$] + offset, $sformatf("probe at write + %0d", offset));
    drive_word(0, 1'b1, {16'($urandom), 32'($urandom)});
    probe_offset.push_back(offset);
    probe_cycle.push_back(cycle);
  endtask

  // DROPPED counts the probes that were accepted, which are the last ones of the test
  task automatic probe_outcome();
    int ticket;
    int accepted;
    int count;
    bit taken;

    count = probe_offset.size();
    while (cycle < probe_cycle[$] + PROBE_SETTLE_CYCLES) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
    ticket = ring_push_poll(ADDRESS_DROPPED);
    stream_until_done(ticket);
    accepted = (int'(ring_results[ticket]) - probe_dropped_before) & 255;
    if (accepted > count) begin
      report_error($sformatf("DROPPED rose by %0d for %0d probes", accepted, count));
      accepted = count;
    end
    for (int index = 0; index < count; index++) begin
      taken = index >= count - accepted;
      if (taken && probe_offset[index] < first_open_high) first_open_high = probe_offset[index];
      if (!taken && probe_offset[index] + 1 > first_open_low) first_open_low = probe_offset[index] + 1;
      if (taken && probe_offset[index] < window_low()) begin
        report_error($sformatf("fe_sof accepted at write + %0d, before the test can have ended", probe_offset[index]));
      end
      if (!taken && probe_offset[index] > window_high()) begin
        report_error($sformatf("fe_sof ignored at write + %0d, after the test must have ended", probe_offset[index]));
      end
    end
    if (first_open_low > first_open_high) begin
      report_error($sformatf("probes disagree: fe_sof accepted from write + %0d but ignored at write + %0d",
                             first_open_high, first_open_low - 1));
    end
    $display("probes at write + %0d to %0d: %0d of %0d accepted; first accepting cycle write + %0d to %0d", probe_offset[0],
             probe_offset[$], accepted, count, first_open_low, first_open_high);
    probe_drops += accepted;
    probe_offset.delete();
    probe_cycle.delete();
  endtask

  task automatic mbist_done(input int result);
    if (!mbist_checked.exists(result)) begin
      report_error($sformatf("no result %0d in expected_mbist.txt", result));
      return;
    end
    while (!mbist_checked[result]) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
    if (probe_offset.size() != 0) begin
      probe_outcome();
    end
  endtask

  task automatic mbist_start(input logic [7:0] value, input int result);
    if (result >= 0 && (!mbist_written.exists(result) || mbist_written[result] !== value)) begin
      report_error($sformatf("MBIST_CONTROL write %02h does not match result %0d of expected_mbist.txt", value, result));
    end
    ring_push(OP_MBIST, 0, 0, ADDRESS_MBIST_CONTROL, value, int'(result >= 0 && mbist_kind[result] == "idle"));
    mbist_write_result.push_back(result);
    mbist_writes_issued++;
  endtask

  // the core reset falls at the first falling clk edge after the edge that served the write
  task automatic start_reset(input int cycles);
    wait (mbist_writes_served == mbist_writes_issued);
    @(negedge clk);
    if (cycle != mbist_served_cycle[$]) begin
      report_error($sformatf("core reset %0d cycles after the write of MBIST_CONTROL", cycle - mbist_served_cycle[$]));
    end
    core_reset_now(cycles);
  endtask

  task automatic run_stimulus();
    int next_word;
    int first;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") begin
        drive_word(stimulus_first[line], stimulus_second[line] != 0, stimulus_word[line]);
      end else if (stimulus_kind[line] == "C") begin
        ring_push(OP_WRITE, 0, 0, 8'(stimulus_first[line]), 8'(stimulus_second[line]), 0);
      end else if (stimulus_text[line] == "core_reset" || stimulus_text[line] == "start_reset") begin
        if (stimulus_text[line] == "start_reset") begin
          start_reset(stimulus_first[line]);
        end else begin
          core_reset(stimulus_first[line]);
        end
        next_word = -1;
        for (int ahead = line + 1; ahead < stimulus_kind.size(); ahead++) begin
          if (stimulus_kind[ahead] == "W") begin
            next_word = ahead;
            break;
          end
        end
        if (next_word < 0 || stimulus_first[next_word] >= WORD_SPACING) begin
          first_cycle_word();
          if (next_word >= 0) begin
            stimulus_first[next_word] = stimulus_first[next_word] - 1;
          end
        end else if (stimulus_first[next_word] != 0) begin
          $display("no word in the first cycle after the core reset: the next comes after %0d cycles",
                   stimulus_first[next_word]);
        end
      end else if (stimulus_text[line] == "ring_reset") begin
        ring_push(OP_RESET, 0, 0, 0, 0, stimulus_first[line]);
      end else if (stimulus_text[line] == "tready_ready") begin
        tready_mode <= TREADY_READY;
        tready_low_until <= 0;
      end else if (stimulus_text[line] == "tready_random") begin
        tready_mode <= TREADY_RANDOM;
        tready_percent <= stimulus_first[line];
        tready_low_until <= 0;
      end else if (stimulus_text[line] == "tready_low") begin
        tready_low_until <= cycle + stimulus_first[line];
        backpressure_seen <= 1'b1;
      end else if (stimulus_text[line] == "idle") begin
        repeat (stimulus_first[line]) drive_cycle(1'b0, 1'b0, 48'h0);
      end else if (stimulus_text[line] == "mbist") begin
        mbist_start(8'(stimulus_first[line]), stimulus_second[line]);
      end else if (stimulus_text[line] == "probe") begin
        send_probe(stimulus_first[line], stimulus_second[line]);
      end else if (stimulus_text[line] == "after_test") begin
        stream_until_served();
        first_open(first);
        stream_align(mbist_served_cycle[$] + first, "the first word after the test");
      end else if (stimulus_text[line] == "read") begin
        void'(ring_push_check(8'(stimulus_first[line]), 8'(stimulus_second[line]), stimulus_word[line][7:0], 0));
      end else if (stimulus_text[line] == "ring_wait") begin
        stream_until_done(ring_ops_issued);
      end else if (stimulus_text[line] == "mbist_done") begin
        mbist_done(stimulus_first[line]);
      end
    end
  endtask

  // A write of CONTROL reaches the holding flops only at a rising ring_clk edge after the one at which it takes
  // effect, and the pull acknowledges one ring_clk cycle after that copy. A write that takes effect one edge before
  // the last rising edge ahead of a ring reset can therefore be copied only at that last edge, the reset comes
  // before the acknowledge of such a copy, and the core must get the reset values. The core reset before each trial
  // is released at one phase of ring_clk, so that its pull copies at the same edge every time, and the write steps
  // across the edges around it. The pull's request rises 33 clk cycles after the release and the copy comes at the
  // third rising ring_clk edge after that, edge 10 with a clk period of 6.25 ns and edge 11 with 7.246 ns.
  task automatic pull_race(input int edge_index);
    ring_op_t   op;
    int         ticket;
    longint     released_ring;
    longint     last_word;
    real        offset;
    real        phase;
    logic [7:0] settings;

    ring_wait();
    settings = bank_control;
    @(negedge clk);
    rst_n <= 1'b0;
    fe_valid <= 1'b0;
    words_since_reset <= 0;
    repeat (RACE_RESET_CYCLES) drive_cycle(1'b0, 1'b0, 48'h0);
    forever begin
      offset = $realtime + period_ns - last_ring_rise;
      phase = offset - RING_PERIOD_NS * $floor(offset / RING_PERIOD_NS);
      if (phase >= RACE_PHASE_MIN_NS && phase <= RACE_PHASE_MAX_NS) break;
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
    release_pending = 1'b1;
    drive_cycle(1'b0, 1'b0, 48'h0);
    released_ring = ring_cycle;

    // byte 2 goes out at ring cycle start + 2, and the write takes effect at the rising edge after the next
    op = '0;
    op.kind = 4'(OP_RACE);
    op.data = settings ^ 8'h01;
    op.count = 16'(RACE_RESET_CYCLES);
    op.start = 32'(released_ring + edge_index - 3);
    ring_queue.push_back(op);
    ring_ops_issued++;
    ticket = ring_ops_issued;
    stream_until_done(ticket);
    repeat (RACE_SETTLE_CYCLES) drive_cycle(1'b0, 1'b0, 48'h0);

    // one frame and no fe_sof after it, so its block is detected alone
    race_blocks = 0;
    race_pulses = 0;
    drive_word(0, 1'b1, {16'($urandom), 32'($urandom)});
    repeat (FRAME_WORDS - 1) drive_word(WORD_SPACING - 1, 1'b0, {16'($urandom), 32'($urandom)});
    last_word = cycle;
    while (race_blocks == 0 && cycle < last_word + RACE_DETECT_CYCLES) begin
      drive_cycle(1'b0, 1'b0, 48'h0);
    end
    if (race_blocks == 0) begin
      report_error($sformatf("pull race with the write at ring edge %0d after the release: no block from its frame",
                             edge_index));
    end else if (race_pulses != (settings[0] ? BLOCK_STEPS : 0)) begin
      report_error($sformatf("pull race with the write at ring edge %0d after the release: %0d tentative pulses with CONTROL %02h: the core took the write of %02h, although the ring reset came before any acknowledge of a copy that holds it",
                             edge_index, race_pulses, settings, op.data));
    end
    $display("pull race with the write at ring edge %0d after the release: %0d tentative pulses", edge_index,
             race_pulses);
  endtask

  // watchdog
  longint watchdog_cycles;

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) begin
      @(negedge clk);
    end
    report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  task automatic drain();
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (axis_segment == axis_segment_end.size() - 1 && axis_next == axis_segment_end[axis_segment] &&
          tent_segment == tent_segment_end.size() - 1 && tent_next == tent_segment_end[tent_segment] &&
          axis_count == 0 && tent_step == 0) begin
        break;
      end
      if (cycle - start > DRAIN_QUIET_CYCLES && cycle - last_activity > DRAIN_QUIET_CYCLES &&
          cycle - tent_last_activity > DRAIN_QUIET_CYCLES) begin
        break;
      end
    end
  endtask

  task automatic final_checks();
    int missing;
    int tent_missing;
    int last_segment_size;

    missing = axis_segment_end[axis_segment] - axis_next + axis_skipped_segment;
    if (axis_segment != axis_segment_end.size() - 1) begin
      report_error("fewer core resets than segments in expected_axis.txt");
    end
    if (axis_count != 0) begin
      report_error($sformatf("packet of %0d bytes left open at the end", axis_count));
    end
    if (missing != 0 && !backpressure_seen) begin
      report_error($sformatf("%0d blocks never arrived, from block %0d (frame %0d)", missing, axis_next,
                             axis_next < axis_expected.size() ? axis_expected_frame[axis_next] : -1));
    end
    tent_missing = tent_segment_end[tent_segment] - tent_next;
    if (tent_segment != tent_segment_end.size() - 1) begin
      report_error("fewer core resets than segments in expected_tent.txt");
    end
    if (tent_missing != 0 || tent_step != 0) begin
      report_error($sformatf("%0d tentative blocks missing, block %0d has %0d of its pulses", tent_missing,
                             tent_next, tent_step));
    end
    $display("blocks received %0d, missing %0d; tentative blocks %0d", axis_received_segment, missing,
             tent_blocks_done);
    if (truth_check) begin
      for (int index = 0; index < axis_expected.size(); index++) begin
        if (axis_truth[index] >= 0 && !axis_truth_done[index]) begin
          report_error($sformatf("block %0d (frame %0d) never came out to be checked against truth.txt", index,
                                 axis_expected_frame[index]));
        end
      end
      $display("truth: %0d blocks wrong", truth_blocks_wrong);
    end

    // counters over the ring, once the last push has settled
    repeat (200) @(negedge clk);
    counter_expected[0] = (status_blocks - missing) % 256;
    counter_expected[1] = (status_dropped + probe_drops) % 256;
    counter_expected[2] = status_alone % 256;
    counter_expected[3] = status_long % 256;
    counter_expected[4] = missing % 256;
    counter_known = 1'b1;
    last_segment_size = axis_segment_end[axis_segment] - (axis_segment == 0 ? 0 : axis_segment_end[axis_segment - 1]);
    if (status_blocks != last_segment_size) begin
      report_error($sformatf("expected_status.txt gives BLOCKS %0d for a last segment of %0d blocks", status_blocks,
                             last_segment_size));
    end
    ring_read_counters();
  endtask

  initial begin : main
    error_count = 0;
    cycle = 0;
    rst_n = 1'b0;
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    fe_sample = 48'h0;
    m_axis_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    monitors_on = 1'b0;
    final_phase = 1'b0;
    race_frames = 1'b0;
    race_blocks = 0;
    race_pulses = 0;
    backpressure_seen = 1'b0;
    words_since_reset = 0;
    tready_mode = TREADY_READY;
    tready_percent = 100;
    tready_low_until = 0;
    ring_ops_issued = 0;
    release_pending = 1'b0;
    last_word_cycle = -100;
    last_activity = 0;
    tent_last_activity = 0;
    watchdog_cycles = 0;
    axis_segment = 0;
    axis_next = 0;
    axis_count = 0;
    axis_received_segment = 0;
    axis_skipped_segment = 0;
    axis_packet = '0;
    tent_segment = 0;
    tent_next = 0;
    tent_step = 0;
    tent_blocks_done = 0;
    tent_block_differs = 0;
    step_cycles_max = 0;
    step_blocks_measured = 0;
    tent_last_cycle = 0;
    last_rst_n = 1'b0;
    last_rst_n_tent = 1'b0;
    reset_fallen = 1'b0;
    last_tvalid = 1'b0;
    last_transfer = 1'b0;
    last_tdata = 8'h00;
    last_tlast = 1'b0;
    last_clk_rise = 0.0;
    last_ring_rise = 0.0;
    mbist_writes_issued = 0;
    mbist_writes_served = 0;
    mbist_file_needed = 1'b0;
    take_to_open = 0;
    take_to_status = 0;
    quiet_from = 0;
    quiet_until = 0;
    port_was_active = 1'b0;
    probe_write = 0;
    probe_dropped_before = 0;
    probe_drops = 0;
    first_open_low = 0;
    first_open_high = 1 << 30;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      report_error("no +case given");
      finish_run();
    end
    if (!$value$plusargs("cases=%s", case_path)) begin
      case_path = "tests/cases";
    end
    case_path = {case_path, "/", case_name};
    junk_inputs = case_name != "workload";
    load_stimulus();
    load_axis();
    load_tent();
    load_status();
    truth_check = $test$plusargs("truth");
    truth_blocks_wrong = 0;
    if (truth_check) begin
      load_truth();
    end
    if (mbist_file_needed) begin
      load_mbist();
    end
    $display("case %s: %0d stimulus lines, %0d blocks, %0d tentative blocks, %0d segments", case_name,
             stimulus_kind.size(), axis_expected.size(), tent_symbols.size(), axis_segment_end.size());
    if (axis_segment_end.size() != tent_segment_end.size()) begin
      report_error("expected_axis.txt and expected_tent.txt differ in segments");
    end

    watchdog_cycles = 30000;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") watchdog_cycles += stimulus_first[line] + 1;
      if (stimulus_text[line] == "core_reset") watchdog_cycles += stimulus_first[line] + 8;
      if (stimulus_text[line] == "ring_reset") watchdog_cycles += 4 * stimulus_first[line] + 64;
      if (stimulus_text[line] == "tready_low") watchdog_cycles += stimulus_first[line];
      if (stimulus_text[line] == "idle") watchdog_cycles += stimulus_first[line];
      if (stimulus_text[line] == "start_reset") watchdog_cycles += stimulus_first[line] + 8;
      if (stimulus_text[line] == "mbist") watchdog_cycles += 12000;
    end
    if (case_name == "ring_reset") begin
      watchdog_cycles += (RACE_LAST_EDGE - RACE_FIRST_EDGE + 1) * RACE_TRIAL_CYCLES;
    end

    // both resets, the core released first with a word in its first cycle
    repeat (4) @(negedge clk);
    monitors_on <= 1'b1;
    repeat (8) @(negedge clk);
    // the first pull waits 31 cycles after the release, so these words come before it completes
    release_pending = 1'b1;
    first_cycle_word();
    repeat (2) begin
      repeat (9) drive_cycle(1'b0, 1'b0, 48'h0);
      first_cycle_word();
    end
    repeat (12) drive_cycle(1'b0, 1'b0, 48'h0);
    ring_push(OP_RESET, 0, 0, 0, 0, 2);
    ring_wait();

    counter_known = 1'b1;
    ring_protocol_checks();
    ring_read_counters();
    counter_known = 1'b0;

    run_stimulus();
    $display("stimulus done at cycle %0d", cycle);
    drive_cycle(1'b0, 1'b0, 48'h0);
    drain();
    final_checks();

    // the bank after the run, then the protocol again with known counters
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_wait();
    ring_protocol_checks();

    // a ring reset inside a frame returns the bank to its reset values, and the counters read 0 until a change
    ring_push(OP_RESET_IN_FRAME, 0, 0, 0, 0, 3);
    ring_wait();
    for (int index = 0; index < 5; index++) begin
      counter_expected[index] = 0;
    end
    ring_push(OP_READ, 0, 0, ADDRESS_ID, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_wait();
    ring_read_counters();
    ring_push(OP_WRITE, 0, 0, ADDRESS_SCRATCH, 8'h3C, 0);
    ring_wait();

    // a last core reset, which leaves the bank as it is
    final_phase <= 1'b1;
    core_reset(20);
    first_cycle_word();
    repeat (300) drive_cycle(1'b0, 1'b0, 48'h0);
    ring_read_counters();
    ring_push(OP_READ, 0, 0, ADDRESS_CONTROL, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCALE, 0, 0);
    ring_push(OP_READ, 0, 0, ADDRESS_SCRATCH, 0, 0);
    ring_wait();

    // settings pulls against ring resets, with the blocks counted and not compared
    if (case_name == "ring_reset") begin
      race_frames = 1'b1;
      for (int edge_index = RACE_FIRST_EDGE; edge_index <= RACE_LAST_EDGE; edge_index++) begin
        pull_race(edge_index);
      end
      race_frames = 1'b0;
    end

    if (step_blocks_measured > 0) begin
      $display("FIGURE step_cycles %0d", step_cycles_max);
      if (step_cycles_max > MAX_STEP_CYCLES) begin
        report_error($sformatf("a trellis step took %0d cycles", step_cycles_max));
      end
    end else if (case_name == "workload") begin
      report_error("no whole tentative block to measure the step from");
    end
    finish_run();
  end

endmodule
