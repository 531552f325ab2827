module trellis_tb;

  parameter int LANES = 8;

  localparam int GROUPS = LANES / 4;
  localparam int STEP_CYCLES = (16 + GROUPS - 1) / GROUPS + 2;
  localparam int MAX_STEPS = 4096;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         sym_valid;
  logic         sym_ready;
  logic [71:0]  transfer;
  logic         corr_valid;
  logic         corr_take;
  logic [191:0] corr_re;
  logic [191:0] corr_im;
  logic [7:0]   corr_step;
  logic         corr_first;
  logic         corr_last;
  logic         corr_parity;
  logic         corr_h_first;
  logic         corr_alone;
  logic         corr_tent_enable;
  logic [3:0]   corr_frame;
  logic         corr_idle;
  logic         step_start;
  logic         dec_valid;
  logic [127:0] dec_vector;
  logic [7:0]   dec_step;
  logic [5:0]   dec_best;
  logic         dec_first;
  logic         dec_last;
  logic         dec_h_first;
  logic         dec_alone;
  logic         tent_valid;
  logic [1:0]   tent_symbol;
  logic [3:0]   tent_phase;
  logic         tent_first;
  logic [3:0]   tent_frame;
  logic         acs_idle;

  logic [71:0]  transfers [MAX_STEPS];
  logic [383:0] corr_expect [MAX_STEPS];
  logic [133:0] decision_expect [MAX_STEPS];
  int           steps;
  int           gap;
  int           sent;
  int           taken;
  int           decided;
  int           tentative;
  int           errors;
  longint       cycle;
  longint       last_start;
  int           spacing_min;
  int           spacing_max;
  int           late_starts;

  always #5 clk = ~clk;

  bmu_corr u_bmu_corr (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_x0_re        (transfer[11:0]),
    .sym_x0_im        (transfer[23:12]),
    .sym_x1_re        (transfer[35:24]),
    .sym_x1_im        (transfer[47:36]),
    .sym_step         (transfer[55:48]),
    .sym_first        (transfer[56]),
    .sym_last         (transfer[57]),
    .sym_parity       (transfer[58]),
    .sym_h_first      (transfer[59]),
    .sym_alone        (transfer[60]),
    .sym_tent_enable  (transfer[61]),
    .sym_frame        (transfer[65:62]),
    .corr_valid       (corr_valid),
    .corr_take        (corr_take),
    .corr_re          (corr_re),
    .corr_im          (corr_im),
    .corr_step        (corr_step),
    .corr_first       (corr_first),
    .corr_last        (corr_last),
    .corr_parity      (corr_parity),
    .corr_h_first     (corr_h_first),
    .corr_alone       (corr_alone),
    .corr_tent_enable (corr_tent_enable),
    .corr_frame       (corr_frame),
    .corr_idle        (corr_idle)
  );

  acs_array #(
    .LANES (LANES)
  ) u_acs_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .corr_valid       (corr_valid),
    .corr_take        (corr_take),
    .corr_re          (corr_re),
    .corr_im          (corr_im),
    .corr_step        (corr_step),
    .corr_first       (corr_first),
    .corr_last        (corr_last),
    .corr_parity      (corr_parity),
    .corr_h_first     (corr_h_first),
    .corr_alone       (corr_alone),
    .corr_tent_enable (corr_tent_enable),
    .corr_frame       (corr_frame),
    .corr_idle        (corr_idle),
    .step_start       (step_start),
    .dec_valid        (dec_valid),
    .dec_vector       (dec_vector),
    .dec_step         (dec_step),
    .dec_best         (dec_best),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_h_first      (dec_h_first),
    .dec_alone        (dec_alone),
    .tent_valid       (tent_valid),
    .tent_symbol      (tent_symbol),
    .tent_phase       (tent_phase),
    .tent_first       (tent_first),
    .tent_frame       (tent_frame),
    .acs_idle         (acs_idle)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // transfers, with gaps of sym_valid at random
  assign transfer = transfers[sent < steps ? sent : 0];

  always @(posedge clk) begin
    if (rst_n) begin
      int next_sent;
      next_sent = sent + ((sym_valid && sym_ready) ? 1 : 0);
      if (!sym_valid || sym_ready) begin
        sym_valid <= next_sent < steps && $urandom_range(99) >= gap;
      end
      sent <= next_sent;
    end
  end

  // correlations at each step start
  always @(posedge clk) begin
    if (rst_n && step_start) begin
      logic [71:0] expected;
      expected = transfers[taken];
      if ({corr_im, corr_re} !== corr_expect[taken]) begin
        fail($sformatf("step %0d: correlations differ", taken));
      end
      if (corr_step !== expected[55:48] || corr_first !== expected[56] || corr_last !== expected[57] ||
          corr_parity !== expected[58] || corr_h_first !== expected[59] || corr_alone !== expected[60] ||
          corr_tent_enable !== expected[61] || corr_frame !== expected[65:62]) begin
        fail($sformatf("step %0d: step fields differ at the array", taken));
      end
      if (acs_idle) begin
        fail("idle while a step starts");
      end
      taken++;
    end
  end

  // decisions, best state and tentative decision of every step
  always @(posedge clk) begin
    if (rst_n) begin
      if (tent_valid && !dec_valid) begin
        fail("tentative decision outside a step end");
      end
      if (dec_valid) begin
        logic [71:0]  fields;
        logic [133:0] expected;
        logic         expect_tent;
        fields   = transfers[decided];
        expected = decision_expect[decided];
        if (dec_vector !== expected[127:0]) begin
          fail($sformatf("step %0d: decision vector %h, expected %h", decided, dec_vector, expected[127:0]));
        end
        if (dec_best !== expected[133:128]) begin
          fail($sformatf("step %0d: best state %0d, expected %0d", decided, dec_best, expected[133:128]));
        end
        if (dec_step !== fields[55:48] || dec_first !== fields[56] || dec_last !== fields[57] ||
            dec_h_first !== fields[59] || dec_alone !== fields[60]) begin
          fail($sformatf("step %0d: step fields differ at the decision output", decided));
        end
        expect_tent = fields[61] && fields[55:48] < 8'd128;
        if (tent_valid !== expect_tent) begin
          fail($sformatf("step %0d: tent_valid %b, expected %b", decided, tent_valid, expect_tent));
        end
        if (tent_valid) begin
          if (tent_symbol !== expected[129:128] || tent_phase !== expected[133:130] || tent_first !== fields[56] ||
              tent_frame !== fields[65:62]) begin
            fail($sformatf("step %0d: tentative decision differs", decided));
          end
          tentative++;
        end
        decided++;
      end
    end
  end

  // step period, measured from the array's own step starts
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (last_start >= 0 && cycle == last_start + longint'(STEP_CYCLES) && corr_valid && !step_start) begin
        fail("step started late although its correlations were ready");
        late_starts++;
      end
      if (step_start) begin
        if (last_start >= 0) begin
          int spacing;
          spacing = int'(cycle - last_start);
          if (spacing < STEP_CYCLES) begin
            fail($sformatf("steps %0d cycles apart", spacing));
          end
          spacing_min = spacing < spacing_min ? spacing : spacing_min;
          spacing_max = spacing > spacing_max ? spacing : spacing_max;
        end
        last_start <= cycle;
      end
    end
  end

  initial begin
    string folder;
    longint limit;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder given");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    for (int i = 0; i < MAX_STEPS; i++) begin
      transfers[i] = '1;
    end
    $readmemh({folder, "/transfers.hex"}, transfers);
    $readmemh({folder, "/corr.hex"}, corr_expect);
    $readmemh({folder, "/decisions.hex"}, decision_expect);
    steps = 0;
    while (steps < MAX_STEPS && !transfers[steps][71]) begin
      steps++;
    end
    if (steps == 0) begin
      $fatal(1, "no transfers read from %s", folder);
    end

    sym_valid   = 1'b0;
    sent        = 0;
    taken       = 0;
    decided     = 0;
    tentative   = 0;
    errors      = 0;
    cycle       = 0;
    last_start  = -1;
    spacing_min = 1 << 30;
    spacing_max = 0;
    late_starts = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    limit = longint'(steps) * (longint'(STEP_CYCLES) + 20) * (longint'(gap) + 100) / 100 + 1000;
    while (decided < steps && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (decided != steps) begin
      fail($sformatf("%0d of %0d steps decided", decided, steps));
    end
    if (taken != steps) begin
      fail($sformatf("%0d of %0d steps taken", taken, steps));
    end
    if (!acs_idle) begin
      fail("not idle after the last step");
    end
    if (gap == 0 && (spacing_min != STEP_CYCLES || spacing_max != STEP_CYCLES)) begin
      fail($sformatf("steps %0d to %0d cycles apart with the correlator fed in every cycle", spacing_min,
                     spacing_max));
    end

    $display("LANES %0d gap %0d: %0d steps, %0d tentative decisions, step spacing %0d to %0d cycles, %0d cycles",
             LANES, gap, decided, tentative, spacing_min, spacing_max, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
