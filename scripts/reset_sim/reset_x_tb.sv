`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.623;
  localparam real RING_HALF_NS = 14.2855;
  localparam int  RESET_RING_CYCLES = 6;
  localparam int  RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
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

  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // unknown samples of each output, counted from the cycle after both resets are asserted
  localparam int OUTPUTS = 11;
  localparam int CONTROLS = 6;
  string   output_name [OUTPUTS] = '{"m_axis_tvalid", "m_axis_tlast", "fe_tent_valid", "fe_tent_first",
                                     "ring_out_frame", "scan_out", "m_axis_tdata", "fe_tent_symbol",
                                     "fe_tent_phase", "fe_tent_frame", "ring_out_data"};
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int      samples [OUTPUTS];
  bit      checking = 1'b0;

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(m_axis_tvalid);
      1: return $isunknown(m_axis_tlast);
      2: return $isunknown(fe_tent_valid);
      3: return $isunknown(fe_tent_first);
      4: return $isunknown(ring_out_frame);
      5: return $isunknown(scan_out);
      6: return $isunknown(m_axis_tdata);
      7: return $isunknown(fe_tent_symbol);
      8: return $isunknown(fe_tent_phase);
      9: return $isunknown(fe_tent_frame);
      10: return $isunknown(ring_out_data);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void sample(int first, int last);
    for (int index = first; index <= last; index++) begin
      samples[index]++;
      if (output_unknown(index)) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_count[index]++;
      end
    end
  endfunction

  // outputs on clk are sampled before each rising edge, those on ring_clk before each of its own
  always @(negedge clk) begin
    if (checking) begin
      sample(0, 3);
      sample(5, 9);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample(4, 4);
      sample(10, 10);
    end
  end

  initial begin
    int failures;

    // every flop and memory starts unknown, and both resets assert at once with idle inputs
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fe_sample = '0;
    fe_valid = 1'b0;
    fe_sof = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // release each reset away from its own clock edge
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      kind = index < CONTROLS ? "control" : "data";
      if (unknown_count[index] == 0) begin
        $display("reset_x: %s (%s) known in all %0d samples", output_name[index], kind, samples[index]);
      end else begin
        $display("reset_x: %s (%s) X or Z in %0d of %0d samples, first at %0.3f ns", output_name[index], kind,
                 unknown_count[index], samples[index], first_unknown[index]);
        if (index < CONTROLS) begin
          failures++;
        end
      end
    end
    if (failures != 0) begin
      $display("RESET X FAIL: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
