`timescale 1ns / 1ps

module est_combiner_tb;

  localparam int CASE_WORDS = 512;
  localparam int MAX_CASES = 64;
  localparam int FIRST_WORD = 8;
  localparam int FIRST_RESULT = 272;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [63:0] cases [CASE_WORDS * MAX_CASES];
  int          case_count;
  string       case_file;

  // unit ports
  logic        det_start;
  logic        det_buffer;
  logic        det_slot_a;
  logic        det_slot_b;
  logic        det_alone;
  logic        det_h_first;
  logic        det_interp_off;
  logic [3:0]  det_scale_adj;
  logic        det_tent_enable;
  logic [3:0]  det_frame;
  logic        cmb_idle;
  logic        cmb_pram_req;
  logic        cmb_pram_write;
  logic [5:0]  cmb_pram_addr;
  logic [63:0] cmb_pram_wdata;
  logic        cmb_pram_grant;
  logic [63:0] pram_rdata;
  logic        pram_rvalid;
  logic        cmb_bram_req;
  logic        cmb_bram_sel;
  logic [7:0]  cmb_bram_addr;
  logic        cmb_bram_grant;
  logic [47:0] bram_rdata;
  logic        bram_rvalid;
  logic        sym_valid;
  logic        sym_ready;
  logic [11:0] sym_x0_re;
  logic [11:0] sym_x0_im;
  logic [11:0] sym_x1_re;
  logic [11:0] sym_x1_im;
  logic [7:0]  sym_step;
  logic        sym_first;
  logic        sym_last;
  logic        sym_parity;
  logic        sym_h_first;
  logic        sym_alone;
  logic        sym_tent_enable;
  logic [3:0]  sym_frame;

  // pilot RAM: bench writes, then a stand-in estimator, then the combiner
  logic        pilot_write;
  logic [5:0]  pilot_address;
  logic [63:0] pilot_data;
  logic        other_read;
  logic [5:0]  other_address;
  logic        pram_enable;
  logic        pram_write;
  logic [5:0]  pram_address;
  logic [63:0] pram_wdata;

  assign cmb_pram_grant = cmb_pram_req & ~pilot_write & ~other_read;
  assign pram_enable    = pilot_write | other_read | cmb_pram_req;

  always_comb begin
    if (pilot_write) begin
      pram_write   = 1'b1;
      pram_address = pilot_address;
      pram_wdata   = pilot_data;
    end else if (other_read) begin
      pram_write   = 1'b0;
      pram_address = other_address;
      pram_wdata   = '0;
    end else begin
      pram_write   = cmb_pram_write;
      pram_address = cmb_pram_addr;
      pram_wdata   = cmb_pram_wdata;
    end
  end

  sram_64x64 u_pilot_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (1'b0),
    .enable     (pram_enable),
    .write      (pram_write),
    .address    (pram_address),
    .write_data (pram_wdata),
    .read_data  (pram_rdata),
    .read_valid (pram_rvalid)
  );

  // block buffers: a write takes the port
  logic        block_write;
  logic        block_sel;
  logic [7:0]  block_address;
  logic [47:0] block_data;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [47:0] buffer_rdata [2];
  logic [1:0]  buffer_rvalid;

  assign cmb_bram_grant = cmb_bram_req & ~(block_write & (block_sel == cmb_bram_sel));
  assign bram_rdata     = buffer_rvalid[1] ? buffer_rdata[1] : buffer_rdata[0];
  assign bram_rvalid    = |buffer_rvalid;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = block_write & (block_sel == 1'(b));
    assign buffer_read[b]  = cmb_bram_grant & (cmb_bram_sel == 1'(b));

    sram_256x48 u_block_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable (1'b0),
      .enable     (buffer_write[b] | buffer_read[b]),
      .write      (buffer_write[b]),
      .address    (buffer_write[b] ? block_address : cmb_bram_addr),
      .write_data (block_data),
      .read_data  (buffer_rdata[b]),
      .read_valid (buffer_rvalid[b])
    );
  end

  combiner u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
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

  // per-case traffic: 0 quiet with sym_ready high, 1 random sym_ready and stolen cycles, 2 stolen cycles only
  int  traffic = 0;
  bit  streaming = 1'b0;

  // checks
  int errors = 0;
  int current = -1;
  int received = 0;
  int start_cycle = 0;
  int last_take = 0;
  int first_latency = 0;
  int gap_quiet = 0;
  int gap_stolen = 0;
  int span [3] = '{0, 0, 0};
  int spaced [3] = '{0, 0, 0};
  int case_mismatches = 0;

  always @(posedge clk) begin
    if (rst_n && sym_valid && sym_ready) begin
      logic [63:0] control;
      logic [47:0] want;
      int          steps;
      control = cases[current * CASE_WORDS];
      steps   = int'(control[23:16]);
      want    = cases[current * CASE_WORDS + FIRST_RESULT + received][47:0];
      if ({sym_x1_im, sym_x1_re, sym_x0_im, sym_x0_re} != want) begin
        if (case_mismatches < 4) begin
          $display("ERROR: case %0d step %0d: x %03x %03x %03x %03x, expected %03x %03x %03x %03x", current,
                   received, sym_x0_re, sym_x0_im, sym_x1_re, sym_x1_im, want[11:0], want[23:12], want[35:24],
                   want[47:36]);
        end
        case_mismatches++;
        errors++;
      end

      // the block scale is held from the set-up to the block's end, so it is read once, with the first step
      if (received == 0 && u_dut.scale_shift != control[27:24]) begin
        $display("ERROR: case %0d: block scale t = %0d, expected %0d", current, u_dut.scale_shift, control[27:24]);
        errors++;
      end
      if (sym_step != 8'(received) || sym_first != (received == 0) || sym_last != (received == steps - 1)
          || sym_parity != 1'((received + int'(control[2])) % 2)) begin
        $display("ERROR: case %0d step %0d: step fields %0d %b %b %b", current, received, sym_step, sym_first,
                 sym_last, sym_parity);
        errors++;
      end
      if (sym_h_first != control[2] || sym_alone != control[0] || sym_tent_enable != control[6]
          || sym_frame != control[15:12]) begin
        $display("ERROR: case %0d step %0d: block fields %b %b %b %0d", current, received, sym_h_first,
                 sym_alone, sym_tent_enable, sym_frame);
        errors++;
      end
      if (received == 0) begin
        if (cycle - start_cycle > first_latency) begin
          first_latency = cycle - start_cycle;
        end
      end else begin
        span[traffic] += cycle - last_take;
        spaced[traffic]++;
      end
      if (received != 0 && traffic == 0 && cycle - last_take > gap_quiet) begin
        gap_quiet = cycle - last_take;
      end else if (received != 0 && traffic == 2 && cycle - last_take > gap_stolen) begin
        gap_stolen = cycle - last_take;
      end
      last_take = cycle;
      received++;
    end
  end

  // sym_ready
  always @(negedge clk) begin
    sym_ready = (traffic == 1) ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // stand-in estimator reads and arriving words that rewrite what a buffer holds
  always @(negedge clk) begin
    if (streaming && traffic != 0) begin
      other_read    = ($urandom_range(0, 4) == 0);
      other_address = 6'($urandom_range(0, 63));
    end else begin
      other_read = 1'b0;
    end
  end

  task automatic write_pilot(input logic [5:0] address, input logic [63:0] data);
    pilot_write   = 1'b1;
    pilot_address = address;
    pilot_data    = data;
    @(negedge clk);
    pilot_write = 1'b0;
  endtask

  task automatic write_block(input logic sel, input logic [7:0] address, input logic [47:0] data);
    block_write   = 1'b1;
    block_sel     = sel;
    block_address = address;
    block_data    = data;
    @(negedge clk);
    block_write = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("est_combiner.vcd");
      $dumpvars(0, est_combiner_tb);
    end
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases= file given");
    end
    for (int i = 0; i < CASE_WORDS * MAX_CASES; i++) begin
      cases[i] = '0;
    end
    $readmemh(case_file, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count * CASE_WORDS][23:16] != 8'd0) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", case_file);
    end

    pilot_write     = 1'b0;
    pilot_address   = '0;
    pilot_data      = '0;
    block_write     = 1'b0;
    block_sel       = 1'b0;
    block_address   = '0;
    block_data      = '0;
    other_read      = 1'b0;
    other_address   = '0;
    det_start       = 1'b0;
    det_buffer      = 1'b0;
    det_slot_a      = 1'b0;
    det_slot_b      = 1'b0;
    det_alone       = 1'b0;
    det_h_first     = 1'b0;
    det_interp_off  = 1'b0;
    det_scale_adj   = '0;
    det_tent_enable = 1'b0;
    det_frame       = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int k = 0; k < case_count; k++) begin
      logic [63:0] control;
      int          steps;
      int          base;
      logic        slot_a;
      logic        slot_b;
      logic        buffer;
      base    = k * CASE_WORDS;
      control = cases[base];
      steps   = int'(control[23:16]);
      slot_a  = control[3];
      slot_b  = control[4];
      buffer  = control[5];

      // estimates, tail words and the block
      write_pilot({2'b11, slot_a, 3'b100}, cases[base + 1]);
      write_pilot({2'b11, slot_a, 3'b101}, cases[base + 2]);
      write_pilot({2'b11, slot_b, 3'b100}, cases[base + 3]);
      write_pilot({2'b11, slot_b, 3'b101}, cases[base + 4]);
      for (int i = 0; i < 4; i++) begin
        write_pilot({2'b11, slot_b, 1'b0, 2'(i)}, cases[base + FIRST_WORD + 256 + i]);
      end
      for (int i = 0; i < 256; i++) begin
        write_block(buffer, 8'(i), cases[base + FIRST_WORD + i][47:0]);
      end

      if (!cmb_idle) begin
        $display("ERROR: case %0d: cmb_idle low before det_start", k);
        errors++;
      end
      current         = k;
      received        = 0;
      case_mismatches = 0;
      traffic         = k % 3;
      det_buffer      = buffer;
      det_slot_a      = slot_a;
      det_slot_b      = slot_b;
      det_alone       = control[0];
      det_interp_off  = control[1];
      det_h_first     = control[2];
      det_tent_enable = control[6];
      det_scale_adj   = control[11:8];
      det_frame       = control[15:12];
      det_start       = 1'b1;
      start_cycle     = cycle;
      streaming       = 1'b1;
      @(negedge clk);
      det_start = 1'b0;
      if (cmb_idle) begin
        $display("ERROR: case %0d: cmb_idle high after det_start", k);
        errors++;
      end

      // arriving words steal the buffer port once in five cycles
      while (received < steps && cycle - start_cycle < 4000) begin
        if (traffic != 0 && $urandom_range(0, 4) == 0) begin
          int address;
          address = $urandom_range(0, 255);
          write_block(buffer, 8'(address), cases[base + FIRST_WORD + address][47:0]);
          repeat (3) @(negedge clk);
        end else begin
          @(negedge clk);
        end
      end
      streaming = 1'b0;
      if (case_mismatches != 0) begin
        $display("ERROR: case %0d: %0d of %0d steps differ", k, case_mismatches, steps);
      end
      if (received != steps) begin
        $display("ERROR: case %0d: %0d of %0d steps received", k, received, steps);
        errors++;
      end
      repeat (3) @(negedge clk);
      if (!cmb_idle || sym_valid) begin
        $display("ERROR: case %0d: not idle after the last step", k);
        errors++;
      end
    end

    $display("FIGURE cmb_first_step_cycles_max %0d", first_latency);
    $display("FIGURE cmb_step_gap_max_quiet %0d", gap_quiet);
    $display("FIGURE cmb_step_gap_max_stolen %0d", gap_stolen);
    for (int i = 0; i < 3; i++) begin
      if (spaced[i] != 0) begin
        $display("FIGURE cmb_step_cycles_mean_traffic%0d %0.2f", i, real'(span[i]) / real'(spaced[i]));
      end
    end
    if (gap_quiet > 6) begin
      $display("ERROR: a step took %0d cycles with sym_ready high and no stolen cycles", gap_quiet);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL combiner: %0d errors in %0d cases", errors, case_count);
    end
    $display("PASS combiner: %0d cases", case_count);
    $finish;
  end

endmodule
