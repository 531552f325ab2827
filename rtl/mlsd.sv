module mlsd #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] fe_sample,
  input  logic        fe_valid,
  input  logic        fe_sof,
  output logic        fe_tent_valid,
  output logic [1:0]  fe_tent_symbol,
  output logic [3:0]  fe_tent_phase,
  output logic        fe_tent_first,
  output logic [3:0]  fe_tent_frame,

  output logic [7:0]  m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic         core_reset_n;
  logic         ring_reset_n;

  logic         word_valid;
  logic         word_sof;
  logic [47:0]  word_data;

  logic         cfg_pull;
  logic         cfg_ready;
  logic [7:0]   cfg_control;
  logic [7:0]   cfg_scale;

  logic         pilot_valid;
  logic [5:0]   pilot_index;
  logic [47:0]  pilot_data;
  logic         pilot_h_first;
  logic         pilot_slot;
  logic [6:0]   pilot_frame;
  logic         est_start;
  logic         est_done;

  logic [7:0]   quality_frame;
  logic         quality_load;
  logic [7:0]   quality_signal0;
  logic [7:0]   quality_signal1;
  logic [7:0]   quality_noise0;
  logic [7:0]   quality_noise1;

  logic         est_pram_req;
  logic         est_pram_write;
  logic [5:0]   est_pram_addr;
  logic [63:0]  est_pram_wdata;
  logic         est_pram_grant;
  logic         cmb_pram_req;
  logic         cmb_pram_write;
  logic [5:0]   cmb_pram_addr;
  logic [63:0]  cmb_pram_wdata;
  logic         cmb_pram_grant;
  logic [63:0]  pram_rdata;
  logic         pram_rvalid;

  logic         cmb_bram_req;
  logic         cmb_bram_sel;
  logic [7:0]   cmb_bram_addr;
  logic         cmb_bram_grant;
  logic [47:0]  bram_rdata;
  logic         bram_rvalid;

  logic         cmb_idle;
  logic         acs_idle;
  logic         tb_idle;
  logic         det_start;
  logic         det_buffer;
  logic         det_slot_a;
  logic         det_slot_b;
  logic         det_alone;
  logic         det_h_first;
  logic         det_interp_off;
  logic [3:0]   det_scale_adj;
  logic         det_tent_enable;
  logic [3:0]   det_frame;

  logic         sym_valid;
  logic         sym_ready;
  logic [11:0]  sym_x0_re;
  logic [11:0]  sym_x0_im;
  logic [11:0]  sym_x1_re;
  logic [11:0]  sym_x1_im;
  logic [7:0]   sym_step;
  logic         sym_first;
  logic         sym_last;
  logic         sym_parity;
  logic         sym_h_first;
  logic         sym_alone;
  logic         sym_tent_enable;
  logic [3:0]   sym_frame;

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

  logic         out_valid;
  logic [1:0]   out_symbol;
  logic         out_first;
  logic         out_last;

  logic         count_dropped;
  logic         count_alone;
  logic         count_long;
  logic         count_block;
  logic         count_fifo_drop;

  logic [7:0]   bank_control;
  logic [7:0]   bank_scale;
  logic [7:0]   status_blocks;
  logic [7:0]   status_dropped;
  logic [7:0]   status_alone;
  logic [7:0]   status_long;
  logic [7:0]   status_fifo_drops;
  logic [7:0]   status_quality_frame;
  logic [7:0]   status_signal0;
  logic [7:0]   status_signal1;
  logic [7:0]   status_noise0;
  logic [7:0]   status_noise1;

  logic         est_idle;
  logic         frame_idle;
  logic         out_idle;
  logic         core_idle;
  logic         mbist_take;
  logic [4:0]   mbist_check;
  logic         mbist_start;
  logic         mbist_request;
  logic         mbist_busy_ring;
  logic         test_start;
  logic [4:0]   engine_check;
  logic         bist_enable;
  logic         bist_memory_enable;
  logic         pilot_memory_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_data_even;
  logic         bist_data_odd;
  logic         expected_even;
  logic         expected_odd;
  logic [4:0]   memory_mismatch;
  logic [4:0]   memory_fail;
  logic         mbist_hold;
  logic         frame_restart;
  logic         mbist_busy;
  logic         mbist_done;
  logic [4:0]   mbist_fail;
  logic [15:0]  mbist_signature;
  logic         mbist_update;
  logic         status_mbist_done;
  logic [4:0]   status_mbist_fail;
  logic [15:0]  status_mbist_signature;

  // the flow stitches the chains after placement
  assign scan_out = '0;

  // resets
  reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_rst_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // west port and frames
  fe_port u_fe_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .fe_sample      (fe_sample),
    .fe_valid       (fe_valid),
    .fe_sof         (fe_sof),
    .fe_tent_valid  (fe_tent_valid),
    .fe_tent_symbol (fe_tent_symbol),
    .fe_tent_phase  (fe_tent_phase),
    .fe_tent_first  (fe_tent_first),
    .fe_tent_frame  (fe_tent_frame),
    .word_valid     (word_valid),
    .word_sof       (word_sof),
    .word_data      (word_data),
    .tent_valid     (tent_valid),
    .tent_symbol    (tent_symbol),
    .tent_phase     (tent_phase),
    .tent_first     (tent_first),
    .tent_frame     (tent_frame)
  );

  frame_ctl u_frame_ctl (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .word_valid      (word_valid),
    .word_sof        (word_sof),
    .word_data       (word_data),
    .cfg_control     (cfg_control),
    .cfg_scale       (cfg_scale),
    .cfg_ready       (cfg_ready),
    .cfg_pull        (cfg_pull),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .pilot_h_first   (pilot_h_first),
    .pilot_slot      (pilot_slot),
    .pilot_frame     (pilot_frame),
    .est_start       (est_start),
    .est_done        (est_done),
    .est_pram_req    (est_pram_req),
    .est_pram_write  (est_pram_write),
    .est_pram_addr   (est_pram_addr),
    .est_pram_wdata  (est_pram_wdata),
    .est_pram_grant  (est_pram_grant),
    .cmb_pram_req    (cmb_pram_req),
    .cmb_pram_write  (cmb_pram_write),
    .cmb_pram_addr   (cmb_pram_addr),
    .cmb_pram_wdata  (cmb_pram_wdata),
    .cmb_pram_grant  (cmb_pram_grant),
    .pram_rdata      (pram_rdata),
    .pram_rvalid     (pram_rvalid),
    .cmb_bram_req    (cmb_bram_req),
    .cmb_bram_sel    (cmb_bram_sel),
    .cmb_bram_addr   (cmb_bram_addr),
    .cmb_bram_grant  (cmb_bram_grant),
    .bram_rdata      (bram_rdata),
    .bram_rvalid     (bram_rvalid),
    .cmb_idle        (cmb_idle),
    .acs_idle        (acs_idle),
    .tb_idle         (tb_idle),
    .det_start       (det_start),
    .det_buffer      (det_buffer),
    .det_slot_a      (det_slot_a),
    .det_slot_b      (det_slot_b),
    .det_alone       (det_alone),
    .det_h_first     (det_h_first),
    .det_interp_off  (det_interp_off),
    .det_scale_adj   (det_scale_adj),
    .det_tent_enable (det_tent_enable),
    .det_frame       (det_frame),
    .count_dropped   (count_dropped),
    .count_alone     (count_alone),
    .count_long      (count_long),
    .mbist_hold      (mbist_hold),
    .frame_restart   (frame_restart),
    .frame_idle      (frame_idle),
    .mbist_start               (test_start),
    .mbist_check               (engine_check[2:0]),
    .mbist_enable              (bist_enable),
    .mbist_memory_enable       (bist_memory_enable),
    .mbist_pilot_memory_enable (pilot_memory_enable),
    .mbist_write               (bist_write),
    .mbist_address             (bist_address),
    .mbist_data_even           (bist_data_even),
    .mbist_data_odd            (bist_data_odd),
    .mbist_expected_even       (expected_even),
    .mbist_expected_odd        (expected_odd),
    .mbist_mismatch            (memory_mismatch[2:0]),
    .mbist_fail                (memory_fail[2:0])
  );

  // estimation and combining
  chan_est u_chan_est (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .pilot_h_first   (pilot_h_first),
    .pilot_slot      (pilot_slot),
    .pilot_frame     (pilot_frame),
    .est_start       (est_start),
    .est_done        (est_done),
    .est_idle        (est_idle),
    .quality_load    (quality_load),
    .quality_frame   (quality_frame),
    .quality_signal0 (quality_signal0),
    .quality_signal1 (quality_signal1),
    .quality_noise0  (quality_noise0),
    .quality_noise1  (quality_noise1),
    .est_pram_req    (est_pram_req),
    .est_pram_write  (est_pram_write),
    .est_pram_addr   (est_pram_addr),
    .est_pram_wdata  (est_pram_wdata),
    .est_pram_grant  (est_pram_grant),
    .pram_rdata      (pram_rdata),
    .pram_rvalid     (pram_rvalid)
  );

  combiner u_combiner (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .det_start       (det_start),
    .det_buffer      (det_buffer),
    .det_slot_a      (det_slot_a),
    .det_slot_b      (det_slot_b),
    .det_alone       (det_alone),
    .det_h_first     (det_h_first),
    .det_interp_off  (det_interp_off),
    .det_scale_adj   (det_scale_adj),
    .det_tent_enable (det_tent_enable),
    .det_frame       (det_frame),
    .cmb_idle        (cmb_idle),
    .cmb_pram_req    (cmb_pram_req),
    .cmb_pram_write  (cmb_pram_write),
    .cmb_pram_addr   (cmb_pram_addr),
    .cmb_pram_wdata  (cmb_pram_wdata),
    .cmb_pram_grant  (cmb_pram_grant),
    .pram_rdata      (pram_rdata),
    .pram_rvalid     (pram_rvalid),
    .cmb_bram_req    (cmb_bram_req),
    .cmb_bram_sel    (cmb_bram_sel),
    .cmb_bram_addr   (cmb_bram_addr),
    .cmb_bram_grant  (cmb_bram_grant),
    .bram_rdata      (bram_rdata),
    .bram_rvalid     (bram_rvalid),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_x0_re       (sym_x0_re),
    .sym_x0_im       (sym_x0_im),
    .sym_x1_re       (sym_x1_re),
    .sym_x1_im       (sym_x1_im),
    .sym_step        (sym_step),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_parity      (sym_parity),
    .sym_h_first     (sym_h_first),
    .sym_alone       (sym_alone),
    .sym_tent_enable (sym_tent_enable),
    .sym_frame       (sym_frame)
  );

  // trellis
  bmu_corr u_bmu_corr (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_x0_re        (sym_x0_re),
    .sym_x0_im        (sym_x0_im),
    .sym_x1_re        (sym_x1_re),
    .sym_x1_im        (sym_x1_im),
    .sym_step         (sym_step),
    .sym_first        (sym_first),
    .sym_last         (sym_last),
    .sym_parity       (sym_parity),
    .sym_h_first      (sym_h_first),
    .sym_alone        (sym_alone),
    .sym_tent_enable  (sym_tent_enable),
    .sym_frame        (sym_frame),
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
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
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
    // verilator lint_off PINCONNECTEMPTY
    .step_start       (),
    // verilator lint_on PINCONNECTEMPTY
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

  // decoding and the east port
  traceback u_traceback (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .dec_valid       (dec_valid),
    .dec_vector      (dec_vector),
    .dec_step        (dec_step),
    .dec_best        (dec_best),
    .dec_first       (dec_first),
    .dec_last        (dec_last),
    .dec_h_first     (dec_h_first),
    .dec_alone       (dec_alone),
    .out_valid       (out_valid),
    .out_symbol      (out_symbol),
    .out_first       (out_first),
    .out_last        (out_last),
    .tb_idle         (tb_idle),
    .mbist_start         (test_start),
    .mbist_check         (engine_check[4:3]),
    .mbist_enable        (bist_enable),
    .mbist_memory_enable (bist_memory_enable),
    .mbist_write         (bist_write),
    .mbist_address       (bist_address),
    .mbist_data_even     (bist_data_even),
    .mbist_data_odd      (bist_data_odd),
    .mbist_expected_even (expected_even),
    .mbist_expected_odd  (expected_odd),
    .mbist_mismatch      (memory_mismatch[4:3]),
    .mbist_fail          (memory_fail[4:3])
  );

  axis_out u_axis_out (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .out_valid       (out_valid),
    .out_symbol      (out_symbol),
    .out_first       (out_first),
    .out_last        (out_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .count_block     (count_block),
    .count_fifo_drop (count_fifo_drop),
    .out_idle        (out_idle)
  );

  // configuration ring and the crossing
  ring_node u_ring_node (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .test_enable            (scan_en),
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
    .mbist_busy             (mbist_busy_ring),
    .status_mbist_done      (status_mbist_done),
    .status_mbist_fail      (status_mbist_fail),
    .status_mbist_signature (status_mbist_signature),
    .mbist_start            (mbist_start),
    .mbist_check            (mbist_check)
  );

  cfg_sync u_cfg_sync (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_reset_n),
    .test_enable            (scan_en),
    .cfg_pull               (cfg_pull),
    .cfg_ready              (cfg_ready),
    .cfg_control            (cfg_control),
    .cfg_scale              (cfg_scale),
    .count_block            (count_block),
    .count_dropped          (count_dropped),
    .count_alone            (count_alone),
    .count_long             (count_long),
    .count_fifo_drop        (count_fifo_drop),
    .quality_load           (quality_load),
    .quality_frame          (quality_frame),
    .quality_signal0        (quality_signal0),
    .quality_signal1        (quality_signal1),
    .quality_noise0         (quality_noise0),
    .quality_noise1         (quality_noise1),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_fail             (mbist_fail),
    .mbist_signature        (mbist_signature),
    .mbist_update           (mbist_update),
    .mbist_take             (mbist_take),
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
    .mbist_start            (mbist_start),
    .mbist_request          (mbist_request),
    .mbist_busy_ring        (mbist_busy_ring),
    .status_mbist_done      (status_mbist_done),
    .status_mbist_fail      (status_mbist_fail),
    .status_mbist_signature (status_mbist_signature)
  );

  // memory self-test
  assign core_idle = frame_idle & est_idle & cmb_idle & acs_idle & tb_idle & out_idle;

  mbist_ctl u_mbist_ctl (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .take                (mbist_take),
    .take_check          (mbist_check),
    .core_idle           (core_idle),
    .mismatch            (memory_mismatch),
    .memory_fail         (memory_fail),
    .test_start          (test_start),
    .engine_check        (engine_check),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .pilot_memory_enable (pilot_memory_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data_even      (bist_data_even),
    .bist_data_odd       (bist_data_odd),
    .expected_even       (expected_even),
    .expected_odd        (expected_odd),
    .hold                (mbist_hold),
    .frame_restart       (frame_restart),
    .busy                (mbist_busy),
    .done                (mbist_done),
    .fail                (mbist_fail),
    .signature           (mbist_signature),
    .update              (mbist_update)
  );

endmodule
