module combiner
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        det_start,
  input  logic        det_buffer,
  input  logic        det_slot_a,
  input  logic        det_slot_b,
  input  logic        det_alone,
  input  logic        det_h_first,
  input  logic        det_interp_off,
  input  logic [3:0]  det_scale_adj,
  input  logic        det_tent_enable,
  input  logic [3:0]  det_frame,
  output logic        cmb_idle,

  output logic        cmb_pram_req,
  output logic        cmb_pram_write,
  output logic [5:0]  cmb_pram_addr,
  output logic [63:0] cmb_pram_wdata,
  input  logic        cmb_pram_grant,
  input  logic [63:0] pram_rdata,
  input  logic        pram_rvalid,

  output logic        cmb_bram_req,
  output logic        cmb_bram_sel,
  output logic [7:0]  cmb_bram_addr,
  input  logic        cmb_bram_grant,
  input  logic [47:0] bram_rdata,
  input  logic        bram_rvalid,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [11:0] sym_x0_re,
  output logic [11:0] sym_x0_im,
  output logic [11:0] sym_x1_re,
  output logic [11:0] sym_x1_im,
  output logic [7:0]  sym_step,
  output logic        sym_first,
  output logic        sym_last,
  output logic        sym_parity,
  output logic        sym_h_first,
  output logic        sym_alone,
  output logic        sym_tent_enable,
  output logic [3:0]  sym_frame
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    EXPONENT,
    SETUP,
    STREAM
  } state_t;

  localparam logic [1:0] MODE_WIDE = 2'd0;
  localparam logic [1:0] MODE_SUM  = 2'd1;
  localparam logic [1:0] MODE_DIFF = 2'd2;

  // setup schedule: cross products, first scale products, 16 rotations, second scale products, weight rotations
  localparam logic [5:0] STEP_CROSS   = 6'd0;
  localparam logic [5:0] STEP_DOT     = 6'd8;
  localparam logic [5:0] STEP_ANGLE   = 6'd12;
  localparam logic [5:0] STEP_DOT_B   = 6'd28;
  localparam logic [5:0] STEP_ROTATE  = 6'd32;
  localparam logic [5:0] STEP_END     = 6'd39;
  localparam logic [5:0] STEP_END_DOT = 6'd15;

  function automatic logic [5:0] bit_length(input logic [33:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 34; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [26:0] value);
    if (value > 27'sd2047) begin
      sat12 = 12'sd2047;
    end else if (value < -27'sd2048) begin
      sat12 = -12'sd2048;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  state_t      state;
  logic        buffer;
  logic        slot_a;
  logic        slot_b;
  logic        alone;
  logic        interpolate;
  logic        h_first;
  logic [3:0]  scale_adj;
  logic        tent_enable;
  logic [3:0]  frame;
  logic [7:0]  last_step;
  logic [5:0]  step;

  // estimates: h as h0.re, h0.im, h1.re, h1.im and weights in the same order
  logic signed [15:0] gain_a [4];
  logic signed [15:0] gain_b [4];
  logic signed [12:0] start [4];
  logic signed [12:0] slope [4];
  logic [4:0]         exponent_a;
  logic [4:0]         exponent_b;
  logic [3:0]         shift_b;
  logic [3:0]         scale_shift;
  logic [5:0]         length_a;

  // pilot RAM reads
  logic [2:0]  pram_tag;
  logic        pram_data_valid;
  logic        estimate_load;
  logic [2:0]  estimate_issue;
  logic [2:0]  estimate_next;
  logic [2:0]  estimate_return;
  logic [2:0]  estimate_count;

  // block word prefetch
  logic [8:0]  fetch_word;
  logic [8:0]  fetch_total;
  logic [2:0]  reserved;
  logic        word_granted;
  logic [8:0]  fetch_word_next;
  logic [2:0]  reserved_next;
  logic [2:0]  bram_tag;
  logic [47:0] fifo [4];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_fill;
  logic [47:0] fifo_push_data;
  logic        fifo_pop;

  // setup multiplier pair
  logic               setup_valid;
  logic signed [21:0] setup_x0_next;
  logic signed [21:0] setup_x1_next;
  logic signed [8:0]  setup_y0_next;
  logic signed [8:0]  setup_y1_next;
  logic signed [21:0] setup_x0;
  logic signed [21:0] setup_x1;
  logic signed [8:0]  setup_y0;
  logic signed [8:0]  setup_y1;
  logic signed [30:0] setup_p0;
  logic signed [30:0] setup_p1;
  logic signed [33:0] setup_sum;
  logic signed [33:0] setup_acc;
  logic signed [33:0] angle_best;
  logic [3:0]         angle;
  logic signed [21:0] cross_re;
  logic signed [21:0] cross_im;
  logic               issue_valid;
  logic [5:0]         issue_step;
  logic               product_valid;
  logic [5:0]         product_step;
  logic               sum_valid;
  logic [5:0]         sum_step;
  logic               acc_valid;
  logic [5:0]         acc_step;

  // stream
  logic               primed;
  logic [1:0]         prime_wait;
  logic [2:0]         slot;
  logic [7:0]         issue_n;
  logic [7:0]         weight_n;
  logic [1:0]         pending;
  logic               step_ready;
  logic               step_issue;
  logic               stream_valid;
  logic               stream_weight;
  logic               stream_antenna;
  logic               stream_sample;
  logic signed [12:0] stream_x_next [4];
  logic signed [11:0] stream_y_next [4];
  logic signed [12:0] stream_x [4];
  logic signed [11:0] stream_y [4];
  logic               multiply_valid;
  logic               multiply_weight;
  logic               multiply_antenna;
  logic               multiply_sample;
  logic signed [24:0] stream_p [4];
  logic               product_stream_valid;
  logic               product_stream_weight;
  logic               product_stream_antenna;
  logic               product_stream_sample;
  logic signed [11:0] weight_next [4];
  logic signed [11:0] weight [4];
  logic signed [25:0] term_re;
  logic signed [25:0] term_im;
  logic signed [25:0] partial_re;
  logic signed [25:0] partial_im;
  logic signed [25:0] combined_re;
  logic signed [25:0] combined_im;
  logic               combined_valid;
  logic               combined_sample;
  logic signed [26:0] rounded_re;
  logic signed [26:0] rounded_im;
  logic               rounded_valid;
  logic               rounded_sample;
  logic [23:0]        first_sample;
  logic               result_push;
  logic [47:0]        result;

  // output queue, head on the sym port
  logic [1:0]         queue_valid;
  logic [47:0]        queue_head;
  logic [47:0]        queue_tail;
  logic               sym_take;

  logic [11:0] fraction;

  // gated clocks
  logic settings_clk;
  logic gain_a_clk;
  logic gain_b_clk;
  logic start_clk;
  logic slope_clk;
  logic fetch_clk;
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic accumulator_clk;
  logic angle_clk;
  logic cross_clk;
  logic symbol_clk;
  logic weight_next_clk;
  logic partial_clk;
  logic combined_clk;
  logic rounded_clk;
  logic first_clk;
  logic head_clk;
  logic tail_clk;

  assign cmb_idle       = (state == IDLE);
  assign cmb_pram_write = 1'b0;
  assign cmb_pram_wdata = '0;
  assign cmb_bram_sel   = buffer;

  // block control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (det_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (estimate_return == estimate_count) begin
            state <= EXPONENT;
          end
        end
        EXPONENT: begin
          step  <= interpolate ? STEP_CROSS : STEP_DOT;
          state <= SETUP;
        end
        SETUP: begin
          step <= step + 6'd1;
          if (step == (interpolate ? STEP_END : STEP_END_DOT)) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (sym_take && sym_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // block settings
  // det_start comes straight from frame_ctl, so the gate opens for the whole idle state.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (state == IDLE),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer      <= 1'b0;
      slot_a      <= 1'b0;
      slot_b      <= 1'b0;
      alone       <= 1'b0;
      interpolate <= 1'b0;
      h_first     <= 1'b0;
      scale_adj   <= '0;
      tent_enable <= 1'b0;
      frame       <= '0;
      last_step   <= '0;
    end else if (state == IDLE && det_start) begin
      buffer      <= det_buffer;
      slot_a      <= det_slot_a;
      slot_b      <= det_slot_b;
      alone       <= det_alone;
      interpolate <= ~det_alone & ~det_interp_off;
      h_first     <= det_h_first;
      scale_adj   <= det_scale_adj;
      tent_enable <= det_tent_enable;
      frame       <= det_frame;
      last_step   <= det_alone ? 8'd127 : 8'd129;
    end
  end

  // pilot RAM: estimates at the start, tail words at the end
  assign estimate_count  = alone ? 3'd2 : 3'd4;
  assign estimate_next   = estimate_issue + {2'd0, cmb_pram_req & cmb_pram_grant};
  assign pram_data_valid = pram_rvalid & pram_tag[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmb_pram_req    <= 1'b0;
      cmb_pram_addr   <= '0;
      pram_tag        <= '0;
      estimate_issue  <= '0;
      estimate_return <= '0;
    end else begin
      pram_tag <= {pram_tag[1:0], cmb_pram_req & cmb_pram_grant};
      if (state == IDLE) begin
        estimate_issue  <= '0;
        estimate_return <= '0;
      end else begin
        if (state == FETCH) begin
          estimate_issue <= estimate_next;
        end
        if (state == FETCH && pram_data_valid) begin
          estimate_return <= estimate_return + 3'd1;
        end
      end

      if (state == IDLE) begin
        cmb_pram_req  <= det_start;
        cmb_pram_addr <= {2'b11, det_slot_a, 3'b100};
      end else if (state == FETCH) begin
        cmb_pram_req  <= (estimate_next < estimate_count);
        cmb_pram_addr <= {2'b11, estimate_next[1] ? slot_b : slot_a, 2'b10, estimate_next[0]};
      end else if (state == STREAM) begin
        cmb_pram_req  <= (fetch_word_next >= 9'd256) & (fetch_word_next < fetch_total) & (reserved_next < 3'd4);
        cmb_pram_addr <= {2'b11, slot_b, 1'b0, fetch_word_next[1:0]};
      end else begin
        cmb_pram_req <= 1'b0;
      end
    end
  end

  // estimate words
  // The gates open on the request tags rather than on pram_rvalid, which comes from the memory wrapper. Read data
  // returns three cycles after the grant, so pram_tag[2] is high in every cycle that carries the combiner's data.
  assign estimate_load = (state == FETCH) & pram_tag[2];

  clock_gate u_gain_a_gate (
    .clk         (clk),
    .enable      (estimate_load && estimate_return[1:0] == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (gain_a_clk)
  );

  always_ff @(posedge gain_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        gain_a[i] <= '0;
      end
    end else if (state == FETCH && pram_data_valid && estimate_return[1:0] == 2'd0) begin
      for (int i = 0; i < 4; i++) begin
        gain_a[i] <= pram_rdata[16 * i +: 16];
      end
    end
  end

  clock_gate u_gain_b_gate (
    .clk         (clk),
    .enable      (estimate_load && estimate_return[1:0] == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (gain_b_clk)
  );

  always_ff @(posedge gain_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        gain_b[i] <= '0;
      end
    end else if (state == FETCH && pram_data_valid && estimate_return[1:0] == 2'd2) begin
      for (int i = 0; i < 4; i++) begin
        gain_b[i] <= pram_rdata[16 * i +: 16];
      end
    end
  end

  // raw weights from the pilot RAM, then the common exponent
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((estimate_load && estimate_return[1:0] == 2'd1) || state == EXPONENT),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_a <= '0;
      shift_b    <= '0;
      for (int i = 0; i < 4; i++) begin
        start[i] <= '0;
      end
    end else begin
      if (state == FETCH && pram_data_valid && estimate_return[1:0] == 2'd1) begin
        exponent_a <= pram_rdata[52:48];
        for (int i = 0; i < 4; i++) begin
          start[i] <= 13'(signed'(pram_rdata[12 * i +: 12]));
        end
      end
      if (state == EXPONENT) begin
        if (!alone && exponent_b > exponent_a) begin
          for (int i = 0; i < 4; i++) begin
            start[i] <= start[i] >>> (((exponent_b - exponent_a) > 5'd15) ? 5'd15 : (exponent_b - exponent_a));
          end
          shift_b <= 4'd0;
        end else begin
          shift_b <= ((exponent_a - exponent_b) > 5'd15) ? 4'd15 : 4'(exponent_a - exponent_b);
        end
      end
    end
  end

  // slopes: raw, then rotated back by j* in the set-up
  clock_gate u_slope_gate (
    .clk         (clk),
    .enable      ((estimate_load && estimate_return[1:0] == 2'd3) || state == EXPONENT
                  || (acc_valid && acc_step >= STEP_ROTATE)),
    .test_enable (test_enable),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge rst_n) begin
    logic [1:0]         part;
    logic signed [12:0] endpoint;

    if (!rst_n) begin
      exponent_b <= '0;
      for (int i = 0; i < 4; i++) begin
        slope[i] <= '0;
      end
    end else begin
      if (acc_valid && acc_step >= STEP_ROTATE) begin
        part     = 2'(acc_step - STEP_ROTATE);
        endpoint = 13'(setup_acc >>> (5'd6 + 5'(shift_b)));
        slope[part] <= endpoint - start[part];
      end
      if (state == FETCH && pram_data_valid && estimate_return[1:0] == 2'd3) begin
        exponent_b <= pram_rdata[52:48];
        for (int i = 0; i < 4; i++) begin
          slope[i] <= 13'(signed'(pram_rdata[12 * i +: 12]));
        end
      end
      if (state == EXPONENT && !interpolate) begin
        for (int i = 0; i < 4; i++) begin
          slope[i] <= '0;
        end
      end
    end
  end

  // block words, four ahead of the stream
  assign fetch_total     = alone ? 9'd256 : 9'd260;
  assign word_granted    = (cmb_bram_req & cmb_bram_grant) | (state == STREAM & cmb_pram_req & cmb_pram_grant);
  assign fetch_word_next = fetch_word + {8'd0, word_granted};
  assign reserved_next   = reserved + {2'd0, word_granted} - (fifo_pop ? 3'd2 : 3'd0);
  assign fifo_push       = bram_rvalid | (state == STREAM & pram_data_valid);
  assign fifo_push_data  = bram_rvalid ? bram_rdata : pram_rdata[47:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= '0;
      cmb_bram_req <= 1'b0;
      fifo_write   <= '0;
      fifo_read    <= '0;
      fifo_count   <= '0;
    end else if (state == IDLE) begin
      reserved     <= '0;
      cmb_bram_req <= det_start;
      fifo_write   <= '0;
      fifo_read    <= '0;
      fifo_count   <= '0;
    end else begin
      reserved     <= reserved_next;
      cmb_bram_req <= (fetch_word_next < 9'd256) & (reserved_next < 3'd4);
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd2;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - (fifo_pop ? 3'd2 : 3'd0);
    end
  end

  // word address
  // Both registers change only on a granted word, and clear in the first idle cycle. cmb_bram_addr always equals
  // fetch_word[7:0], so a zero fetch_word means both are clear.
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (cmb_bram_req || cmb_pram_req || (state == IDLE && fetch_word != '0)),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word    <= '0;
      cmb_bram_addr <= '0;
    end else if (state == IDLE) begin
      fetch_word    <= '0;
      cmb_bram_addr <= '0;
    end else begin
      fetch_word    <= fetch_word_next;
      cmb_bram_addr <= fetch_word_next[7:0];
    end
  end

  // block read tags, high with bram_rvalid three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bram_tag <= '0;
    end else begin
      bram_tag <= {bram_tag[1:0], cmb_bram_req & cmb_bram_grant};
    end
  end

  // sample queue, one gate a row
  // The row gates open on the read tags, as bram_rvalid and pram_rvalid come from the memory wrappers. The rows
  // still load on fifo_push.
  assign fifo_fill = bram_tag[2] | (state == STREAM & pram_tag[2]);

  for (genvar row = 0; row < 4; row++) begin : g_fifo
    logic        row_clk;
    logic [47:0] word;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (fifo_fill && fifo_write == 2'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (fifo_push && fifo_write == 2'(row)) begin
        word <= fifo_push_data;
      end
    end

    assign fifo[row] = word;
  end

  // setup operands
  always_comb begin
    logic [1:0]         part;
    logic [3:0]         rotation;
    logic signed [15:0] wide_y;

    part          = step[1:0];
    rotation      = 4'(step - STEP_ANGLE);
    wide_y        = '0;
    setup_valid   = 1'b0;
    setup_x0_next = '0;
    setup_x1_next = '0;
    setup_y0_next = '0;
    setup_y1_next = '0;
    if (state == SETUP) begin
      if (step < STEP_DOT) begin
        // g = sum conj(hA) hB, a 16 x 16 product as two 16 x 9 halves
        setup_valid   = 1'b1;
        setup_x0_next = 22'(gain_a[part]);
        setup_x1_next = 22'(gain_a[part]);
        wide_y        = step[2] ? gain_b[part ^ 2'd1] : gain_b[part];
      end else if (step < STEP_ANGLE) begin
        // d = sum A . hA
        setup_valid   = 1'b1;
        setup_x0_next = 22'(start[part]);
        setup_x1_next = 22'(start[part]);
        wide_y        = gain_a[part];
      end else if (step < STEP_DOT_B) begin
        setup_valid   = 1'b1;
        setup_x0_next = cross_re;
        setup_x1_next = cross_im;
        setup_y0_next = 9'(rot_cos(rotation));
        setup_y1_next = 9'(rot_sin(rotation));
      end else if (step < STEP_ROTATE) begin
        // wB . hB, from the raw weights before their rotation
        setup_valid   = 1'b1;
        setup_x0_next = 22'(slope[part]);
        setup_x1_next = 22'(slope[part]);
        wide_y        = gain_b[part];
      end else if (step >= STEP_ROTATE && step < STEP_ROTATE + 6'd4) begin
        // wB' = wB rotated back by j*
        part          = 2'(step - STEP_ROTATE);
        setup_valid   = 1'b1;
        setup_x0_next = 22'(slope[part]);
        setup_x1_next = 22'(slope[part ^ 2'd1]);
        setup_y0_next = 9'(rot_cos(angle));
        setup_y1_next = 9'(rot_sin(angle));
      end
      if (step < STEP_ANGLE || (step >= STEP_DOT_B && step < STEP_ROTATE)) begin
        setup_y0_next = 9'(signed'({1'b0, wide_y[7:0]}));
        setup_y1_next = 9'(wide_y >>> 8);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_step    <= '0;
      product_valid <= 1'b0;
      product_step  <= '0;
      sum_valid     <= 1'b0;
      sum_step      <= '0;
      acc_valid     <= 1'b0;
      acc_step      <= '0;
    end else begin
      issue_valid   <= setup_valid;
      issue_step    <= step;
      product_valid <= issue_valid;
      product_step  <= issue_step;
      sum_valid     <= product_valid;
      sum_step      <= product_step;
      acc_valid     <= sum_valid;
      acc_step      <= sum_step;
    end
  end

  // setup pipeline: operands, products, sum, accumulate, write back
  // Operands are zero outside the set-up and its valid steps, and so are the products and the sum one and two
  // cycles later. Each gate stays open one cycle past its stage's valid, to load those zeros, and then closes.
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (state == SETUP || issue_valid),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_x0 <= '0;
      setup_x1 <= '0;
      setup_y0 <= '0;
      setup_y1 <= '0;
    end else begin
      setup_x0 <= setup_x0_next;
      setup_x1 <= setup_x1_next;
      setup_y0 <= setup_y0_next;
      setup_y1 <= setup_y1_next;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (issue_valid || product_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_p0 <= '0;
      setup_p1 <= '0;
    end else begin
      setup_p0 <= setup_x0 * setup_y0;
      setup_p1 <= setup_x1 * setup_y1;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid || sum_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    logic [1:0] mode;

    if (!rst_n) begin
      setup_sum <= '0;
    end else begin
      if (product_step < STEP_ANGLE || (product_step >= STEP_DOT_B && product_step < STEP_ROTATE)) begin
        mode = MODE_WIDE;
      end else if (product_step >= STEP_ROTATE && product_step[0] != STEP_ROTATE[0]) begin
        mode = MODE_DIFF;
      end else begin
        mode = MODE_SUM;
      end
      case (mode)
        MODE_WIDE: setup_sum <= 34'(setup_p0) + (34'(setup_p1) <<< 8);
        MODE_DIFF: setup_sum <= 34'(setup_p0) - 34'(setup_p1);
        default:   setup_sum <= 34'(setup_p0) + 34'(setup_p1);
      endcase
    end
  end

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  // g.im takes hA.im hB.re with a minus sign
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_acc <= '0;
    end else if (sum_valid) begin
      if (sum_step == STEP_CROSS || sum_step == STEP_CROSS + 6'd4 || sum_step == STEP_DOT || sum_step == STEP_DOT_B
          || sum_step >= STEP_ROTATE) begin
        setup_acc <= setup_sum;
      end else if (sum_step == STEP_CROSS + 6'd5 || sum_step == STEP_CROSS + 6'd7) begin
        setup_acc <= setup_acc - setup_sum;
      end else begin
        setup_acc <= setup_acc + setup_sum;
      end
    end
  end

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (angle_clk)
  );

  // j* by the largest metric, ties to the lowest j
  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_best <= '0;
      angle      <= '0;
    end else if (sum_valid && sum_step >= STEP_ANGLE && sum_step < STEP_DOT_B) begin
      if (sum_step == STEP_ANGLE || setup_sum > angle_best) begin
        angle_best <= setup_sum;
        angle      <= 4'(sum_step - STEP_ANGLE);
      end
    end
  end

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (test_enable),
    .gated_clk   (cross_clk)
  );

  // cross products and the block scale, from the larger endpoint: bitlen(max(dA, dB, 0)) is the larger of the two
  // lengths, and the length of wB . hB >> shift_b is its own less shift_b
  function automatic logic [3:0] block_shift(input logic [5:0] length, input logic [3:0] adjust);
    logic signed [7:0] exponent;

    exponent = signed'(8'(length)) - 8'sd11 + 8'(signed'(adjust));
    if (exponent < 8'sd0) begin
      block_shift = 4'd0;
    end else if (exponent > 8'sd15) begin
      block_shift = 4'd15;
    end else begin
      block_shift = exponent[3:0];
    end
  endfunction

  always_ff @(posedge cross_clk or negedge rst_n) begin
    logic [5:0] length;

    if (!rst_n) begin
      cross_re    <= '0;
      cross_im    <= '0;
      length_a    <= '0;
      scale_shift <= '0;
    end else begin
      if (acc_valid && acc_step == STEP_CROSS + 6'd3) begin
        cross_re <= 22'(setup_acc >>> 12);
      end
      if (acc_valid && acc_step == STEP_CROSS + 6'd7) begin
        cross_im <= 22'(setup_acc >>> 12);
      end
      if (acc_valid && acc_step == STEP_DOT + 6'd3) begin
        length = setup_acc[33] ? 6'd0 : bit_length(setup_acc);
        length_a    <= length;
        scale_shift <= block_shift(length, scale_adj);
      end
      if (acc_valid && acc_step == STEP_DOT_B + 6'd3) begin
        length = setup_acc[33] ? 6'd0 : bit_length(setup_acc);
        length = (length > 6'(shift_b)) ? (length - 6'(shift_b)) : 6'd0;
        if (length_a > length) begin
          length = length_a;
        end
        scale_shift <= block_shift(length, scale_adj);
      end
    end
  end

  // stream steps: slot 0 forms the next weight, slots 1 to 4 one antenna of one sample each
  assign fraction    = 12'(((17'(weight_n) + 17'd12) * 17'd431) >> 6);
  assign step_ready  = (state == STREAM) & primed & (slot == 3'd0) & (pending < 2'd2) & (fifo_count >= 3'd2);
  assign step_issue  = step_ready & (issue_n <= last_step);
  assign fifo_pop    = (slot == 3'd4);

  always_comb begin
    logic [47:0]        word;
    logic               antenna;
    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;

    stream_valid   = 1'b0;
    stream_weight  = 1'b0;
    stream_antenna = 1'b0;
    stream_sample  = 1'b0;
    word           = (slot <= 3'd2) ? fifo[fifo_read] : fifo[fifo_read + 2'd1];
    antenna        = (slot == 3'd2) || (slot == 3'd4);
    sample_re      = word[24 * antenna +: 12];
    sample_im      = word[24 * antenna + 12 +: 12];
    for (int i = 0; i < 4; i++) begin
      stream_x_next[i] = slope[i];
      stream_y_next[i] = fraction;
    end
    if ((state == STREAM && !primed && prime_wait == 2'd0) || step_issue) begin
      stream_valid  = 1'b1;
      stream_weight = 1'b1;
    end else if (slot != 3'd0) begin
      stream_valid     = 1'b1;
      stream_antenna   = antenna;
      stream_sample    = (slot >= 3'd3);
      stream_x_next[0] = 13'(weight[2 * antenna]);
      stream_y_next[0] = sample_re;
      stream_x_next[1] = 13'(weight[2 * antenna + 1]);
      stream_y_next[1] = sample_im;
      stream_x_next[2] = 13'(weight[2 * antenna]);
      stream_y_next[2] = sample_im;
      stream_x_next[3] = 13'(weight[2 * antenna + 1]);
      stream_y_next[3] = sample_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed     <= 1'b0;
      prime_wait <= '0;
      slot       <= '0;
      pending    <= '0;
    end else if (state != STREAM) begin
      primed     <= 1'b0;
      prime_wait <= '0;
      slot       <= '0;
      pending    <= '0;
    end else begin
      // the first weight must be written before step 0 takes it
      if (!primed) begin
        prime_wait <= prime_wait + 2'd1;
        if (prime_wait == 2'd2) begin
          primed <= 1'b1;
        end
      end
      if (step_issue) begin
        slot <= 3'd1;
      end else if (slot == 3'd4) begin
        slot <= 3'd0;
      end else if (slot != 3'd0) begin
        slot <= slot + 3'd1;
      end
      pending <= pending + {1'b0, step_issue} - {1'b0, sym_take};
    end
  end

  // step counts and the weight of the step
  // The counts clear in the first cycle after the stream, while primed is still high, and stay clear until the
  // next stream. In the stream they count only while priming or on a step.
  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (step_ready || ((state == STREAM) != primed)),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_n  <= '0;
      weight_n <= '0;
      for (int i = 0; i < 4; i++) begin
        weight[i] <= '0;
      end
    end else if (state != STREAM) begin
      issue_n  <= '0;
      weight_n <= '0;
    end else begin
      if (stream_valid && stream_weight) begin
        weight_n <= weight_n + 8'd1;
      end
      if (step_issue) begin
        issue_n <= issue_n + 8'd1;
        for (int i = 0; i < 4; i++) begin
          weight[i] <= weight_next[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid         <= 1'b0;
      multiply_weight        <= 1'b0;
      multiply_antenna       <= 1'b0;
      multiply_sample        <= 1'b0;
      product_stream_valid   <= 1'b0;
      product_stream_weight  <= 1'b0;
      product_stream_antenna <= 1'b0;
      product_stream_sample  <= 1'b0;
      combined_valid         <= 1'b0;
      combined_sample        <= 1'b0;
      rounded_valid          <= 1'b0;
      rounded_sample         <= 1'b0;
    end else begin
      multiply_valid         <= stream_valid;
      multiply_weight        <= stream_weight;
      multiply_antenna       <= stream_antenna;
      multiply_sample        <= stream_sample;
      product_stream_valid   <= multiply_valid;
      product_stream_weight  <= multiply_weight;
      product_stream_antenna <= multiply_antenna;
      product_stream_sample  <= multiply_sample;
      combined_valid         <= product_stream_valid & ~product_stream_weight & product_stream_antenna;
      combined_sample        <= product_stream_sample;
      rounded_valid          <= combined_valid;
      rounded_sample         <= combined_sample;
    end
  end

  // stream pipeline: operands and products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        stream_x[i] <= '0;
        stream_y[i] <= '0;
        stream_p[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        stream_x[i] <= stream_x_next[i];
        stream_y[i] <= stream_y_next[i];
        stream_p[i] <= stream_x[i] * stream_y[i];
      end
    end
  end

  // w_n = A + (D f_n >> 10)
  clock_gate u_weight_next_gate (
    .clk         (clk),
    .enable      (product_stream_valid && product_stream_weight),
    .test_enable (test_enable),
    .gated_clk   (weight_next_clk)
  );

  always_ff @(posedge weight_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        weight_next[i] <= '0;
      end
    end else if (product_stream_valid && product_stream_weight) begin
      for (int i = 0; i < 4; i++) begin
        weight_next[i] <= 12'(start[i] + 13'(stream_p[i] >>> 10));
      end
    end
  end

  // antenna sums
  assign term_re = 26'(stream_p[0]) + 26'(stream_p[1]);
  assign term_im = 26'(stream_p[2]) - 26'(stream_p[3]);

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_stream_valid && !product_stream_weight && !product_stream_antenna),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else if (product_stream_valid && !product_stream_weight && !product_stream_antenna) begin
      partial_re <= term_re;
      partial_im <= term_im;
    end
  end

  clock_gate u_combined_gate (
    .clk         (clk),
    .enable      (product_stream_valid && !product_stream_weight && product_stream_antenna),
    .test_enable (test_enable),
    .gated_clk   (combined_clk)
  );

  always_ff @(posedge combined_clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_re <= '0;
      combined_im <= '0;
    end else if (product_stream_valid && !product_stream_weight && product_stream_antenna) begin
      combined_re <= partial_re + term_re;
      combined_im <= partial_im + term_im;
    end
  end

  // nearest, ties away from zero
  // The sums change only in the cycle before combined_valid, and scale_shift only under acc_valid, which is
  // still high in the cycle after, so the gate opens in every cycle where the rounded values could change.
  clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (combined_valid || acc_valid),
    .test_enable (test_enable),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk or negedge rst_n) begin
    logic signed [26:0] bias_re;
    logic signed [26:0] bias_im;
    logic signed [26:0] half;

    if (!rst_n) begin
      rounded_re <= '0;
      rounded_im <= '0;
    end else begin
      half    = (scale_shift == 4'd0) ? 27'sd0 : (27'sd1 <<< (scale_shift - 4'd1));
      bias_re = half - ((scale_shift != 4'd0 && combined_re < 26'sd0) ? 27'sd1 : 27'sd0);
      bias_im = half - ((scale_shift != 4'd0 && combined_im < 26'sd0) ? 27'sd1 : 27'sd0);
      rounded_re <= 27'(combined_re) + bias_re;
      rounded_im <= 27'(combined_im) + bias_im;
    end
  end

  // saturation
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (rounded_valid && !rounded_sample),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= '0;
    end else if (rounded_valid && !rounded_sample) begin
      first_sample <= {sat12(rounded_im >>> scale_shift), sat12(rounded_re >>> scale_shift)};
    end
  end

  assign result_push = rounded_valid & rounded_sample;
  assign result      = {sat12(rounded_im >>> scale_shift), sat12(rounded_re >>> scale_shift), first_sample};

  // output queue of two, enough for the two steps in flight
  assign sym_take  = queue_valid[0] & sym_ready;
  assign sym_valid = queue_valid[0];
  assign sym_x0_re = queue_head[11:0];
  assign sym_x0_im = queue_head[23:12];
  assign sym_x1_re = queue_head[35:24];
  assign sym_x1_im = queue_head[47:36];
  assign sym_h_first     = h_first;
  assign sym_alone       = alone;
  assign sym_tent_enable = tent_enable;
  assign sym_frame       = frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      sym_step    <= '0;
      sym_first   <= 1'b0;
      sym_last    <= 1'b0;
      sym_parity  <= 1'b0;
    end else begin
      if (sym_take) begin
        queue_valid[0] <= queue_valid[1] | result_push;
        queue_valid[1] <= queue_valid[1] & result_push;
      end else if (result_push) begin
        if (!queue_valid[0]) begin
          queue_valid[0] <= 1'b1;
        end else begin
          queue_valid[1] <= 1'b1;
        end
      end

      if (state == IDLE) begin
        sym_step   <= '0;
        sym_first  <= 1'b1;
        sym_last   <= 1'b0;
        sym_parity <= det_h_first;
      end else if (sym_take) begin
        sym_step   <= sym_step + 8'd1;
        sym_first  <= 1'b0;
        sym_last   <= (sym_step + 8'd1 == last_step);
        sym_parity <= ~sym_parity;
      end
    end
  end

  // queue rows
  // A row loads only with a symbol and holds when a take leaves it empty, so the sym data hold while sym_valid is
  // low. sym_take follows sym_ready from the correlator, so the gates open on result_push and a waiting second row.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (queue_valid[1] || result_push),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (sym_take && queue_valid[1]) begin
      queue_head <= queue_tail;
    end else if (result_push && (sym_take || !queue_valid[0])) begin
      queue_head <= result;
    end
  end

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (result_push),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else if (result_push && (sym_take ? queue_valid[1] : queue_valid[0])) begin
      queue_tail <= result;
    end
  end

endmodule
