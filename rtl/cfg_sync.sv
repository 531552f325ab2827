module cfg_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic        cfg_pull,
  output logic        cfg_ready,
  output logic [7:0]  cfg_control,
  output logic [7:0]  cfg_scale,
  input  logic        count_block,
  input  logic        count_dropped,
  input  logic        count_alone,
  input  logic        count_long,
  input  logic        count_fifo_drop,
  input  logic        quality_load,
  input  logic [7:0]  quality_frame,
  input  logic [7:0]  quality_signal0,
  input  logic [7:0]  quality_signal1,
  input  logic [7:0]  quality_noise0,
  input  logic [7:0]  quality_noise1,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [4:0]  mbist_fail,
  input  logic [15:0] mbist_signature,
  input  logic        mbist_update,
  output logic        mbist_take,
  input  logic [7:0]  bank_control,
  input  logic [7:0]  bank_scale,
  output logic [7:0]  status_blocks,
  output logic [7:0]  status_dropped,
  output logic [7:0]  status_alone,
  output logic [7:0]  status_long,
  output logic [7:0]  status_fifo_drops,
  output logic [7:0]  status_quality_frame,
  output logic [7:0]  status_signal0,
  output logic [7:0]  status_signal1,
  output logic [7:0]  status_noise0,
  output logic [7:0]  status_noise1,
  input  logic        mbist_start,
  output logic        mbist_request,
  output logic        mbist_busy_ring,
  output logic        status_mbist_done,
  output logic [4:0]  status_mbist_fail,
  output logic [15:0] status_mbist_signature
);

  localparam logic [7:0] CONTROL_RESET = 8'h01;
  localparam logic [7:0] SCALE_RESET = 8'h00;

  logic       pull_request;
  logic       pull_pending;
  logic       pull_acknowledge;
  logic       pull_copied;
  logic       pull_request_ring;
  logic       pull_acknowledge_core;
  logic       pull_launch;
  logic       pull_done;
  logic [7:0] hold_control;
  logic [7:0] hold_scale;

  logic       push_request;
  logic       push_copied;
  logic       push_dirty;
  logic       push_acknowledge;
  logic       push_request_ring;
  logic       push_acknowledge_core;
  logic       push_copy;
  logic       count_any;
  logic [7:0] count_blocks;
  logic [7:0] count_dropped_frames;
  logic [7:0] count_alone_blocks;
  logic [7:0] count_long_frames;
  logic [7:0] count_fifo_drops;
  logic [7:0] hold_blocks;
  logic [7:0] hold_dropped;
  logic [7:0] hold_alone;
  logic [7:0] hold_long;
  logic [7:0] hold_fifo_drops;
  logic [7:0] hold_quality_frame;
  logic [7:0] hold_signal0;
  logic [7:0] hold_signal1;
  logic [7:0] hold_noise0;
  logic [7:0] hold_noise1;
  logic [6:0] hold_mbist_state;
  logic [15:0] hold_mbist_signature;

  logic       mbist_request_core;
  logic       mbist_sight;
  logic       mbist_seen;
  logic       mbist_answer_copied;
  logic       mbist_answer;
  logic       mbist_acknowledge;
  logic       mbist_acknowledge_ring;
  logic       status_mbist_busy;

  logic [4:0] settle;
  logic       settled;

  logic       count_clk;
  logic       hold_clk;
  logic       status_clk;
  logic       quality_hold_clk;
  logic       quality_status_clk;

  // synchronisers
  sync_2ff u_sync_pull_request (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (pull_request),
    .data_out (pull_request_ring)
  );

  sync_2ff u_sync_pull_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pull_acknowledge),
    .data_out (pull_acknowledge_core)
  );

  sync_2ff u_sync_push_request (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (push_request),
    .data_out (push_request_ring)
  );

  sync_2ff u_sync_push_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (push_acknowledge),
    .data_out (push_acknowledge_core)
  );

  sync_2ff u_sync_mbist_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_request),
    .data_out (mbist_request_core)
  );

  sync_2ff u_sync_mbist_acknowledge (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (mbist_acknowledge),
    .data_out (mbist_acknowledge_ring)
  );

  // After a core reset the ring side may still act on the request from before it for up to five ring_clk cycles,
  // and its acknowledge takes two more clk cycles to arrive, while the acknowledge synchronisers read low from the
  // reset. Nothing is launched for 31 cycles (225 ns against 158 ns), so the old handshake has drained and the
  // holding flops never change under a capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  assign settled = &settle;

  // settings pull, core side
  assign pull_launch = settled && !pull_request && !pull_acknowledge_core && (pull_pending || cfg_pull);
  assign pull_done = pull_request && pull_acknowledge_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pull_request <= 1'b0;
      pull_pending <= 1'b1;
      cfg_ready    <= 1'b0;
      cfg_control  <= CONTROL_RESET;
      cfg_scale    <= SCALE_RESET;
    end else begin
      pull_pending <= (pull_pending || cfg_pull) && !pull_launch;
      if (pull_launch) begin
        pull_request <= 1'b1;
      end else if (pull_done) begin
        pull_request <= 1'b0;
      end
      if (pull_done) begin
        cfg_ready   <= 1'b1;
        cfg_control <= hold_control;
        cfg_scale   <= hold_scale;
      end
    end
  end

  // settings pull, ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pull_copied      <= 1'b0;
      pull_acknowledge <= 1'b0;
    end else begin
      pull_copied      <= pull_request_ring;
      pull_acknowledge <= pull_request_ring && pull_copied;
    end
  end

  // Holding flops have no reset, so a ring reset after the acknowledge never changes what the core captures.
  always_ff @(posedge ring_clk) begin
    if (pull_request_ring && !pull_copied) begin
      hold_control <= bank_control;
      hold_scale   <= bank_scale;
    end
  end

  // event counters
  assign count_any = count_block || count_dropped || count_alone || count_long || count_fifo_drop;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_any),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_blocks         <= '0;
      count_dropped_frames <= '0;
      count_alone_blocks   <= '0;
      count_long_frames    <= '0;
      count_fifo_drops     <= '0;
    end else begin
      count_blocks         <= count_blocks + {7'd0, count_block};
      count_dropped_frames <= count_dropped_frames + {7'd0, count_dropped};
      count_alone_blocks   <= count_alone_blocks + {7'd0, count_alone};
      count_long_frames    <= count_long_frames + {7'd0, count_long};
      count_fifo_drops     <= count_fifo_drops + {7'd0, count_fifo_drop};
    end
  end

  // status push, core side
  assign push_copy = settled && push_dirty && !push_copied && !push_request && !push_acknowledge_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_dirty   <= 1'b1;
      push_copied  <= 1'b0;
      push_request <= 1'b0;
    end else begin
      push_dirty <= count_any || quality_load || mbist_sight || mbist_update || (push_dirty && !push_copy);
      if (push_copy) begin
        push_copied <= 1'b1;
      end else if (push_request && push_acknowledge_core) begin
        push_copied <= 1'b0;
      end
      if (push_copied && !push_acknowledge_core) begin
        push_request <= 1'b1;
      end else if (push_acknowledge_core) begin
        push_request <= 1'b0;
      end
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (push_copy),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (push_copy) begin
      hold_blocks     <= count_blocks;
      hold_dropped    <= count_dropped_frames;
      hold_alone      <= count_alone_blocks;
      hold_long       <= count_long_frames;
      hold_fifo_drops <= count_fifo_drops;
    end
  end

  // the quality copies, beside the counts' holding flops
  clock_gate u_quality_hold_gate (
    .clk         (clk),
    .enable      (push_copy),
    .test_enable (test_enable),
    .gated_clk   (quality_hold_clk)
  );

  always_ff @(posedge quality_hold_clk) begin
    if (push_copy) begin
      hold_quality_frame   <= quality_frame;
      hold_signal0         <= quality_signal0;
      hold_signal1         <= quality_signal1;
      hold_noise0          <= quality_noise0;
      hold_noise1          <= quality_noise1;
      hold_mbist_state     <= {mbist_fail, mbist_done, mbist_busy};
      hold_mbist_signature <= mbist_signature;
    end
  end

  // self-test start, core side
  // A request is answered once, after a push that shows the answer has reached the ring side, so that the status
  // there already holds it when the request falls. It is taken only when no test waits or runs and the settling time
  // after a core reset has passed, which answers a request left from before the reset without a test.
  assign mbist_sight = mbist_request_core && !mbist_seen && !mbist_acknowledge;
  assign mbist_take = mbist_sight && settled && !mbist_busy;
  assign mbist_answer = mbist_answer_copied && push_request && push_acknowledge_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_seen          <= 1'b0;
      mbist_answer_copied <= 1'b0;
      mbist_acknowledge   <= 1'b0;
    end else begin
      if (mbist_sight) begin
        mbist_seen <= 1'b1;
      end else if (mbist_answer) begin
        mbist_seen <= 1'b0;
      end
      if (push_copy && mbist_seen) begin
        mbist_answer_copied <= 1'b1;
      end else if (mbist_answer) begin
        mbist_answer_copied <= 1'b0;
      end
      if (mbist_answer) begin
        mbist_acknowledge <= 1'b1;
      end else if (!mbist_request_core) begin
        mbist_acknowledge <= 1'b0;
      end
    end
  end

  // self-test start, ring side; ring_node takes a start only while mbist_busy_ring is low
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mbist_request <= 1'b0;
    end else if (mbist_start) begin
      mbist_request <= 1'b1;
    end else if (mbist_acknowledge_ring) begin
      mbist_request <= 1'b0;
    end
  end

  assign mbist_busy_ring = mbist_request || mbist_acknowledge_ring || status_mbist_busy;

  // status push, ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      push_acknowledge <= 1'b0;
    end else begin
      push_acknowledge <= push_request_ring;
    end
  end

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (push_request_ring && !push_acknowledge),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_blocks     <= '0;
      status_dropped    <= '0;
      status_alone      <= '0;
      status_long       <= '0;
      status_fifo_drops <= '0;
    end else if (push_request_ring && !push_acknowledge) begin
      status_blocks     <= hold_blocks;
      status_dropped    <= hold_dropped;
      status_alone      <= hold_alone;
      status_long       <= hold_long;
      status_fifo_drops <= hold_fifo_drops;
    end
  end

  clock_gate u_quality_status_gate (
    .clk         (ring_clk),
    .enable      (push_request_ring && !push_acknowledge),
    .test_enable (test_enable),
    .gated_clk   (quality_status_clk)
  );

  always_ff @(posedge quality_status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_quality_frame   <= '0;
      status_signal0         <= '0;
      status_signal1         <= '0;
      status_noise0          <= '0;
      status_noise1          <= '0;
      status_mbist_busy      <= 1'b0;
      status_mbist_done      <= 1'b0;
      status_mbist_fail      <= '0;
      status_mbist_signature <= '0;
    end else if (push_request_ring && !push_acknowledge) begin
      status_quality_frame   <= hold_quality_frame;
      status_signal0         <= hold_signal0;
      status_signal1         <= hold_signal1;
      status_noise0          <= hold_noise0;
      status_noise1          <= hold_noise1;
      status_mbist_busy      <= hold_mbist_state[0];
      status_mbist_done      <= hold_mbist_state[1];
      status_mbist_fail      <= hold_mbist_state[6:2];
      status_mbist_signature <= hold_mbist_signature;
    end
  end

endmodule
