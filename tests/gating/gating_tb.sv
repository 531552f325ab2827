`timescale 1ns/1ps

module gating_tb;

  localparam real RING_PERIOD_NS = 28.571;
  localparam int  ERROR_LIMIT = 10;
  localparam int  BLOCK_BYTES = 32;
  localparam int  BLOCK_STEPS = 128;
  localparam int  FRAME_WORDS = 304;
  localparam int  WORD_SPACING = 5;
  localparam int  DRAIN_QUIET_CYCLES = 4000;
  localparam int  PUSH_WINDOW_CYCLES = 400;
  localparam int  SETTLE_CYCLES = 300;

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_SCALE      = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH    = 8'h03;
  localparam logic [7:0] ADDRESS_BLOCKS     = 8'h10;
  localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h14;

  localparam logic [1:0] COMMAND_WRITE  = 2'd1;
  localparam logic [1:0] COMMAND_READ   = 2'd2;
  localparam logic [1:0] COMMAND_SERVED = 2'd3;

  localparam int COUNTER_BLOCKS     = 0;
  localparam int COUNTER_DROPPED    = 1;
  localparam int COUNTER_ALONE      = 2;
  localparam int COUNTER_LONG       = 3;
  localparam int COUNTER_FIFO_DROPS = 4;

  // what a counter read is held to
  localparam int CHECK_NONE    = 0;
  localparam int CHECK_EXACT   = 1;
  localparam int CHECK_POLL    = 2;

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

  string  test_name;
  string  case_path;
  real    period_ns;
  int     error_count;
  longint cycle;
  longint watchdog_cycles;

  // errors and the verdict
  task automatic report_error(input string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("test %s: %0d errors", test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", test_name);
      $error("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // case files
  string       stimulus_kind[$];
  int          stimulus_first[$];
  int          stimulus_second[$];
  int          stimulus_third[$];
  logic [47:0] stimulus_word[$];
  string       stimulus_event[$];

  logic [255:0] axis_expected[$];
  int           axis_expected_frame[$];
  int           axis_segment_end[$];
  string        tent_symbols[$];
  string        tent_phases[$];
  int           tent_expected_frame[$];
  int           tent_segment_end[$];
  int           status_expected[4];

  task automatic open_file(input string name, output int file);
    file = $fopen({case_path, "/", name}, "r");
    if (file == 0) begin
      report_error({"cannot open ", case_path, "/", name});
      finish_run();
    end
  endtask

  task automatic load_stimulus();
    int    file;
    int    code;
    string line;
    string kind;
    string word;
    string mode;
    int    first;
    int    second;
    int    third;
    logic [47:0] sample;

    open_file("stimulus.txt", file);
    while ($fgets(line, file) != 0) begin
      kind = "";
      code = $sscanf(line, "%s", kind);
      if (code != 1 || kind == "" || kind[0] == "#") continue;
      first = 0;
      second = 0;
      third = 0;
      sample = '0;
      word = "";
      if (kind == "W") begin
        code = $sscanf(line, "%s %d %d %h", kind, first, second, sample);
        if (code != 4) report_error({"bad stimulus line: ", line});
      end else if (kind == "C") begin
        code = $sscanf(line, "%s %h %h", kind, first, second);
        if (code != 3) report_error({"bad stimulus line: ", line});
      end else if (kind == "R") begin
        code = $sscanf(line, "%s %d %d %d", kind, first, second, third);
        if (code != 4) report_error({"bad stimulus line: ", line});
      end else if (kind == "X") begin
        code = $sscanf(line, "%s %s %s %d", kind, word, mode, first);
        if (word == "core_reset" || word == "ring_reset") begin
          code = $sscanf(line, "%s %s %d", kind, word, first);
          if (code != 3) report_error({"bad stimulus line: ", line});
        end else if (word == "tready" && (mode == "random" || mode == "low") && code == 4) begin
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
      stimulus_first.push_back(first);
      stimulus_second.push_back(second);
      stimulus_third.push_back(third);
      stimulus_word.push_back(sample);
      stimulus_event.push_back(word);
    end
    $fclose(file);
  endtask

  task automatic load_expected();
    int    file;
    int    code;
    int    frame;
    int    value;
    string line;
    string field;
    string symbols;
    string phases;
    logic [255:0] block;

    open_file("expected_axis.txt", file);
    while ($fgets(line, file) != 0) begin
      field = "";
      code = $sscanf(line, "%s", field);
      if (code != 1 || field == "" || field[0] == "#") continue;
      if (field == "segment") begin
        axis_segment_end.push_back(axis_expected.size());
      end else if ($sscanf(line, "%d %h", frame, block) == 2) begin
        axis_expected.push_back(block);
        axis_expected_frame.push_back(frame);
      end else begin
        report_error({"bad expected_axis line: ", line});
      end
    end
    axis_segment_end.push_back(axis_expected.size());
    $fclose(file);

    open_file("expected_tent.txt", file);
    while ($fgets(line, file) != 0) begin
      field = "";
      code = $sscanf(line, "%s", field);
      if (code != 1 || field == "" || field[0] == "#") continue;
      if (field == "segment") begin
        tent_segment_end.push_back(tent_symbols.size());
      end else if ($sscanf(line, "%d %s %s", frame, symbols, phases) == 3 && symbols.len() == BLOCK_STEPS &&
                   phases.len() == BLOCK_STEPS) begin
        tent_symbols.push_back(symbols);
        tent_phases.push_back(phases);
        tent_expected_frame.push_back(frame);
      end else begin
        report_error({"bad expected_tent line: ", line});
      end
    end
    tent_segment_end.push_back(tent_symbols.size());
    $fclose(file);

    for (int index = 0; index < 4; index++) begin
      status_expected[index] = -1;
    end
    open_file("expected_status.txt", file);
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", field, value) != 2 || field[0] == "#") continue;
      if (field == "BLOCKS") status_expected[COUNTER_BLOCKS] = value;
      else if (field == "DROPPED") status_expected[COUNTER_DROPPED] = value;
      else if (field == "ALONE") status_expected[COUNTER_ALONE] = value;
      else if (field == "LONG") status_expected[COUNTER_LONG] = value;
    end
    $fclose(file);
    for (int index = 0; index < 4; index++) begin
      if (status_expected[index] < 0) report_error("expected_status.txt lacks a counter");
    end
    if (axis_segment_end.size() != tent_segment_end.size()) begin
      report_error("expected_axis.txt and expected_tent.txt differ in segments");
    end
  endtask

  // counters as the ports have shown them
  int     blocks_sent;
  int     blocks_before[$];
  longint blocks_changed[$];
  int     counter_floor[5];
  int     counter_exact[5];
  bit     counters_unknown;
  longint counters_unknown_until;
  bit     backpressure_seen;
  int     counter_reads;
  int     counter_reads_exact;

  function automatic bit recent(input longint at);
    return cycle - at <= PUSH_WINDOW_CYCLES;
  endfunction

  task automatic set_blocks_sent(input int value);
    blocks_before.push_back(blocks_sent);
    blocks_changed.push_back(cycle);
    if (blocks_changed.size() > 8) begin
      void'(blocks_before.pop_front());
      void'(blocks_changed.pop_front());
    end
    blocks_sent = value;
  endtask

  // after either reset the counters read old values or zeros until the next push
  task automatic counters_from_reset();
    counters_unknown = 1'b1;
    counters_unknown_until = cycle;
    for (int index = 0; index < 5; index++) counter_floor[index] = 0;
  endtask

  // a counter read is held to the value of its last push: BLOCKS to the bench's own count, or one it had within
  // the push window; the other counters never step back, and equal their expected values where these are given
  task automatic check_counter(input int index, input int mode, input logic [7:0] value);
    bit accepted;
    string name;

    counter_reads++;
    if (mode == CHECK_EXACT) counter_reads_exact++;
    name = index == 0 ? "BLOCKS" : index == 1 ? "DROPPED" : index == 2 ? "ALONE" : index == 3 ? "LONG" : "FIFO_DROPS";
    if (counters_unknown) begin
      if (!(blocks_changed.size() != 0 && blocks_changed[$] > counters_unknown_until && !recent(blocks_changed[$]))) begin
        return;
      end
      counters_unknown = 1'b0;
    end
    if (index == COUNTER_BLOCKS) begin
      accepted = value == 8'(blocks_sent);
      for (int entry = 0; entry < blocks_changed.size(); entry++) begin
        if (recent(blocks_changed[entry]) && value == 8'(blocks_before[entry])) accepted = 1'b1;
      end
      if (!accepted) begin
        report_error($sformatf("BLOCKS reads %0d, %0d blocks were sent", value, blocks_sent));
      end
      return;
    end
    if (index == COUNTER_FIFO_DROPS && !backpressure_seen && value != 8'd0) begin
      report_error($sformatf("FIFO_DROPS reads %0d without backpressure", value));
    end
    if (mode == CHECK_EXACT && value != 8'(counter_exact[index])) begin
      report_error($sformatf("%s reads %0d, expected %0d", name, value, counter_exact[index]));
    end else if (int'(value) < counter_floor[index]) begin
      report_error($sformatf("%s reads %0d after %0d", name, value, counter_floor[index]));
    end
    counter_floor[index] = int'(value);
  endtask

  // ring master, the only driver of ring_in_* and ring_rst_n; it drives and samples on falling edges
  typedef struct {
    bit         reset;
    bit         write;
    logic [7:0] address;
    logic [7:0] data;
    int         check;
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
  int         ring_read_check[8];
  logic [7:0] bank_control;
  logic [7:0] bank_scale;
  logic [7:0] bank_scratch;
  bit         polling;
  int         poll_next;

  function automatic logic [7:0] register_value(input logic [7:0] address);
    case (address)
      ADDRESS_ID: return 8'h4D;
      ADDRESS_CONTROL: return bank_control;
      ADDRESS_SCALE: return bank_scale;
      ADDRESS_SCRATCH: return bank_scratch;
      default: return 8'h00;
    endcase
  endfunction

  task automatic ring_edge();
    int slot;
    @(negedge ring_clk);
    ring_cycle++;
    slot = int'(ring_cycle % 8);
    if (ring_expect_set[slot]) begin
      if (ring_out_frame !== ring_expect_frame[slot]) begin
        report_error($sformatf("ring_out_frame is %b in ring cycle %0d, expected %b", ring_out_frame, ring_cycle,
                               ring_expect_frame[slot]));
      end else if (ring_expect_read[slot] && ring_read_address[slot] >= ADDRESS_BLOCKS &&
                   ring_read_address[slot] <= ADDRESS_FIFO_DROPS) begin
        if ($isunknown(ring_out_data)) begin
          report_error("counter read unknown");
        end else begin
          check_counter(int'(ring_read_address[slot] - ADDRESS_BLOCKS), ring_read_check[slot], ring_out_data);
        end
      end else if (ring_out_data !== ring_expect_data[slot]) begin
        report_error($sformatf("ring_out_data is %02h in ring cycle %0d, expected %02h%s", ring_out_data, ring_cycle,
                               ring_expect_data[slot], ring_expect_read[slot] ?
                               $sformatf(" (read of register %02h)", ring_read_address[slot]) : ""));
      end
    end else if (ring_rst_n === 1'b1 && $isunknown({ring_out_frame, ring_out_data})) begin
      report_error("ring output unknown");
    end
    ring_expect_set[slot] = 1'b0;
  endtask

  task automatic ring_byte(input logic frame, input logic [7:0] data, input logic [7:0] expect_data);
    int slot;
    ring_edge();
    ring_in_frame <= frame;
    ring_in_data <= data;
    slot = int'((ring_cycle + 2) % 8);
    ring_expect_set[slot] = 1'b1;
    ring_expect_frame[slot] = frame;
    ring_expect_data[slot] = expect_data;
    ring_expect_read[slot] = 1'b0;
  endtask

  // bytes outside frames pass unchanged
  task automatic ring_idle(input int cycles);
    logic [7:0] junk;
    repeat (cycles) begin
      junk = 8'($urandom);
      ring_byte(1'b0, junk, junk);
    end
  endtask

  task automatic ring_access(input ring_op_t op);
    logic [7:0] value;
    int slot;
    value = op.write ? op.data : 8'($urandom);
    ring_byte(1'b1, {op.write ? COMMAND_WRITE : COMMAND_READ, 6'd0}, {COMMAND_SERVED, 6'd0});
    ring_byte(1'b0, op.address, op.address);
    ring_byte(1'b0, value, op.write ? value : register_value(op.address));
    if (!op.write) begin
      slot = int'((ring_cycle + 2) % 8);
      ring_expect_read[slot] = 1'b1;
      ring_read_address[slot] = op.address;
      ring_read_check[slot] = op.check;
    end
    if (op.write) begin
      case (op.address)
        ADDRESS_CONTROL: bank_control = op.data;
        ADDRESS_SCALE: bank_scale = op.data;
        ADDRESS_SCRATCH: bank_scratch = op.data;
        default: ;
      endcase
    end
    ring_idle(2);
  endtask

  task automatic ring_reset(input int cycles);
    for (int slot = 0; slot < 8; slot++) ring_expect_set[slot] = 1'b0;
    ring_edge();
    ring_rst_n <= 1'b0;
    ring_in_frame <= 1'b0;
    repeat (cycles) ring_edge();
    ring_rst_n <= 1'b1;
    repeat (3) ring_edge();
    bank_control = 8'h01;
    bank_scale = 8'h00;
    bank_scratch = 8'h00;
    counters_from_reset();
  endtask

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
        if (op.reset) ring_reset(int'(op.data));
        else ring_access(op);
        ring_done++;
      end else if (polling && ring_rst_n === 1'b1) begin
        // between the case's own accesses the counters and the scratch register are read in turn
        op.reset = 1'b0;
        op.write = poll_next == 5 && (ring_cycle % 3 == 0);
        op.address = poll_next == 5 ? ADDRESS_SCRATCH : ADDRESS_BLOCKS + 8'(poll_next);
        op.data = 8'($urandom);
        op.check = CHECK_POLL;
        poll_next = (poll_next + 1) % 6;
        ring_access(op);
      end else if (ring_rst_n === 1'b1) begin
        ring_idle(1);
      end else begin
        ring_edge();
      end
    end
  end

  task automatic ring_push(input bit write, input logic [7:0] address, input logic [7:0] data, input int check);
    ring_op_t op;
    op.reset = 1'b0;
    op.write = write;
    op.address = address;
    op.data = data;
    op.check = check;
    ring_queue.push_back(op);
    ring_issued++;
  endtask

  task automatic ring_wait();
    while (ring_done != ring_issued) @(negedge ring_clk);
  endtask

  // FIFO_DROPS is known only at the end, once every block has come or been missed
  task automatic read_counters(input int check, input bit at_end);
    for (int index = 0; index < 5; index++) begin
      ring_push(1'b0, ADDRESS_BLOCKS + 8'(index), 8'h00,
                index == COUNTER_FIFO_DROPS && !at_end ? CHECK_POLL : check);
    end
  endtask

  // stream monitor, on falling edges: tready is set for the coming rising edge, which transfers when tvalid is high
  int           axis_segment;
  int           axis_next;
  int           axis_count;
  int           axis_missing;
  logic [255:0] axis_packet;
  bit           offer_pending;
  logic [8:0]   offer_entry;
  longint       axis_activity;
  int           tready_percent;
  longint       tready_low_until;
  bit           in_reset;
  bit           monitors_on;

  task automatic packet_done();
    int found;
    int difference;
    found = -1;
    for (int index = axis_next; index < axis_segment_end[axis_segment]; index++) begin
      if (axis_packet === axis_expected[index]) begin
        found = index;
        break;
      end
    end
    if (found == axis_next) begin
      axis_next++;
    end else if (found > axis_next && backpressure_seen) begin
      $display("blocks %0d to %0d dropped at the FIFO, block of frame %0d received at cycle %0d", axis_next,
               found - 1, axis_expected_frame[found], cycle);
      axis_missing += found - axis_next;
      axis_next = found + 1;
    end else if (axis_next >= axis_segment_end[axis_segment]) begin
      report_error($sformatf("extra packet %064h", axis_packet));
    end else begin
      difference = 0;
      while (difference < BLOCK_BYTES - 1 &&
             axis_packet[255 - 8 * difference -: 8] === axis_expected[axis_next][255 - 8 * difference -: 8]) begin
        difference++;
      end
      report_error($sformatf("block %0d (frame %0d) byte %0d is %02h, expected %02h", axis_next,
                             axis_expected_frame[axis_next], difference, axis_packet[255 - 8 * difference -: 8],
                             axis_expected[axis_next][255 - 8 * difference -: 8]));
      axis_next++;
    end
  endtask

  always @(negedge clk) begin
    logic ready;
    if (rst_n !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0 && in_reset && monitors_on) report_error("m_axis_tvalid high during the core reset");
      axis_count = 0;
      offer_pending = 1'b0;
      in_reset = 1'b1;
    end else if (monitors_on) begin
      in_reset = 1'b0;
      if ($isunknown(m_axis_tvalid) || (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata}))) begin
        report_error("m_axis_tvalid, or the data it offers, unknown");
      end
      if (offer_pending && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== offer_entry)) begin
        report_error($sformatf("offered byte %03h changed to %b/%03h before it transferred", offer_entry,
                               m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
      end
      if (cycle < tready_low_until) ready = 1'b0;
      else ready = ($urandom % 100) < tready_percent;
      m_axis_tready <= ready;
      offer_pending = m_axis_tvalid === 1'b1 && !ready;
      offer_entry = {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid === 1'b1 && ready) begin
        axis_activity = cycle;
        axis_packet[255 - 8 * axis_count -: 8] = m_axis_tdata;
        axis_count++;
        if (m_axis_tlast !== (axis_count == BLOCK_BYTES)) begin
          report_error($sformatf("m_axis_tlast %b on byte %0d of a packet", m_axis_tlast, axis_count));
        end
        if (m_axis_tlast === 1'b1 || axis_count == BLOCK_BYTES) begin
          packet_done();
          set_blocks_sent(blocks_sent + 1);
          axis_count = 0;
        end
      end
    end
  end

  // tentative decisions; after a core reset the frame output reads 0 until the first block's step fields reach it
  bit     tent_after_reset;
  int     tent_reset_frame;
  int     tent_segment;
  int     tent_next;
  int     tent_step;
  longint tent_activity;

  always @(negedge clk) begin
    int symbol;
    int phase;
    if (rst_n !== 1'b1) begin
      if (fe_tent_valid !== 1'b0 && in_reset && monitors_on) report_error("fe_tent_valid high during the core reset");
    end else if ($isunknown(fe_tent_valid)) begin
      report_error("fe_tent_valid unknown");
    end else if (!fe_tent_valid) begin
      if (tent_after_reset && fe_tent_frame != 4'd0 && fe_tent_frame != 4'(tent_reset_frame)) begin
        report_error($sformatf("fe_tent_frame is %0d after the core reset, before the first pulse of frame %0d",
                               fe_tent_frame, tent_reset_frame));
        tent_after_reset = 1'b0;
      end
    end else begin
      tent_activity = cycle;
      tent_after_reset = 1'b0;
      if (tent_next >= tent_segment_end[tent_segment]) begin
        report_error($sformatf("extra tentative pulse: frame %0d symbol %0d phase %0d", fe_tent_frame, fe_tent_symbol,
                               fe_tent_phase));
      end else begin
        symbol = hex_value(tent_symbols[tent_next][tent_step]);
        phase = hex_value(tent_phases[tent_next][tent_step]);
        if (fe_tent_first !== (tent_step == 0) || fe_tent_frame !== 4'(tent_expected_frame[tent_next]) ||
            fe_tent_symbol !== 2'(symbol) || fe_tent_phase !== 4'(phase)) begin
          report_error($sformatf("tentative pulse %0d of block %0d: first %b frame %0d symbol %0d phase %0d, expected %b %0d %0d %0d",
                                 tent_step, tent_next, fe_tent_first, fe_tent_frame, fe_tent_symbol, fe_tent_phase,
                                 tent_step == 0, tent_expected_frame[tent_next] % 16, symbol, phase));
        end
        tent_step++;
        if (tent_step == BLOCK_STEPS) begin
          tent_step = 0;
          tent_next++;
        end
      end
    end
  end

  // front end, driven on falling edges with random data between words
  longint last_word_cycle;

  // the core leaves reset in the cycle of the next word or idle cycle, so a gap of 0 places a word in the first
  // cycle after a reset
  bit release_pending;

  task automatic drive_cycle(input bit valid, input bit sof, input logic [47:0] sample);
    @(negedge clk);
    if (release_pending) begin
      rst_n <= 1'b1;
      release_pending = 1'b0;
    end
    fe_valid <= valid;
    fe_sof <= valid ? sof : 1'($urandom);
    fe_sample <= valid ? sample : {16'($urandom), 32'($urandom)};
  endtask

  task automatic drive_word(input int gap, input bit sof, input logic [47:0] sample);
    repeat (gap) drive_cycle(1'b0, 1'b0, 48'h0);
    drive_cycle(1'b1, sof, sample);
    if (cycle - last_word_cycle < WORD_SPACING) begin
      report_error($sformatf("stimulus word %0d cycles after the one before", cycle - last_word_cycle));
    end
    last_word_cycle = cycle;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    fe_valid <= 1'b0;
    repeat (cycles - 1) drive_cycle(1'b0, 1'b0, 48'h0);
    release_pending = 1'b1;
    // blocks listed before the reset may be cut at any whole block, the tentative ones must all have come
    if (tent_step != 0 || tent_next != tent_segment_end[tent_segment]) begin
      report_error($sformatf("core reset with tentative block %0d at pulse %0d", tent_next, tent_step));
    end
    if (axis_segment + 1 >= axis_segment_end.size()) begin
      report_error("core reset without a segment in the expected files");
    end else begin
      axis_next = axis_segment_end[axis_segment];
      axis_segment++;
      tent_next = tent_segment_end[tent_segment];
      tent_segment++;
    end
    tent_step = 0;
    tent_after_reset = 1'b1;
    tent_reset_frame = tent_next < tent_segment_end[tent_segment] ? tent_expected_frame[tent_next] : 0;
    axis_missing = 0;
    set_blocks_sent(0);
    counters_from_reset();
  endtask

  task automatic run_stimulus();
    ring_op_t op;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") begin
        drive_word(stimulus_first[line], stimulus_second[line] != 0, stimulus_word[line]);
      end else if (stimulus_kind[line] == "C") begin
        ring_push(1'b1, 8'(stimulus_first[line]), 8'(stimulus_second[line]), CHECK_NONE);
      end else if (stimulus_kind[line] == "R") begin
        counter_exact[COUNTER_DROPPED] = stimulus_first[line];
        counter_exact[COUNTER_ALONE] = stimulus_second[line];
        counter_exact[COUNTER_LONG] = stimulus_third[line];
        read_counters(CHECK_EXACT, 1'b0);
      end else begin
          if (stimulus_event[line] == "core_reset") begin
            core_reset(stimulus_first[line]);
          end else if (stimulus_event[line] == "ring_reset") begin
            op.reset = 1'b1;
            op.data = 8'(stimulus_first[line]);
            ring_queue.push_back(op);
            ring_issued++;
          end else if (stimulus_event[line] == "tready_ready") begin
            tready_percent = 100;
            tready_low_until = 0;
          end else if (stimulus_event[line] == "tready_random") begin
            tready_percent = stimulus_first[line];
            tready_low_until = 0;
          end else if (stimulus_event[line] == "tready_low") begin
            tready_low_until = cycle + stimulus_first[line];
            backpressure_seen = 1'b1;
          end
      end
    end
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    forever begin
      drive_cycle(1'b0, 1'b0, 48'h0);
      if (axis_segment == axis_segment_end.size() - 1 && axis_next == axis_segment_end[axis_segment] &&
          tent_segment == tent_segment_end.size() - 1 && tent_next == tent_segment_end[tent_segment] &&
          axis_count == 0 && tent_step == 0) begin
        break;
      end
      if (cycle - start > DRAIN_QUIET_CYCLES && cycle - axis_activity > DRAIN_QUIET_CYCLES &&
          cycle - tent_activity > DRAIN_QUIET_CYCLES) begin
        break;
      end
    end
  endtask

  task automatic final_checks();
    int missing;
    missing = axis_segment_end[axis_segment] - axis_next + axis_missing;
    if (axis_count != 0) report_error($sformatf("packet of %0d bytes left open", axis_count));
    if (missing != 0 && !backpressure_seen) begin
      report_error($sformatf("%0d blocks never arrived, from block %0d", missing, axis_next));
    end
    if (tent_next != tent_segment_end[tent_segment] || tent_step != 0) begin
      report_error($sformatf("tentative blocks missing: block %0d of %0d, %0d pulses of it", tent_next,
                             tent_segment_end[tent_segment], tent_step));
    end
    if (blocks_sent != status_expected[COUNTER_BLOCKS] - missing) begin
      report_error($sformatf("%0d blocks sent, %0d expected less %0d dropped", blocks_sent,
                             status_expected[COUNTER_BLOCKS], missing));
    end
    $display("blocks sent %0d, dropped at the FIFO %0d, tentative blocks %0d", blocks_sent, missing, tent_next);

    repeat (SETTLE_CYCLES) drive_cycle(1'b0, 1'b0, 48'h0);
    counter_exact[COUNTER_DROPPED] = status_expected[COUNTER_DROPPED] % 256;
    counter_exact[COUNTER_ALONE] = status_expected[COUNTER_ALONE] % 256;
    counter_exact[COUNTER_LONG] = status_expected[COUNTER_LONG] % 256;
    counter_exact[COUNTER_FIFO_DROPS] = missing % 256;
    read_counters(CHECK_EXACT, 1'b1);
    ring_push(1'b0, ADDRESS_CONTROL, 8'h00, CHECK_NONE);
    ring_push(1'b0, ADDRESS_SCALE, 8'h00, CHECK_NONE);
    ring_push(1'b0, ADDRESS_SCRATCH, 8'h00, CHECK_NONE);
    ring_push(1'b0, ADDRESS_ID, 8'h00, CHECK_NONE);
    ring_wait();
    $display("counter reads checked %0d, %0d of them against exact values", counter_reads, counter_reads_exact);
  endtask

  // watchdog
  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) @(negedge clk);
    report_error($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin : main
    ring_op_t op;
    error_count = 0;
    cycle = 0;
    watchdog_cycles = 0;
    rst_n = 1'b0;
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    fe_sample = '0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    bank_control = 8'h01;
    bank_scale = 8'h00;
    bank_scratch = 8'h00;
    polling = 1'b0;
    poll_next = 0;
    ring_issued = 0;
    blocks_sent = 0;
    counters_unknown = 1'b0;
    counters_unknown_until = 0;
    backpressure_seen = 1'b0;
    counter_reads = 0;
    counter_reads_exact = 0;
    for (int index = 0; index < 5; index++) begin
      counter_floor[index] = 0;
      counter_exact[index] = 0;
    end
    axis_segment = 0;
    axis_next = 0;
    axis_count = 0;
    axis_missing = 0;
    offer_pending = 1'b0;
    axis_activity = 0;
    tready_percent = 100;
    tready_low_until = 0;
    in_reset = 1'b1;
    monitors_on = 1'b0;
    tent_segment = 0;
    tent_next = 0;
    tent_step = 0;
    tent_after_reset = 1'b0;
    tent_reset_frame = 0;
    release_pending = 1'b0;
    tent_activity = 0;
    last_word_cycle = -100;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      report_error("no +test given");
      finish_run();
    end
    case_path = {"tests/gating/cases/", test_name};
    load_stimulus();
    load_expected();
    $display("test %s: %0d stimulus lines, %0d blocks, %0d tentative blocks", test_name, stimulus_kind.size(),
             axis_expected.size(), tent_symbols.size());

    watchdog_cycles = 40000;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") watchdog_cycles += stimulus_first[line] + 1;
      if (stimulus_event[line] == "core_reset") watchdog_cycles += stimulus_first[line] + 8;
      if (stimulus_event[line] == "ring_reset") watchdog_cycles += 4 * stimulus_first[line] + 64;
      if (stimulus_event[line] == "tready_low") watchdog_cycles += stimulus_first[line];
    end

    // both resets, the ring's released first; the case's first word comes 400 cycles after the core's release
    op.reset = 1'b1;
    op.data = 8'd6;
    ring_queue.push_back(op);
    ring_issued++;
    ring_wait();
    counters_unknown = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    monitors_on = 1'b1;
    repeat (4) @(negedge ring_clk);
    polling = 1'b1;

    run_stimulus();
    drain();
    final_checks();
    finish_run();
  end

endmodule
