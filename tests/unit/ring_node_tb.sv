`timescale 1ps / 1ps

module ring_node_tb;

  localparam int FIELDS = 22;
  localparam int MAX_CYCLES = 100000;
  localparam int HALF_PERIOD = 14286;

  logic [7:0] vectors [FIELDS * MAX_CYCLES];

  logic       ring_clk;
  logic       ring_rst_pin;
  logic       ring_rst_n;
  logic [7:0] ring_in_data;
  logic       ring_in_frame;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic [7:0] bank_control;
  logic [7:0] bank_scale;
  logic [7:0] status_blocks;
  logic [7:0] status_dropped;
  logic [7:0] status_alone;
  logic [7:0] status_long;
  logic [7:0] status_fifo_drops;
  logic [7:0] status_quality_frame;
  logic [7:0] status_signal0;
  logic [7:0] status_signal1;
  logic [7:0] status_noise0;
  logic [7:0] status_noise1;
  logic        mbist_request;
  logic        mbist_busy;
  logic        status_mbist_done;
  logic [4:0]  status_mbist_fail;
  logic [15:0] status_mbist_signature;
  logic        mbist_start;
  logic [4:0]  mbist_check;

  int errors;
  int checks;
  int cycle;
  int base;
  string vector_file;

  reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  ring_node dut (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .test_enable            (1'b0),
    .ring_in_data           (ring_in_data),
    .ring_in_frame          (ring_in_frame),
    .ring_out_data          (ring_out_data),
    .ring_out_frame         (ring_out_frame),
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
    .mbist_request          (mbist_request),
    .mbist_busy             (mbist_busy),
    .status_mbist_done      (status_mbist_done),
    .status_mbist_fail      (status_mbist_fail),
    .status_mbist_signature (status_mbist_signature),
    .mbist_start            (mbist_start),
    .mbist_check            (mbist_check)
  );

  initial begin
    ring_clk = 1'b0;
    forever #HALF_PERIOD ring_clk = !ring_clk;
  end

  task automatic compare(input string name, input logic [7:0] seen, input logic [7:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %02h, expected %02h", cycle, name, seen, expected);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file given");
    end
    for (int index = 0; index < FIELDS * MAX_CYCLES; index++) begin
      vectors[index] = 8'hFF;
    end
    $readmemh(vector_file, vectors);

    errors = 0;
    checks = 0;
    ring_rst_pin = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    {status_blocks, status_dropped, status_alone, status_long, status_fifo_drops} = '0;
    {status_quality_frame, status_signal0, status_signal1, status_noise0, status_noise1} = '0;
    {mbist_request, mbist_busy, status_mbist_done, status_mbist_fail, status_mbist_signature} = '0;

    // outputs are checked at the falling edge, then the next inputs are driven and mbist_start, which follows
    // mbist_busy within the cycle, is checked against them
    cycle = 0;
    base = 0;
    while (cycle < MAX_CYCLES && vectors[base] != 8'hFF) begin
      @(negedge ring_clk);
      compare("ring_out_frame", {7'd0, ring_out_frame}, vectors[base + 16]);
      compare("ring_out_data", ring_out_data, vectors[base + 17]);
      compare("bank_control", bank_control, vectors[base + 18]);
      compare("bank_scale", bank_scale, vectors[base + 19]);
      compare("mbist_check", {3'd0, mbist_check}, vectors[base + 20]);
      ring_rst_pin = vectors[base][0];
      ring_in_frame = vectors[base + 1][0];
      ring_in_data = vectors[base + 2];
      status_blocks = vectors[base + 3];
      status_dropped = vectors[base + 4];
      status_alone = vectors[base + 5];
      status_long = vectors[base + 6];
      status_fifo_drops = vectors[base + 7];
      status_quality_frame = vectors[base + 8];
      status_signal0 = vectors[base + 9];
      status_signal1 = vectors[base + 10];
      status_noise0 = vectors[base + 11];
      status_noise1 = vectors[base + 12];
      {status_mbist_fail, status_mbist_done, mbist_busy, mbist_request} = vectors[base + 13];
      status_mbist_signature = {vectors[base + 15], vectors[base + 14]};
      #1;
      compare("mbist_start", {7'd0, mbist_start}, vectors[base + 21]);
      cycle++;
      base = FIELDS * cycle;
    end

    $display("ring_node: %0d cycles, %0d checks, %0d errors", cycle, checks, errors);
    if (cycle < 1000 || errors != 0) begin
      $fatal(1, "ring_node FAIL");
    end
    $display("ring_node PASS");
    $finish;
  end

endmodule
