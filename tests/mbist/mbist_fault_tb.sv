`timescale 1ns/1ps

module mbist_fault_tb;

  localparam real RING_PERIOD_NS = 28.571;
  localparam real WATCHDOG_NS = 200_000.0;
  localparam real TEST_LIMIT_NS = 40_000.0;
  localparam int  SETTLE_CYCLES = 200;
  localparam int  RING_ANSWER_EDGES = 24;

  localparam logic [7:0] ADDRESS_ID               = 8'h00;
  localparam logic [7:0] ADDRESS_MBIST_CONTROL    = 8'h08;
  localparam logic [7:0] ADDRESS_MBIST_STATUS     = 8'h09;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE0 = 8'h0A;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE1 = 8'h0B;

  localparam logic [7:0]  ID_VALUE = 8'h4D;
  localparam logic [15:0] CLEAN_SIGNATURE = 16'h5475;

  localparam logic [1:0] COMMAND_WRITE  = 2'd1;
  localparam logic [1:0] COMMAND_READ   = 2'd2;
  localparam logic [1:0] COMMAND_SERVED = 2'd3;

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

  string  case_name;
  real    period_ns;
  int     check_bits;
  int     expect_status;
  int     expect_signature;
  int     errors;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.25;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.1f ns", $realtime);
    $display("BENCH FAIL %s", case_name);
    $finish;
  end

  function automatic void fail(string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  // One ring frame with hop count 0, and its served frame. Inputs change and outputs are sampled at the falling
  // edge, half a cycle away from the node's flops.
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] answer);
    logic [7:0] served [3];
    int position;

    position = -1;
    for (int count = 0; count < RING_ANSWER_EDGES && position < 3; count++) begin
      @(negedge ring_clk);
      if (position >= 0) begin
        served[position] = ring_out_data;
        position++;
      end else if (ring_out_frame) begin
        served[0] = ring_out_data;
        position = 1;
      end
      ring_in_frame = (count == 0);
      case (count)
        0:       ring_in_data = {command, 6'd0};
        1:       ring_in_data = address;
        2:       ring_in_data = data;
        default: ring_in_data = 8'h00;
      endcase
    end

    answer = 8'h00;
    if (position < 3) begin
      fail($sformatf("no served frame for address 0x%02h within %0d ring cycles", address, RING_ANSWER_EDGES));
    end else begin
      if (served[0] != {COMMAND_SERVED, 6'd0} || served[1] != address) begin
        fail($sformatf("served frame %02h %02h for address 0x%02h", served[0], served[1], address));
      end
      answer = served[2];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] answer;
    ring_access(COMMAND_WRITE, address, data, answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_access(COMMAND_READ, address, 8'h00, data);
  endtask

  // test
  initial begin
    logic [7:0]  value;
    logic [7:0]  status;
    logic [15:0] signature;
    realtime     start_ns;
    realtime     test_ns;
    bit          finished;

    errors = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean";
    end
    if (!$value$plusargs("check=%d", check_bits)) begin
      check_bits = 0;
    end
    if (!$value$plusargs("expect_status=%h", expect_status)) begin
      expect_status = 32'h02;
    end
    if (!$value$plusargs("expect_signature=%h", expect_signature)) begin
      expect_signature = int'(CLEAN_SIGNATURE);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fe_sample = '0;
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;

    // resets
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    ring_read(ADDRESS_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads 0x%02h, expected 0x%02h", value, ID_VALUE));
    end
    ring_read(ADDRESS_MBIST_STATUS, status);
    if (status != 8'h00) begin
      fail($sformatf("MBIST_STATUS reads 0x%02h after reset, expected 0x00", status));
    end

    // start and poll
    ring_write(ADDRESS_MBIST_CONTROL, {2'b00, 5'(check_bits), 1'b1});
    start_ns = $realtime;
    finished = 1'b0;
    while (!finished && $realtime - start_ns < TEST_LIMIT_NS) begin
      ring_read(ADDRESS_MBIST_STATUS, status);
      finished = !status[0] && status[1];
    end
    test_ns = $realtime - start_ns;
    if (!finished) begin
      fail($sformatf("MBIST_STATUS reads 0x%02h %0.1f us after the start", status, test_ns / 1000.0));
    end

    ring_read(ADDRESS_MBIST_SIGNATURE0, signature[7:0]);
    ring_read(ADDRESS_MBIST_SIGNATURE1, signature[15:8]);
    $display("RESULT %s status 0x%02h signature 0x%04h after %0.2f us", case_name, status, signature,
             test_ns / 1000.0);

    // verdict
    if (status != 8'(expect_status)) begin
      fail($sformatf("MBIST_STATUS 0x%02h, expected 0x%02h", status, 8'(expect_status)));
    end
    if (signature != 16'(expect_signature)) begin
      fail($sformatf("MBIST_SIGNATURE 0x%04h, expected 0x%04h", signature, 16'(expect_signature)));
    end
    if (status[6:2] != 5'd0 && signature == CLEAN_SIGNATURE) begin
      fail($sformatf("MBIST_SIGNATURE 0x%04h equals the fault-free signature with fail bits set", signature));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", case_name);
    end
    $finish;
  end

endmodule
