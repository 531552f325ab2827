module bmu_corr (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          sym_valid,
  output logic          sym_ready,
  input  logic [11:0]   sym_x0_re,
  input  logic [11:0]   sym_x0_im,
  input  logic [11:0]   sym_x1_re,
  input  logic [11:0]   sym_x1_im,
  input  logic [7:0]    sym_step,
  input  logic          sym_first,
  input  logic          sym_last,
  input  logic          sym_parity,
  input  logic          sym_h_first,
  input  logic          sym_alone,
  input  logic          sym_tent_enable,
  input  logic [3:0]    sym_frame,
  output logic          corr_valid,
  input  logic          corr_take,
  output logic [191:0]  corr_re,
  output logic [191:0]  corr_im,
  output logic [7:0]    corr_step,
  output logic          corr_first,
  output logic          corr_last,
  output logic          corr_parity,
  output logic          corr_h_first,
  output logic          corr_alone,
  output logic          corr_tent_enable,
  output logic [3:0]    corr_frame,
  output logic          corr_idle
);

  typedef struct packed {
    logic [7:0] step;
    logic       first;
    logic       last;
    logic       parity;
    logic       h_first;
    logic       alone;
    logic       tent_enable;
    logic [3:0] frame;
  } fields_t;

  logic               busy;
  logic [2:0]         phase;
  logic               back_full;
  logic               accept;
  logic               copy;
  logic               input_clk;
  logic               operand_clk;
  logic               head_clk;
  logic               front_clk;
  logic               row_clk;
  logic signed [11:0] x1_re;
  logic signed [11:0] x1_im;
  fields_t            fields;
  fields_t            front_fields;
  logic signed [11:0] next_sample_re;
  logic signed [11:0] next_sample_im;
  logic signed [7:0]  next_reference_re [4];
  logic signed [7:0]  next_reference_im [4];
  logic signed [11:0] sample_re [4];
  logic signed [11:0] sample_im [4];
  logic signed [7:0]  reference_re [4];
  logic signed [7:0]  reference_im [4];
  logic [19:0]        head_re [4];
  logic [19:0]        head_im [4];
  logic [191:0]       back_re;
  logic [191:0]       back_im;
  logic [20:0]        result_re [4];
  logic [20:0]        result_im [4];

  // sequencing
  // Phase 0 forms the four sample-0 terms of the step (the heads, one per predecessor a), and phases 1 to 4
  // each add one row a of sample-1 terms to its head. The sample and references of a phase are registered in
  // the cycle before it, those of phase 0 straight from the accepted transfer.
  assign copy      = back_full && (!corr_valid || corr_take);
  assign sym_ready = !busy && (!back_full || copy);
  assign accept    = sym_valid && sym_ready;
  assign corr_idle = !busy && !back_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      phase      <= '0;
      back_full  <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy  <= 1'b1;
        phase <= '0;
      end else if (busy) begin
        phase <= phase + 3'd1;
        if (phase == 3'd4) begin
          busy      <= 1'b0;
          back_full <= 1'b1;
        end
      end
      if (copy) begin
        back_full  <= 1'b0;
        corr_valid <= 1'b1;
      end else if (corr_take) begin
        corr_valid <= 1'b0;
      end
    end
  end

  // gated clocks of the datapath
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (accept || (busy && phase != 3'd4)),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (busy && phase == 3'd0),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (busy && phase != 3'd0),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  // input register
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1_re  <= '0;
      x1_im  <= '0;
      fields <= '0;
    end else begin
      x1_re  <= sym_x1_re;
      x1_im  <= sym_x1_im;
      fields <= '{step: sym_step, first: sym_first, last: sym_last, parity: sym_parity, h_first: sym_h_first,
                  alone: sym_alone, tent_enable: sym_tent_enable, frame: sym_frame};
    end
  end

  // operands of the next phase
  always_comb begin
    next_sample_re = busy ? x1_re : signed'(sym_x0_re);
    next_sample_im = busy ? x1_im : signed'(sym_x0_im);
    for (int j = 0; j < 4; j++) begin
      if (busy) begin
        next_reference_re[j] = mlsd_pkg::branch_ref_re(fields.parity, 1'b1, 2'(phase), 2'(j));
        next_reference_im[j] = mlsd_pkg::branch_ref_im(fields.parity, 1'b1, 2'(phase), 2'(j));
      end else begin
        next_reference_re[j] = mlsd_pkg::branch_ref_re(sym_parity, 1'b0, 2'(j), 2'd0);
        next_reference_im[j] = mlsd_pkg::branch_ref_im(sym_parity, 1'b0, 2'(j), 2'd0);
      end
    end
  end

  // The sample is held once for each column j, so that a copy feeds two products rather than eight.
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        sample_re[j]    <= '0;
        sample_im[j]    <= '0;
        reference_re[j] <= '0;
        reference_im[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        sample_re[j]    <= next_sample_re;
        sample_im[j]    <= next_sample_im;
        reference_re[j] <= next_reference_re[j];
        reference_im[j] <= next_reference_im[j];
      end
    end
  end

  // four complex products a cycle, each added to a head
  always_comb begin
    logic       head_phase;
    logic [1:0] row;
    head_phase = phase == 3'd0;
    row        = 2'(phase - 3'd1);
    for (int j = 0; j < 4; j++) begin
      logic signed [20:0] addend_re;
      logic signed [20:0] addend_im;
      addend_re    = head_phase ? 21'sd0 : 21'(signed'(head_re[row]));
      addend_im    = head_phase ? 21'sd0 : 21'(signed'(head_im[row]));
      result_re[j] = sample_re[j] * reference_re[j] + sample_im[j] * reference_im[j] + addend_re;
      result_im[j] = sample_im[j] * reference_re[j] - sample_re[j] * reference_im[j] + addend_im;
    end
  end

  // heads: sample-0 terms of predecessor a, kept at full width
  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 4; a++) begin
        head_re[a] <= '0;
        head_im[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 4; a++) begin
        head_re[a] <= result_re[a][19:0];
        head_im[a] <= result_im[a][19:0];
      end
    end
  end

  // back buffer: row a holds C'[a][0..3]
  // Each row enters in the place of row 3 while the rows before it move down one place, so that every product
  // sum drives one row register and a head rather than four rows spread over the buffer.
  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_re <= '0;
      back_im <= '0;
    end else begin
      back_re[143:0] <= back_re[191:48];
      back_im[143:0] <= back_im[191:48];
      for (int b = 0; b < 4; b++) begin
        back_re[144 + 12*b +: 12] <= result_re[b][20:9];
        back_im[144 + 12*b +: 12] <= result_im[b][20:9];
      end
    end
  end

  // front buffer, read by the array through the whole step
  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_re      <= '0;
      corr_im      <= '0;
      front_fields <= '0;
    end else begin
      corr_re      <= back_re;
      corr_im      <= back_im;
      front_fields <= fields;
    end
  end

  assign corr_step        = front_fields.step;
  assign corr_first       = front_fields.first;
  assign corr_last        = front_fields.last;
  assign corr_parity      = front_fields.parity;
  assign corr_h_first     = front_fields.h_first;
  assign corr_alone       = front_fields.alone;
  assign corr_tent_enable = front_fields.tent_enable;
  assign corr_frame       = front_fields.frame;

endmodule
