module traceback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         dec_valid,
  input  logic [127:0] dec_vector,
  input  logic [7:0]   dec_step,
  input  logic [5:0]   dec_best,
  input  logic         dec_first,
  input  logic         dec_last,
  input  logic         dec_h_first,
  input  logic         dec_alone,
  output logic         out_valid,
  output logic [1:0]   out_symbol,
  output logic         out_first,
  output logic         out_last,
  output logic         tb_idle,
  input  logic         mbist_start,
  input  logic [1:0]   mbist_check,
  input  logic         mbist_enable,
  input  logic         mbist_memory_enable,
  input  logic         mbist_write,
  input  logic [7:0]   mbist_address,
  input  logic         mbist_data_even,
  input  logic         mbist_data_odd,
  input  logic         mbist_expected_even,
  input  logic         mbist_expected_odd,
  output logic [1:0]   mbist_mismatch,
  output logic [1:0]   mbist_fail
);

  // trace start requests
  // Passes and the flush share one start register, which is safe because
  // starts are at least 16 steps apart and each is taken within a few cycles.
  logic       pass_step;
  logic       pass_pending;
  logic       flush_pending;
  logic [5:0] start_state;
  logic [7:0] start_step;
  logic       start_load;
  logic       start_clk;
  logic       block_h_first;
  logic       block_alone;

  assign pass_step  = (dec_step[3:0] == 4'd15) && (dec_step[7:4] >= 4'd3) && (dec_step[7:4] <= 4'd6);
  assign start_load = dec_valid && (pass_step || dec_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_h_first <= 1'b0;
      block_alone   <= 1'b0;
    end else if (dec_valid) begin
      if (dec_first) begin
        block_h_first <= dec_h_first;
      end
      if (dec_last) begin
        block_alone <= dec_alone;
      end
    end
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= '0;
      start_step  <= '0;
    end else if (start_load) begin
      start_state <= dec_best;
      start_step  <= dec_step;
    end
  end

  // issue sequencer
  // Every trace is one load of its start state followed by reads from step
  // op_step downwards. op_count is the distance of the op's resulting state
  // from the trace's last one, so counts 16 to 1 are the decoded symbols.
  logic       trace_active;
  logic       trace_flush;
  logic [1:0] flush_phase;
  logic       op_load;
  logic [7:0] op_step;
  logic       op_step_load;
  logic       op_step_clk;
  logic [6:0] op_count;
  logic       issue;
  logic       issue_read;
  logic       trace_done;
  logic       op_emit;
  logic       op_save;
  logic [1:0] op_slot;
  logic [1:0] load_source;
  logic [1:0] save_slot;
  logic       op_k5;

  assign issue      = trace_active && (op_load || !dec_valid);
  assign issue_read = issue && !op_load;
  assign trace_done = issue && (op_count == 7'd0);

  assign op_emit = (op_count != 7'd0) && (op_count <= 7'd16);
  assign op_save = trace_flush && (flush_phase == 2'd0) && !op_load && (op_count[3:0] == 4'd0)
                   && (op_count[6:4] >= 3'd2) && (op_count[6:4] <= 3'd4);
  assign save_slot = op_save ? 2'(op_count[6:4] - 3'd1) : 2'd0;

  // load sources: 0 start state, 1 to 3 the states saved after steps 95, 111, 127
  always_comb begin
    if (!trace_flush) begin
      load_source = 2'd0;
    end else if (flush_phase == 2'd3 && block_alone) begin
      load_source = 2'd0;
    end else begin
      load_source = flush_phase;
    end
  end

  assign op_slot = op_load ? load_source : save_slot;
  assign op_k5   = ~(op_step[0] ^ block_h_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending  <= 1'b0;
      flush_pending <= 1'b0;
      trace_active  <= 1'b0;
      trace_flush   <= 1'b0;
      flush_phase   <= 2'd0;
      op_load       <= 1'b0;
      op_count      <= '0;
    end else begin
      if (dec_valid && pass_step) begin
        pass_pending <= 1'b1;
      end
      if (dec_valid && dec_last) begin
        flush_pending <= 1'b1;
      end

      if (!trace_active) begin
        if (pass_pending) begin
          pass_pending <= 1'b0;
          trace_active <= 1'b1;
          trace_flush  <= 1'b0;
          op_load      <= 1'b1;
          op_count     <= 7'd64;
        end else if (flush_pending) begin
          flush_pending <= 1'b0;
          trace_active  <= 1'b1;
          trace_flush   <= 1'b1;
          flush_phase   <= 2'd0;
          op_load       <= 1'b1;
          op_count      <= 7'(start_step - 8'd63);
        end
      end else if (trace_done) begin
        // the three 16-step flush traces start at steps 95, 111 and 127
        if (trace_flush && flush_phase != 2'd3) begin
          flush_phase <= flush_phase + 2'd1;
          op_load     <= 1'b1;
          op_count    <= 7'd16;
        end else begin
          trace_active <= 1'b0;
        end
      end else if (issue) begin
        op_load  <= 1'b0;
        op_count <= op_count - 7'd1;
      end
    end
  end

  // read step, loaded at a trace's start, at each flush trace's start and at every read
  assign op_step_load = trace_active ? (trace_done ? (trace_flush && flush_phase != 2'd3) : issue_read)
                                     : (pass_pending || flush_pending);

  clock_gate u_op_step_gate (
    .clk         (clk),
    .enable      (op_step_load),
    .test_enable (test_enable),
    .gated_clk   (op_step_clk)
  );

  always_ff @(posedge op_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_step <= '0;
    end else if (op_step_load) begin
      if (!trace_active) begin
        op_step <= start_step;
      end else if (trace_done) begin
        op_step <= 8'd95 + {2'b00, flush_phase, 4'b0000};
      end else begin
        op_step <= op_step - 8'd1;
      end
    end
  end

  // decision memories
  // A decision write always takes the port, so reads wait for the cycle after.
  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  logic        read_valid0;
  logic        read_valid1;
  logic [1:0]  bist_capture;

  assign ram_enable  = dec_valid || issue_read;
  assign ram_address = dec_valid ? dec_step : op_step;

  sram_256x64 u_dec_ram0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable             (ram_enable),
    .write              (dec_valid),
    .address            (ram_address),
    .write_data         (dec_vector[63:0]),
    .read_data          (read_data0),
    .read_valid         (read_valid0),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_address       (mbist_address),
    .bist_data_even     (mbist_data_even),
    .bist_data_odd      (mbist_data_odd),
    .bist_capture       (bist_capture[0])
  );

  mbist_compare #(
    .BITS (64)
  ) u_dec_compare0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .check         (mbist_check[0]),
    .memory_enable (mbist_memory_enable),
    .write         (mbist_write),
    .expected_even (mbist_expected_even),
    .expected_odd  (mbist_expected_odd),
    .read_data     (read_data0),
    .capture       (bist_capture[0]),
    .mismatch      (mbist_mismatch[0]),
    .fail          (mbist_fail[0])
  );

  sram_256x64 u_dec_ram1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable             (ram_enable),
    .write              (dec_valid),
    .address            (ram_address),
    .write_data         (dec_vector[127:64]),
    .read_data          (read_data1),
    .read_valid         (read_valid1),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_address       (mbist_address),
    .bist_data_even     (mbist_data_even),
    .bist_data_odd      (mbist_data_odd),
    .bist_capture       (bist_capture[1])
  );

  mbist_compare #(
    .BITS (64)
  ) u_dec_compare1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .check         (mbist_check[1]),
    .memory_enable (mbist_memory_enable),
    .write         (mbist_write),
    .expected_even (mbist_expected_even),
    .expected_odd  (mbist_expected_odd),
    .read_data     (read_data1),
    .capture       (bist_capture[1]),
    .mismatch      (mbist_mismatch[1]),
    .fail          (mbist_fail[1])
  );

  // op tags, three cycles to match the read latency
  logic [2:0] tag_valid;
  logic [2:0] tag_load;
  logic [2:0] tag_emit;
  logic [2:0] tag_k5;
  logic [2:0][1:0] tag_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_load  <= '0;
      tag_emit  <= '0;
      tag_k5    <= '0;
      tag_slot  <= '0;
    end else begin
      tag_valid   <= {tag_valid[1:0], issue};
      tag_load    <= {tag_load[1:0], op_load};
      tag_emit    <= {tag_emit[1:0], op_emit};
      tag_k5      <= {tag_k5[1:0], op_k5};
      tag_slot[0] <= op_slot;
      tag_slot[1] <= tag_slot[0];
      tag_slot[2] <= tag_slot[1];
    end
  end

  // Checks run from the first reset on, because a simulation may start in any state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // wrapper read latency
  read_latency : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (read_valid0 == (tag_valid[2] && !tag_load[2])) && (read_valid1 == read_valid0));

  // state update
  logic         return_valid;
  logic         return_load;
  logic         return_emit;
  logic [1:0]   return_slot;
  logic [127:0] decisions;
  logic [5:0]   trace_state;
  logic [5:0]   saved_95;
  logic [5:0]   saved_111;
  logic [5:0]   saved_127;
  logic [5:0]   load_state;
  logic [1:0]   decision;
  logic [3:0]   phase_step;
  logic [5:0]   next_state;

  assign return_valid = tag_valid[2];
  assign return_load  = tag_load[2];
  assign return_emit  = tag_emit[2];
  assign return_slot  = tag_slot[2];
  assign decisions    = {read_data1, read_data0};
  assign decision     = decisions[{trace_state, 1'b0} +: 2];

  always_comb begin
    case (return_slot)
      2'd0:    load_state = start_state;
      2'd1:    load_state = saved_95;
      2'd2:    load_state = saved_111;
      default: load_state = saved_127;
    endcase
  end

  // k times the decision, with k 5 or 4
  always_comb begin
    case (decision)
      2'd0:    phase_step = 4'd0;
      2'd1:    phase_step = tag_k5[2] ? 4'd5 : 4'd4;
      2'd2:    phase_step = tag_k5[2] ? 4'd10 : 4'd8;
      default: phase_step = tag_k5[2] ? 4'd15 : 4'd12;
    endcase
  end

  assign next_state = return_load ? load_state : {trace_state[5:2] - phase_step, decision};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
      saved_95    <= '0;
      saved_111   <= '0;
      saved_127   <= '0;
    end else if (return_valid) begin
      trace_state <= next_state;
      if (!return_load) begin
        case (return_slot)
          2'd1:    saved_95 <= next_state;
          2'd2:    saved_111 <= next_state;
          2'd3:    saved_127 <= next_state;
          default: ;
        endcase
      end
    end
  end

  // reversal buffer
  // Groups of 16 arrive in descending order. Alternate groups fill the buffer
  // upwards and downwards, so a group can fill the entries that the previous
  // group is draining in the same cycle without overtaking it.
  logic [1:0] reversal [16];
  logic [3:0] fill_count;
  logic       fill_down;
  logic       group_done;
  logic       drain_active;
  logic [6:0] out_index;
  logic       drain_end;

  assign group_done = return_valid && return_emit && (fill_count == 4'd15);
  assign drain_end  = drain_active && (out_index[3:0] == 4'd15);

  always_ff @(posedge clk) begin
    if (return_valid && return_emit) begin
      reversal[fill_count ^ {4{fill_down}}] <= next_state[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count   <= '0;
      fill_down    <= 1'b0;
      drain_active <= 1'b0;
      out_index    <= '0;
      out_valid    <= 1'b0;
      out_symbol   <= '0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
    end else begin
      if (return_valid && return_emit) begin
        fill_count <= fill_count + 4'd1;
      end
      if (group_done) begin
        fill_down <= !fill_down;
      end

      if (group_done) begin
        drain_active <= 1'b1;
      end else if (drain_end) begin
        drain_active <= 1'b0;
      end

      out_valid <= drain_active;
      out_first <= drain_active && (out_index == 7'd0);
      out_last  <= drain_active && (out_index == 7'd127);
      if (drain_active) begin
        out_symbol <= reversal[out_index[3:0] ^ {4{fill_down}}];
        out_index  <= out_index + 7'd1;
      end
    end
  end

  // block held from its first decision until its last symbol leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_idle <= 1'b1;
    end else if (dec_valid && dec_first) begin
      tb_idle <= 1'b0;
    end else if (drain_active && out_index == 7'd127) begin
      tb_idle <= 1'b1;
    end
  end

endmodule
