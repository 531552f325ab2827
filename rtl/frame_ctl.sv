module frame_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        word_valid,
  input  logic        word_sof,
  input  logic [47:0] word_data,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  cfg_control,
  input  logic [7:0]  cfg_scale,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cfg_ready,
  output logic        cfg_pull,

  output logic        pilot_valid,
  output logic [5:0]  pilot_index,
  output logic [47:0] pilot_data,
  output logic        pilot_h_first,
  output logic        pilot_slot,
  output logic [6:0]  pilot_frame,
  output logic        est_start,
  input  logic        est_done,

  input  logic        est_pram_req,
  input  logic        est_pram_write,
  input  logic [5:0]  est_pram_addr,
  input  logic [63:0] est_pram_wdata,
  output logic        est_pram_grant,
  input  logic        cmb_pram_req,
  input  logic        cmb_pram_write,
  input  logic [5:0]  cmb_pram_addr,
  input  logic [63:0] cmb_pram_wdata,
  output logic        cmb_pram_grant,
  output logic [63:0] pram_rdata,
  output logic        pram_rvalid,

  input  logic        cmb_bram_req,
  input  logic        cmb_bram_sel,
  input  logic [7:0]  cmb_bram_addr,
  output logic        cmb_bram_grant,
  output logic [47:0] bram_rdata,
  output logic        bram_rvalid,

  input  logic        cmb_idle,
  input  logic        acs_idle,
  input  logic        tb_idle,
  output logic        det_start,
  output logic        det_buffer,
  output logic        det_slot_a,
  output logic        det_slot_b,
  output logic        det_alone,
  output logic        det_h_first,
  output logic        det_interp_off,
  output logic [3:0]  det_scale_adj,
  output logic        det_tent_enable,
  output logic [3:0]  det_frame,

  output logic        count_dropped,
  output logic        count_alone,
  output logic        count_long,

  input  logic        mbist_hold,
  input  logic        frame_restart,
  output logic        frame_idle,
  input  logic        mbist_start,
  input  logic [2:0]  mbist_check,
  input  logic        mbist_enable,
  input  logic        mbist_memory_enable,
  input  logic        mbist_pilot_memory_enable,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_data_even,
  input  logic        mbist_data_odd,
  input  logic        mbist_expected_even,
  input  logic        mbist_expected_odd,
  output logic [2:0]  mbist_mismatch,
  output logic [2:0]  mbist_fail
);

  localparam logic [8:0] LAST_PILOT_WORD = 9'd47;
  localparam logic [8:0] FIRST_DATA_WORD = 9'd48;
  localparam logic [8:0] LAST_WORD = 9'd303;
  localparam logic [6:0] LATE_WINDOW = 7'd64;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RECEIVE,
    FRAME_LATE
  } frame_state_t;

  typedef enum logic [1:0] {
    BLOCK_EMPTY,
    BLOCK_WAIT_PILOT,
    BLOCK_WAIT_ESTIMATE,
    BLOCK_READY
  } block_state_t;

  frame_state_t frame_state;
  logic [8:0]   word_index;
  logic [6:0]   idle_cycles;
  logic         late_extra;

  logic         frame_slot;
  logic         frame_buffer;
  logic [3:0]   frame_number;
  logic [2:0]   frame_number_high;
  logic         frame_h_first;
  logic         frame_interp_off;
  logic         frame_tent_enable;
  logic [3:0]   frame_scale_adj;

  block_state_t block_state;
  logic         block_buffer;
  logic         block_slot;
  logic         block_alone;
  logic         block_h_first;
  logic         block_interp_off;
  logic         block_tent_enable;
  logic [3:0]   block_scale_adj;
  logic [3:0]   block_frame;

  logic         write_pilot;
  logic         write_block;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [47:0]  write_data;

  logic         frame_accept;
  logic         frame_word;
  logic         abandon;
  logic         pilot_lost;
  logic         pilot_complete;
  logic         block_complete;
  logic         idle_timeout;
  logic         late_timeout;
  logic         stall_timeout;
  logic         make_alone;
  logic         start_block;
  logic         frame_serves;
  logic         new_slot;
  logic         new_buffer;
  logic [8:0]   index;
  logic         index_slot;
  logic [7:0]   block_address;
  logic         index_clk;
  logic         data_clk;

  // word classification
  assign frame_accept = word_valid & word_sof & cfg_ready & ~mbist_hold;
  assign frame_word = frame_accept | ((frame_state == FRAME_RECEIVE) & word_valid);
  assign abandon = (frame_state == FRAME_RECEIVE) & frame_accept;
  assign pilot_lost = (abandon | stall_timeout) & (word_index < FIRST_DATA_WORD);
  assign pilot_complete = (frame_state == FRAME_RECEIVE) & word_valid & ~frame_accept & (word_index == LAST_PILOT_WORD);
  assign block_complete = (frame_state == FRAME_RECEIVE) & word_valid & ~frame_accept & (word_index == LAST_WORD);

  // cycles since the frame's last word; words after word 303 do not restart the count
  assign idle_timeout = (frame_state != FRAME_IDLE) & ~frame_word & (idle_cycles == LATE_WINDOW);
  assign late_timeout = idle_timeout & (frame_state == FRAME_LATE);
  assign stall_timeout = idle_timeout & (frame_state == FRAME_RECEIVE);

  // attributes of an accepted frame: the next frame takes the other slot only after a frame whose slot serves a
  // block (a complete frame, or one whose pilot block a block waited for)
  assign new_slot = (abandon & ~frame_serves) ? frame_slot : ~frame_slot;
  assign new_buffer = abandon ? frame_buffer : ~frame_buffer;

  // frame sequence, restarted after a self-test as after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      idle_cycles <= '0;
      late_extra  <= 1'b0;
    end else if (frame_restart) begin
      frame_state <= FRAME_IDLE;
      idle_cycles <= '0;
      late_extra  <= 1'b0;
    end else begin
      if (frame_accept) begin
        frame_state <= FRAME_RECEIVE;
        idle_cycles <= 7'd1;
      end else if (idle_timeout) begin
        frame_state <= FRAME_IDLE;
      end else if (block_complete) begin
        frame_state <= FRAME_LATE;
        idle_cycles <= 7'd1;
        late_extra  <= 1'b0;
      end else if (frame_state == FRAME_RECEIVE) begin
        if (word_valid) begin
          idle_cycles <= 7'd1;
        end else begin
          idle_cycles <= idle_cycles + 7'd1;
        end
      end else if (frame_state == FRAME_LATE) begin
        idle_cycles <= idle_cycles + 7'd1;
        if (word_valid) begin
          late_extra <= 1'b1;
        end
      end
    end
  end

  // the attributes reset one frame back, so that the first frame accepted after reset takes frame number, slot and
  // buffer 0. an abandoned frame whose slot serves no block hands its slot on, so that no frame takes a slot whose
  // tail words or estimate a waiting block still needs. a stalled frame hands its buffer, and its slot if it serves
  // no block, to the next frame by turning them back here, as an early fe_sof would.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot        <= 1'b1;
      frame_buffer      <= 1'b1;
      frame_number      <= 4'd15;
      frame_h_first     <= 1'b0;
      frame_interp_off  <= 1'b0;
      frame_tent_enable <= 1'b0;
      frame_scale_adj   <= '0;
    end else if (frame_restart) begin
      frame_slot        <= 1'b1;
      frame_buffer      <= 1'b1;
      frame_number      <= 4'd15;
      frame_h_first     <= 1'b0;
      frame_interp_off  <= 1'b0;
      frame_tent_enable <= 1'b0;
      frame_scale_adj   <= '0;
    end else if (frame_accept) begin
      frame_slot        <= new_slot;
      frame_buffer      <= new_buffer;
      frame_number      <= frame_number + 4'd1;
      frame_h_first     <= cfg_control[2];
      frame_interp_off  <= cfg_control[1];
      frame_tent_enable <= cfg_control[0];
      frame_scale_adj   <= cfg_scale[3:0];
    end else if (stall_timeout) begin
      frame_buffer <= ~frame_buffer;
      if (!frame_serves) begin
        frame_slot <= ~frame_slot;
      end
    end
  end

  // the frame's slot serves the block that waited for its pilot block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_serves <= 1'b0;
    end else if (frame_restart || frame_accept) begin
      frame_serves <= 1'b0;
    end else if (pilot_complete && block_state == BLOCK_WAIT_PILOT) begin
      frame_serves <= 1'b1;
    end
  end

  // upper frame number bits for the quality registers, reset one frame back as frame_number is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_high <= 3'd7;
    end else if (frame_restart) begin
      frame_number_high <= 3'd7;
    end else if (frame_accept && (frame_number == 4'd15)) begin
      frame_number_high <= frame_number_high + 3'd1;
    end
  end

  // word steering
  assign index = frame_accept ? 9'd0 : word_index;
  assign index_slot = frame_accept ? new_slot : frame_slot;
  assign block_address = word_index[7:0] - FIRST_DATA_WORD[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pilot  <= 1'b0;
      write_block  <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      write_pilot  <= frame_word & (index < FIRST_DATA_WORD);
      write_block  <= frame_word & (index >= FIRST_DATA_WORD);
      write_buffer <= frame_buffer;
    end
  end

  // Word assembly loads on frame words alone. Its address and data are read only in the cycle after a frame word
  // (with write_pilot, write_block or pilot_valid), so they may hold between frame words.
  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (frame_word),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (frame_word),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index    <= '0;
      write_address <= '0;
    end else begin
      if (frame_accept) begin
        word_index <= 9'd1;
      end else if (!block_complete) begin
        word_index <= word_index + 9'd1;
      end
      if (index >= FIRST_DATA_WORD) begin
        write_address <= block_address;
      end else if (index < 9'd4) begin
        write_address <= {2'b00, 2'b11, index_slot, 1'b0, index[1:0]};
      end else begin
        write_address <= {2'b00, index[5:0]};
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= word_data;
    end
  end

  // pilot words to the estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid   <= 1'b0;
      pilot_h_first <= 1'b0;
      pilot_slot    <= 1'b0;
      est_start     <= 1'b0;
    end else begin
      pilot_valid <= frame_word & (index >= 9'd4) & (index < FIRST_DATA_WORD);
      est_start   <= pilot_valid & (pilot_index == LAST_PILOT_WORD[5:0]);
      if (frame_word & (index >= 9'd4) & (index < FIRST_DATA_WORD)) begin
        pilot_h_first <= frame_h_first;
        pilot_slot    <= frame_slot;
      end
    end
  end

  assign pilot_index = write_address[5:0];
  assign pilot_data = write_data;
  assign pilot_frame = {frame_number_high, frame_number};

  // block waiting for detection
  assign make_alone = (block_state == BLOCK_WAIT_PILOT) & (late_timeout | pilot_lost);
  assign start_block = (block_state == BLOCK_READY) & cmb_idle & acs_idle & tb_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_state       <= BLOCK_EMPTY;
      block_buffer      <= 1'b0;
      block_slot        <= 1'b0;
      block_alone       <= 1'b0;
      block_h_first     <= 1'b0;
      block_interp_off  <= 1'b0;
      block_tent_enable <= 1'b0;
      block_scale_adj   <= '0;
      block_frame       <= '0;
    end else begin
      if (block_complete) begin
        block_state       <= BLOCK_WAIT_PILOT;
        block_buffer      <= frame_buffer;
        block_slot        <= frame_slot;
        block_alone       <= 1'b0;
        block_h_first     <= frame_h_first;
        block_interp_off  <= frame_interp_off;
        block_tent_enable <= frame_tent_enable;
        block_scale_adj   <= frame_scale_adj;
        block_frame       <= frame_number;
      end else if (make_alone) begin
        block_state <= BLOCK_READY;
        block_alone <= 1'b1;
      end else if ((block_state == BLOCK_WAIT_PILOT) & pilot_complete) begin
        block_state <= BLOCK_WAIT_ESTIMATE;
      end else if ((block_state == BLOCK_WAIT_ESTIMATE) & est_done) begin
        block_state <= BLOCK_READY;
      end else if (start_block) begin
        block_state <= BLOCK_EMPTY;
      end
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

  // a block completes at least one frame after the previous block became ready, and detection is shorter than a
  // frame, so one waiting block is enough while words keep their minimum spacing
  block_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(block_complete & (block_state != BLOCK_EMPTY)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_start <= 1'b0;
    end else begin
      det_start <= start_block;
    end
  end

  // nothing received, waiting or in flight towards the memories, the estimator or the combiner
  assign frame_idle = (frame_state == FRAME_IDLE) & (block_state == BLOCK_EMPTY) & ~det_start & ~pilot_valid
                      & ~est_start & ~write_pilot & ~write_block;

  assign det_buffer = block_buffer;
  assign det_slot_a = block_slot;
  assign det_slot_b = ~block_slot;
  assign det_alone = block_alone;
  assign det_h_first = block_h_first;
  assign det_interp_off = block_interp_off;
  assign det_scale_adj = block_scale_adj;
  assign det_tent_enable = block_tent_enable;
  assign det_frame = block_frame;

  // settings pull and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pull      <= 1'b0;
      count_dropped <= 1'b0;
      count_alone   <= 1'b0;
      count_long    <= 1'b0;
    end else begin
      cfg_pull      <= frame_accept;
      count_dropped <= abandon | stall_timeout;
      count_alone   <= make_alone;
      count_long    <= (frame_state == FRAME_LATE) & frame_accept & late_extra;
    end
  end

  // pilot ram, words first, then the estimator, then the combiner
  logic        pram_enable;
  logic        pram_write;
  logic [5:0]  pram_address;
  logic [63:0] pram_wdata;

  assign est_pram_grant = est_pram_req & ~write_pilot;
  assign cmb_pram_grant = cmb_pram_req & ~write_pilot & ~est_pram_req;

  assign pram_enable = write_pilot | est_pram_req | cmb_pram_req;

  always_comb begin
    if (write_pilot) begin
      pram_write   = 1'b1;
      pram_address = write_address[5:0];
      pram_wdata   = {16'd0, write_data};
    end else if (est_pram_req) begin
      pram_write   = est_pram_write;
      pram_address = est_pram_addr;
      pram_wdata   = est_pram_wdata;
    end else begin
      pram_write   = cmb_pram_write;
      pram_address = cmb_pram_addr;
      pram_wdata   = cmb_pram_wdata;
    end
  end

  logic        pilot_bist_capture;

  sram_64x64 u_pilot_ram (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable             (pram_enable),
    .write              (pram_write),
    .address            (pram_address),
    .write_data         (pram_wdata),
    .read_data          (pram_rdata),
    .read_valid         (pram_rvalid),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_pilot_memory_enable),
    .bist_write         (mbist_write),
    .bist_address       (mbist_address[5:0]),
    .bist_data_even     (mbist_data_even),
    .bist_data_odd      (mbist_data_odd),
    .bist_capture       (pilot_bist_capture)
  );

  mbist_compare #(
    .BITS (64)
  ) u_pilot_compare (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .check         (mbist_check[2]),
    .memory_enable (mbist_pilot_memory_enable),
    .write         (mbist_write),
    .expected_even (mbist_expected_even),
    .expected_odd  (mbist_expected_odd),
    .read_data     (pram_rdata),
    .capture       (pilot_bist_capture),
    .mismatch      (mbist_mismatch[2]),
    .fail          (mbist_fail[2])
  );

  // block buffers, words first, then the combiner
  logic        block_write0;
  logic        block_write1;
  logic        block_read0;
  logic        block_read1;
  logic [47:0] block_rdata0;
  logic [47:0] block_rdata1;
  logic        block_rvalid0;
  logic        block_rvalid1;
  logic [1:0]  block_bist_capture;

  assign block_write0 = write_block & ~write_buffer;
  assign block_write1 = write_block & write_buffer;
  assign cmb_bram_grant = cmb_bram_req & ~(cmb_bram_sel ? block_write1 : block_write0);
  assign block_read0 = cmb_bram_grant & ~cmb_bram_sel;
  assign block_read1 = cmb_bram_grant & cmb_bram_sel;

  sram_256x48 u_blk_ram0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable             (block_write0 | block_read0),
    .write              (block_write0),
    .address            (block_write0 ? write_address : cmb_bram_addr),
    .write_data         (write_data),
    .read_data          (block_rdata0),
    .read_valid         (block_rvalid0),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_address       (mbist_address),
    .bist_data_even     (mbist_data_even),
    .bist_data_odd      (mbist_data_odd),
    .bist_capture       (block_bist_capture[0])
  );

  mbist_compare #(
    .BITS (48)
  ) u_blk_compare0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .check         (mbist_check[0]),
    .memory_enable (mbist_memory_enable),
    .write         (mbist_write),
    .expected_even (mbist_expected_even),
    .expected_odd  (mbist_expected_odd),
    .read_data     (block_rdata0),
    .capture       (block_bist_capture[0]),
    .mismatch      (mbist_mismatch[0]),
    .fail          (mbist_fail[0])
  );

  sram_256x48 u_blk_ram1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .enable             (block_write1 | block_read1),
    .write              (block_write1),
    .address            (block_write1 ? write_address : cmb_bram_addr),
    .write_data         (write_data),
    .read_data          (block_rdata1),
    .read_valid         (block_rvalid1),
    .bist_enable        (mbist_enable),
    .bist_memory_enable (mbist_memory_enable),
    .bist_write         (mbist_write),
    .bist_address       (mbist_address),
    .bist_data_even     (mbist_data_even),
    .bist_data_odd      (mbist_data_odd),
    .bist_capture       (block_bist_capture[1])
  );

  mbist_compare #(
    .BITS (48)
  ) u_blk_compare1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start),
    .check         (mbist_check[1]),
    .memory_enable (mbist_memory_enable),
    .write         (mbist_write),
    .expected_even (mbist_expected_even),
    .expected_odd  (mbist_expected_odd),
    .read_data     (block_rdata1),
    .capture       (block_bist_capture[1]),
    .mismatch      (mbist_mismatch[1]),
    .fail          (mbist_fail[1])
  );

  assign bram_rdata = block_rvalid1 ? block_rdata1 : block_rdata0;
  assign bram_rvalid = block_rvalid0 | block_rvalid1;

  // Slots that a block still needs, for the assertions below: the second endpoint's tail words from its pilot word 47
  // until the combiner has finished the block, and each endpoint's estimate, once written, until the combiner has read
  // it with its first two (alone) or four pilot RAM grants after det_start. Only the assertions read these flops.
  logic       check_busy;
  logic       check_seen_busy;
  logic       check_slot_a;
  logic       check_alone;
  logic [2:0] check_reads;
  logic [1:0] tail_needed;
  logic [1:0] estimate_needed;
  logic       slot_write;
  logic       slot_write_tail;
  logic       slot_write_estimate;
  logic       slot_write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy      <= 1'b0;
      check_seen_busy <= 1'b0;
      check_slot_a    <= 1'b0;
      check_alone     <= 1'b0;
      check_reads     <= '0;
    end else if (start_block) begin
      check_busy      <= 1'b1;
      check_seen_busy <= 1'b0;
      check_slot_a    <= block_slot;
      check_alone     <= block_alone;
      check_reads     <= block_alone ? 3'd2 : 3'd4;
    end else begin
      if (!cmb_idle) begin
        check_seen_busy <= 1'b1;
      end
      if (check_seen_busy && cmb_idle) begin
        check_busy <= 1'b0;
      end
      if (check_reads != '0 && cmb_pram_grant) begin
        check_reads <= check_reads - 3'd1;
      end
    end
  end

  always_comb begin
    tail_needed     = '0;
    estimate_needed = '0;
    if (block_state != BLOCK_EMPTY) begin
      estimate_needed[block_slot] = 1'b1;
    end
    if ((block_state == BLOCK_WAIT_ESTIMATE || block_state == BLOCK_READY) && !block_alone) begin
      tail_needed[~block_slot] = 1'b1;
    end
    if (block_state == BLOCK_READY && !block_alone) begin
      estimate_needed[~block_slot] = 1'b1;
    end
    if (check_busy && !check_alone) begin
      tail_needed[~check_slot_a] = 1'b1;
    end
    if (check_reads != '0) begin
      estimate_needed[check_slot_a] = 1'b1;
      if (!check_alone) begin
        estimate_needed[~check_slot_a] = 1'b1;
      end
    end
  end

  assign slot_write          = pram_enable & pram_write & (pram_address[5:4] == 2'b11);
  assign slot_write_slot     = pram_address[3];
  assign slot_write_tail     = ~pram_address[2];
  assign slot_write_estimate = (pram_address[2:1] == 2'b10);

  slot_tail_overwrite : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(slot_write & slot_write_tail & tail_needed[slot_write_slot]));

  slot_estimate_overwrite : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(slot_write & slot_write_estimate & estimate_needed[slot_write_slot]));

endmodule
