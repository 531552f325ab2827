module chan_est
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        pilot_valid,
  input  logic [5:0]  pilot_index,
  input  logic [47:0] pilot_data,
  input  logic        pilot_h_first,
  input  logic        pilot_slot,
  input  logic [6:0]  pilot_frame,
  input  logic        est_start,
  output logic        est_done,
  output logic        est_idle,

  output logic [7:0]  quality_frame,
  output logic [7:0]  quality_signal0,
  output logic [7:0]  quality_signal1,
  output logic [7:0]  quality_noise0,
  output logic [7:0]  quality_noise1,
  output logic        quality_load,

  output logic        est_pram_req,
  output logic        est_pram_write,
  output logic [5:0]  est_pram_addr,
  output logic [63:0] est_pram_wdata,
  input  logic        est_pram_grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] pram_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pram_rvalid
);

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    GAIN,
    READ,
    DRAIN,
    NORM_COV,
    ADJUGATE,
    NORM_WEIGHT,
    SHIFT,
    WRITE_GAIN,
    WRITE_WEIGHT
  } state_t;

  localparam logic [1:0] ACC_LOAD  = 2'd0;
  localparam logic [1:0] ACC_ADD   = 2'd1;
  localparam logic [1:0] ACC_SUB   = 2'd2;
  localparam logic [1:0] ACC_ADD13 = 2'd3;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      sat12 = 12'sd2047;
    end else if (value < -16'sd2048) begin
      sat12 = -12'sd2048;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -17'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic [15:0] part_size(input logic signed [15:0] part);
    part_size = part[15] ? 16'(-part) : 16'(part);
  endfunction

  // the three bits below the leading one, from the value and its bit length
  function automatic logic [2:0] code_fraction(input logic [28:0] value, input logic [4:0] length);
    code_fraction = 3'({value, 4'b0000} >> length);
  endfunction

  state_t      state;
  logic        slot;
  logic        h_first;
  logic [4:0]  step;
  logic        gated_clk;
  logic        clock_enable;

  // pass 1 control
  logic        pass1_active;
  logic [1:0]  pass1_phase;
  logic        pass1_first;
  logic        pass1_product_valid;
  logic [1:0]  pass1_product_phase;
  logic        pass1_product_first;
  logic        pass1_busy;

  // pass 1 datapath
  logic [47:0]        pass1_word;
  logic signed [7:0]  pass1_ref_re;
  logic signed [7:0]  pass1_ref_im;
  logic signed [11:0] pass1_x [2];
  logic signed [7:0]  pass1_y;
  logic signed [19:0] pass1_product [2];
  logic signed [25:0] gain_sum_re [2];
  logic signed [25:0] gain_sum_im [2];

  // gains h0.re, h0.im, h1.re, h1.im
  logic signed [15:0] gain [4];

  // pass 2 control
  logic [2:0]  read_tag;
  logic        read_data_valid;
  logic [5:0]  return_index;
  logic        stage_a_valid;
  logic        stage_a_last;
  logic        stage_b_valid;
  logic        stage_b_last;
  logic        stage_c_valid;
  logic        stage_c_last;
  logic        stage_d_valid;
  logic        stage_d_last;
  logic        stage_e_valid;
  logic        stage_e_last;
  logic        cov_done;

  // pass 2 datapath
  logic [47:0]        sample_a;
  logic signed [7:0]  ref_a_re;
  logic signed [7:0]  ref_a_im;
  logic [47:0]        sample_b;
  logic signed [23:0] predict_product [8];
  logic signed [11:0] error_re [2];
  logic signed [11:0] error_im [2];
  logic signed [23:0] error_product [8];

  // covariance R00, R11, R01.re, R01.im
  logic signed [24:0] pair_sum [4];
  logic signed [29:0] cov [4];
  logic [3:0]         cov_shift;

  // post multiplier control
  logic        issue_valid;
  logic        issue_gain;
  logic        issue_last;
  logic [1:0]  issue_op;
  logic [1:0]  issue_index;
  logic        product_valid;
  logic        product_gain;
  logic        product_last;
  logic [1:0]  product_op;
  logic [1:0]  product_index;
  logic        acc_valid;
  logic        acc_gain;
  logic        acc_last;
  logic [1:0]  acc_index;

  // post multiplier datapath
  logic signed [15:0] x_select;
  logic signed [15:0] y_select;
  logic [1:0]         op_select;
  logic               op_valid;
  logic               op_last;
  logic [1:0]         op_index;
  logic signed [15:0] x_operand;
  logic signed [15:0] y_operand;
  logic signed [31:0] post_product;
  logic signed [40:0] post_acc;

  // adjugate products v0.re, v0.im, v1.re, v1.im, shifted in place to the weights
  logic signed [32:0] adjugate [4];
  logic [31:0]        magnitude;
  logic [4:0]         weight_shift;
  logic signed [11:0] weight;

  logic [14:0] reciprocal;

  // antenna quality
  logic [6:0]  estimate_frame;
  logic [15:0] gain_size [4];
  logic [15:0] magnitude0;
  logic [15:0] magnitude1;
  logic [1:0]  real_larger;
  logic [4:0]  signal_length0;
  logic [4:0]  signal_length1;
  logic [4:0]  noise_length0;
  logic [4:0]  noise_length1;
  logic        magnitude_load;
  logic        length_load;
  logic        magnitude_clk;
  logic        length_clk;
  logic        quality_clk;

  assign reciprocal = h_first ? EST_RECIPROCAL_H1 : EST_RECIPROCAL_H0;

  // clock gate
  assign pass1_busy   = pass1_active | pass1_product_valid;
  assign clock_enable = pilot_valid | pass1_busy | (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // pass 1 sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_active        <= 1'b0;
      pass1_phase         <= 2'd0;
      pass1_product_valid <= 1'b0;
      pass1_product_phase <= 2'd0;
      pass1_product_first <= 1'b0;
    end else begin
      if (pilot_valid) begin
        pass1_active <= 1'b1;
        pass1_phase  <= 2'd0;
      end else if (pass1_active) begin
        pass1_phase <= pass1_phase + 2'd1;
        if (pass1_phase == 2'd3) begin
          pass1_active <= 1'b0;
        end
      end
      pass1_product_valid <= pass1_active;
      pass1_product_phase <= pass1_phase;
      pass1_product_first <= pass1_first;
    end
  end

  // products in order r.re z.re, r.im z.im, r.im z.re, r.re z.im
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (pass1_phase[0] ^ pass1_phase[1]) begin
        pass1_x[a] = pass1_word[24 * a + 12 +: 12];
      end else begin
        pass1_x[a] = pass1_word[24 * a +: 12];
      end
    end
    pass1_y = pass1_phase[0] ? pass1_ref_im : pass1_ref_re;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass1_word   <= '0;
      pass1_ref_re <= '0;
      pass1_ref_im <= '0;
      pass1_first  <= 1'b0;
      for (int a = 0; a < 2; a++) begin
        pass1_product[a] <= '0;
        gain_sum_re[a]   <= '0;
        gain_sum_im[a]   <= '0;
      end
    end else begin
      if (pilot_valid) begin
        pass1_word   <= pilot_data;
        pass1_ref_re <= pilot_ref_re(pilot_h_first, pilot_index);
        pass1_ref_im <= pilot_ref_im(pilot_h_first, pilot_index);
        pass1_first  <= (pilot_index == 6'd4);
      end
      for (int a = 0; a < 2; a++) begin
        pass1_product[a] <= pass1_x[a] * pass1_y;
        if (pass1_product_valid) begin
          case (pass1_product_phase)
            2'd0: gain_sum_re[a] <= (pass1_product_first ? 26'sd0 : gain_sum_re[a]) + 26'(pass1_product[a]);
            2'd1: gain_sum_re[a] <= gain_sum_re[a] + 26'(pass1_product[a]);
            2'd2: gain_sum_im[a] <= (pass1_product_first ? 26'sd0 : gain_sum_im[a]) + 26'(pass1_product[a]);
            default: gain_sum_im[a] <= gain_sum_im[a] - 26'(pass1_product[a]);
          endcase
        end
      end
    end
  end

  // main sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      slot           <= 1'b0;
      h_first        <= 1'b0;
      step           <= '0;
      est_done       <= 1'b0;
      est_pram_req   <= 1'b0;
      est_pram_write <= 1'b0;
      est_pram_addr  <= '0;
    end else begin
      est_done <= 1'b0;
      case (state)
        IDLE: begin
          if (est_start) begin
            slot    <= pilot_slot;
            h_first <= pilot_h_first;
            state   <= SETTLE;
          end
        end
        SETTLE: begin
          if (!pass1_busy) begin
            step  <= '0;
            state <= GAIN;
          end
        end
        GAIN: begin
          step <= step + 5'd1;
          if (step == 5'd7) begin
            est_pram_req   <= 1'b1;
            est_pram_write <= 1'b0;
            est_pram_addr  <= 6'd4;
            state          <= READ;
          end
        end
        READ: begin
          if (est_pram_grant) begin
            est_pram_addr <= est_pram_addr + 6'd1;
            if (est_pram_addr == 6'd47) begin
              est_pram_req <= 1'b0;
              state        <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (cov_done) begin
            state <= NORM_COV;
          end
        end
        NORM_COV: begin
          step  <= '0;
          state <= ADJUGATE;
        end
        ADJUGATE: begin
          step <= step + 5'd1;
          if (step == 5'd17) begin
            state <= NORM_WEIGHT;
          end
        end
        NORM_WEIGHT: begin
          step  <= '0;
          state <= SHIFT;
        end
        SHIFT: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            est_pram_req   <= 1'b1;
            est_pram_write <= 1'b1;
            est_pram_addr  <= {2'b11, slot, 3'b100};
            state          <= WRITE_GAIN;
          end
        end
        WRITE_GAIN: begin
          if (est_pram_grant) begin
            est_pram_addr <= {2'b11, slot, 3'b101};
            state         <= WRITE_WEIGHT;
          end
        end
        WRITE_WEIGHT: begin
          if (est_pram_grant) begin
            est_pram_req   <= 1'b0;
            est_pram_write <= 1'b0;
            est_done       <= 1'b1;
            state          <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign est_idle = (state == IDLE);

  // antenna quality, from the gains and the unnormalised covariance of the estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_frame <= '0;
    end else if (est_start && (state == IDLE)) begin
      estimate_frame <= pilot_frame;
    end
  end

  // The gains and R are complete at NORM_COV and hold until the next estimate starts. The magnitudes and the bit
  // lengths are formed in steps while the weights are, because a code formed whole from R takes more than a period,
  // so the load one cycle after est_done only shifts each value by its registered length.
  assign magnitude_load = (state == NORM_COV) || (state == NORM_WEIGHT);
  assign length_load    = (state == SHIFT) && (step == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_load <= 1'b0;
    end else begin
      quality_load <= est_done;
    end
  end

  // gain magnitudes, the larger part first and half the smaller one added
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gain_size[i] = part_size(gain[i]);
    end
  end

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude0  <= '0;
      magnitude1  <= '0;
      real_larger <= '0;
    end else if (state == NORM_COV) begin
      real_larger[0] <= gain_size[0] > gain_size[1];
      real_larger[1] <= gain_size[2] > gain_size[3];
      magnitude0     <= (gain_size[0] > gain_size[1]) ? gain_size[0] : gain_size[1];
      magnitude1     <= (gain_size[2] > gain_size[3]) ? gain_size[2] : gain_size[3];
    end else if (state == NORM_WEIGHT) begin
      magnitude0 <= magnitude0 + ((real_larger[0] ? gain_size[1] : gain_size[0]) >> 1);
      magnitude1 <= magnitude1 + ((real_larger[1] ? gain_size[3] : gain_size[2]) >> 1);
    end
  end

  // bit lengths
  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_load),
    .test_enable (test_enable),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_length0 <= '0;
      signal_length1 <= '0;
      noise_length0  <= '0;
      noise_length1  <= '0;
    end else if (length_load) begin
      signal_length0 <= 5'(bit_length(32'(magnitude0)));
      signal_length1 <= 5'(bit_length(32'(magnitude1)));
      noise_length0  <= 5'(bit_length(32'(cov[0][28:0])));
      noise_length1  <= 5'(bit_length(32'(cov[1][28:0])));
    end
  end

  // codes
  clock_gate u_quality_gate (
    .clk         (clk),
    .enable      (quality_load),
    .test_enable (test_enable),
    .gated_clk   (quality_clk)
  );

  always_ff @(posedge quality_clk or negedge rst_n) begin
    if (!rst_n) begin
      quality_frame   <= '0;
      quality_signal0 <= '0;
      quality_signal1 <= '0;
      quality_noise0  <= '0;
      quality_noise1  <= '0;
    end else if (quality_load) begin
      quality_frame   <= {1'b1, estimate_frame};
      quality_signal0 <= {signal_length0, code_fraction(29'(magnitude0), signal_length0)};
      quality_signal1 <= {signal_length1, code_fraction(29'(magnitude1), signal_length1)};
      quality_noise0  <= {noise_length0, code_fraction(cov[0][28:0], noise_length0)};
      quality_noise1  <= {noise_length1, code_fraction(cov[1][28:0], noise_length1)};
    end
  end

  assign est_pram_wdata = est_pram_addr[0]
    ? {11'd0, weight_shift, adjugate[3][11:0], adjugate[2][11:0], adjugate[1][11:0], adjugate[0][11:0]}
    : {gain[3], gain[2], gain[1], gain[0]};

  // own read data, since the read port is shared with the combiner
  assign read_data_valid = pram_rvalid & read_tag[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag      <= '0;
      return_index  <= '0;
      stage_a_valid <= 1'b0;
      stage_a_last  <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_b_last  <= 1'b0;
      stage_c_valid <= 1'b0;
      stage_c_last  <= 1'b0;
      stage_d_valid <= 1'b0;
      stage_d_last  <= 1'b0;
      stage_e_valid <= 1'b0;
      stage_e_last  <= 1'b0;
      cov_done      <= 1'b0;
    end else begin
      read_tag <= {read_tag[1:0], est_pram_req & est_pram_grant & ~est_pram_write};
      if (state == GAIN) begin
        return_index <= 6'd4;
      end else if (read_data_valid) begin
        return_index <= return_index + 6'd1;
      end
      stage_a_valid <= read_data_valid;
      stage_a_last  <= read_data_valid & (return_index == 6'd47);
      stage_b_valid <= stage_a_valid;
      stage_b_last  <= stage_a_last;
      stage_c_valid <= stage_b_valid;
      stage_c_last  <= stage_b_last;
      stage_d_valid <= stage_c_valid;
      stage_d_last  <= stage_c_last;
      stage_e_valid <= stage_d_valid;
      stage_e_last  <= stage_d_last;
      cov_done      <= stage_e_last;
    end
  end

  // pass 2 datapath
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a <= '0;
      ref_a_re <= '0;
      ref_a_im <= '0;
      sample_b <= '0;
      for (int i = 0; i < 8; i++) begin
        predict_product[i] <= '0;
        error_product[i]   <= '0;
      end
      for (int a = 0; a < 2; a++) begin
        error_re[a] <= '0;
        error_im[a] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        pair_sum[i] <= '0;
        cov[i]      <= '0;
      end
    end else begin
      // residuals
      sample_a <= pram_rdata[47:0];
      ref_a_re <= pilot_ref_re(h_first, return_index);
      ref_a_im <= pilot_ref_im(h_first, return_index);
      sample_b <= sample_a;
      for (int a = 0; a < 2; a++) begin
        predict_product[4 * a]     <= gain[2 * a] * ref_a_re;
        predict_product[4 * a + 1] <= gain[2 * a + 1] * ref_a_im;
        predict_product[4 * a + 2] <= gain[2 * a] * ref_a_im;
        predict_product[4 * a + 3] <= gain[2 * a + 1] * ref_a_re;
        error_re[a] <= sat12(16'(signed'(sample_b[24 * a +: 12]))
          - 16'((25'(predict_product[4 * a]) - 25'(predict_product[4 * a + 1])) >>> 10));
        error_im[a] <= sat12(16'(signed'(sample_b[24 * a + 12 +: 12]))
          - 16'((25'(predict_product[4 * a + 2]) + 25'(predict_product[4 * a + 3])) >>> 10));
      end

      // covariance products
      error_product[0] <= error_re[0] * error_re[0];
      error_product[1] <= error_im[0] * error_im[0];
      error_product[2] <= error_re[1] * error_re[1];
      error_product[3] <= error_im[1] * error_im[1];
      error_product[4] <= error_re[0] * error_re[1];
      error_product[5] <= error_im[0] * error_im[1];
      error_product[6] <= error_im[0] * error_re[1];
      error_product[7] <= error_re[0] * error_im[1];

      // product pairs, registered ahead of the wide sums
      pair_sum[0] <= 25'(error_product[0]) + 25'(error_product[1]);
      pair_sum[1] <= 25'(error_product[2]) + 25'(error_product[3]);
      pair_sum[2] <= 25'(error_product[4]) + 25'(error_product[5]);
      pair_sum[3] <= 25'(error_product[6]) - 25'(error_product[7]);

      // diagonal loading of 64
      if (state == GAIN) begin
        cov[0] <= 30'sd64;
        cov[1] <= 30'sd64;
        cov[2] <= 30'sd0;
        cov[3] <= 30'sd0;
      end else if (stage_e_valid) begin
        for (int i = 0; i < 4; i++) begin
          cov[i] <= cov[i] + 30'(pair_sum[i]);
        end
      end
    end
  end

  // post multiplier operands
  always_comb begin
    logic signed [29:0] cov_select;
    logic [1:0]         term;
    logic [1:0]         vector;
    logic [1:0]         part;

    x_select  = '0;
    y_select  = '0;
    op_select = ACC_LOAD;
    op_valid  = 1'b0;
    op_last   = 1'b0;
    op_index  = '0;
    term      = step[1:0];
    vector    = step[3:2];
    part      = step[2:1];

    // h = G c >> 24 from the low and high 13 bits of G
    cov_select = cov[0];
    if (state == GAIN) begin
      op_valid = 1'b1;
      op_index = part;
      y_select = 16'(signed'({1'b0, reciprocal}));
      if (step[0]) begin
        op_select = ACC_ADD13;
        op_last   = 1'b1;
        case (part)
          2'd0: x_select = 16'(gain_sum_re[0] >>> 13);
          2'd1: x_select = 16'(gain_sum_im[0] >>> 13);
          2'd2: x_select = 16'(gain_sum_re[1] >>> 13);
          default: x_select = 16'(gain_sum_im[1] >>> 13);
        endcase
      end else begin
        op_select = ACC_LOAD;
        case (part)
          2'd0: x_select = 16'(signed'({1'b0, gain_sum_re[0][12:0]}));
          2'd1: x_select = 16'(signed'({1'b0, gain_sum_im[0][12:0]}));
          2'd2: x_select = 16'(signed'({1'b0, gain_sum_re[1][12:0]}));
          default: x_select = 16'(signed'({1'b0, gain_sum_im[1][12:0]}));
        endcase
      end
    end

    // v0 = S11 h0 - S01 h1, v1 = S00 h1 - conj(S01) h0
    if (state == ADJUGATE && step[4] == 1'b0 && term != 2'd3) begin
      op_valid = 1'b1;
      op_index = vector;
      case (term)
        2'd0: begin
          cov_select = vector[1] ? cov[0] : cov[1];
          y_select   = gain[vector];
          op_select  = ACC_LOAD;
        end
        2'd1: begin
          cov_select = cov[2];
          y_select   = gain[vector ^ 2'd2];
          op_select  = ACC_SUB;
        end
        default: begin
          cov_select = cov[3];
          y_select   = gain[vector ^ 2'd3];
          op_select  = (vector[0] == vector[1]) ? ACC_ADD : ACC_SUB;
          op_last    = 1'b1;
        end
      endcase
      x_select = 16'(cov_select >>> cov_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      issue_gain    <= 1'b0;
      issue_last    <= 1'b0;
      issue_op      <= ACC_LOAD;
      issue_index   <= '0;
      product_valid <= 1'b0;
      product_gain  <= 1'b0;
      product_last  <= 1'b0;
      product_op    <= ACC_LOAD;
      product_index <= '0;
      acc_valid     <= 1'b0;
      acc_gain      <= 1'b0;
      acc_last      <= 1'b0;
      acc_index     <= '0;
    end else begin
      issue_valid   <= op_valid;
      issue_gain    <= (state == GAIN);
      issue_last    <= op_last;
      issue_op      <= op_select;
      issue_index   <= op_index;
      product_valid <= issue_valid;
      product_gain  <= issue_gain;
      product_last  <= issue_last;
      product_op    <= issue_op;
      product_index <= issue_index;
      acc_valid     <= product_valid;
      acc_gain      <= product_gain;
      acc_last      <= product_last;
      acc_index     <= product_index;
    end
  end

  assign weight = 12'(adjugate[0] >>> weight_shift);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_operand    <= '0;
      y_operand    <= '0;
      post_product <= '0;
      post_acc     <= '0;
      cov_shift    <= '0;
      magnitude    <= '0;
      weight_shift <= '0;
      for (int i = 0; i < 4; i++) begin
        gain[i]     <= '0;
        adjugate[i] <= '0;
      end
    end else begin
      x_operand    <= x_select;
      y_operand    <= y_select;
      post_product <= x_operand * y_operand;

      if (product_valid) begin
        case (product_op)
          ACC_LOAD:  post_acc <= 41'(post_product);
          ACC_ADD:   post_acc <= post_acc + 41'(post_product);
          ACC_SUB:   post_acc <= post_acc - 41'(post_product);
          default:   post_acc <= post_acc + (41'(post_product) <<< 13);
        endcase
      end

      // write back
      if (acc_valid && acc_last) begin
        if (acc_gain) begin
          gain[acc_index] <= sat16(17'(post_acc >>> 24));
        end else begin
          adjugate[acc_index] <= post_acc[32:0];
          magnitude           <= magnitude | 32'(post_acc[32] ? -post_acc[32:0] : post_acc[32:0]);
        end
      end

      // covariance and weight exponents
      if (state == NORM_COV) begin
        cov_shift <= (bit_length(32'(cov[0] | cov[1])) > 6'd15)
          ? 4'(bit_length(32'(cov[0] | cov[1])) - 6'd15) : 4'd0;
        magnitude <= '0;
      end
      if (state == NORM_WEIGHT) begin
        weight_shift <= (bit_length(magnitude) > 6'd10) ? 5'(bit_length(magnitude) - 6'd10) : 5'd0;
      end

      // rotate the four products through one shifter
      if (state == SHIFT) begin
        adjugate[0] <= adjugate[1];
        adjugate[1] <= adjugate[2];
        adjugate[2] <= adjugate[3];
        adjugate[3] <= 33'(weight);
      end
    end
  end

endmodule
