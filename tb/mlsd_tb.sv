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

  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  command;
    logic [5:0]  hop;
    logic [7:0]  address;
    logic [7:0]  data;
    logic [15:0] count;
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

  // shared with the monitors, written with nonblocking assignments
  int  words_since_reset;
  bit  monitors_on;
  bit  final_phase;
  bit  backpressure_seen;
  int  tready_mode;
  int  tready_percent;
  longint tready_low_until;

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
  logic       ring_expect_frame[16];
  bit         ring_expect_care[16];
  bit         ring_expect_set[16];
  string      ring_expect_note[16];
  logic [7:0] ring_seen_data[16];
  logic [7:0] bank_control;
  logic [7:0] bank_scale;
  logic [7:0] bank_scratch;
  int         counter_expected[5];
  bit         counter_known;

  // the ring master drives and samples on falling edges, where no output of the design changes
  task automatic ring_edge();
    int slot;
    @(negedge ring_clk);
    ring_cycle++;
    slot = int'(ring_cycle % 16);
    ring_seen_data[slot] = ring_out_data;
    if (ring_expect_set[slot]) begin
      if (ring_out_frame !== ring_expect_frame[slot] ||
          (ring_expect_care[slot] && ring_out_data !== ring_expect_data[slot])) begin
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

  task automatic ring_execute(input ring_op_t op);
    case (op.kind)
      OP_WRITE: ring_frame(COMMAND_WRITE, 6'd0, op.address, op.data, 0);
      OP_READ: ring_frame(COMMAND_READ, 6'd0, op.address, 8'($urandom), 0);
      OP_RAW: ring_frame(op.command, op.hop, op.address, op.data, 0);
      OP_CUT: ring_frame(op.command, op.hop, op.address, 8'h00, int'(op.count));
      OP_RESET: ring_reset_cycle(int'(op.count), 1'b0);
      OP_RESET_IN_FRAME: ring_reset_cycle(int'(op.count), 1'b1);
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
    bank_control = CONTROL_RESET;
    bank_scale = 8'h00;
    bank_scratch = 8'h00;
    counter_known = 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      ring_expect_set[slot] = 1'b0;
      ring_expect_frame[slot] = 1'b0;
      ring_expect_data[slot] = 8'h00;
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
    ring_queue.push_back(op);
    ring_ops_issued++;
  endtask

  task automatic ring_wait();
    while (ring_ops_done != ring_ops_issued) begin
      @(negedge ring_clk);
    end
  endtask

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

    segment_end = axis_segment_end[axis_segment];
    found = -1;
    for (int index = axis_next; index < segment_end; index++) begin
      if (packet_matches(axis_packet, index)) begin
        found = index;
        break;
      end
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
  int     step_cycles_max;
  int     step_blocks_measured;
  longint tent_last_cycle;
  longint tent_last_activity;
  logic   last_rst_n_tent;

  always @(posedge clk) begin
    int expected_symbol;
    int expected_phase;
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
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
      end else if (fe_tent_valid) begin
        tent_last_activity = cycle;
        if (words_since_reset < FRAME_WORDS) begin
          report_error($sformatf("fe_tent_valid high after only %0d words since the reset", words_since_reset));
        end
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
          if (fe_tent_first !== (tent_step == 0) ||
              fe_tent_frame !== 4'(tent_expected_frame[tent_next]) ||
              fe_tent_symbol !== 2'(expected_symbol) ||
              fe_tent_phase !== 4'(expected_phase)) begin
            report_error($sformatf("tentative pulse %0d of block %0d: first %b frame %0d symbol %0d phase %0d, expected first %b frame %0d symbol %0d phase %0d",
                                   tent_step, tent_next, fe_tent_first, fe_tent_frame, fe_tent_symbol, fe_tent_phase,
                                   tent_step == 0, tent_expected_frame[tent_next] % 16, expected_symbol, expected_phase));
          end
          if (tent_step != 0) begin
            if (int'(cycle - tent_last_cycle) > step_cycles_max) begin
              step_cycles_max = int'(cycle - tent_last_cycle);
            end
          end
          tent_last_cycle = cycle;
          tent_step++;
          if (tent_step == BLOCK_STEPS) begin
            tent_step = 0;
            tent_next++;
            tent_blocks_done++;
            step_blocks_measured++;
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

  task automatic run_stimulus();
    int next_word;
    for (int line = 0; line < stimulus_kind.size(); line++) begin
      if (stimulus_kind[line] == "W") begin
        drive_word(stimulus_first[line], stimulus_second[line] != 0, stimulus_word[line]);
      end else if (stimulus_kind[line] == "C") begin
        ring_push(OP_WRITE, 0, 0, 8'(stimulus_first[line]), 8'(stimulus_second[line]), 0);
      end else if (stimulus_text[line] == "core_reset") begin
        core_reset(stimulus_first[line]);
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
      end
    end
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

    // counters over the ring, once the last push has settled
    repeat (200) @(negedge clk);
    counter_expected[0] = (status_blocks - missing) % 256;
    counter_expected[1] = status_dropped % 256;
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
    step_cycles_max = 0;
    step_blocks_measured = 0;
    tent_last_cycle = 0;
    last_rst_n = 1'b0;
    last_rst_n_tent = 1'b0;
    last_tvalid = 1'b0;
    last_transfer = 1'b0;
    last_tdata = 8'h00;
    last_tlast = 1'b0;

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
