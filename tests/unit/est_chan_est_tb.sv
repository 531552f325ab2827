`timescale 1ns / 1ps

module est_chan_est_tb;

  localparam int CASE_WORDS = 64;
  localparam int MAX_CASES = 128;
  localparam int DEADLINE = 120;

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
  logic        pilot_valid;
  logic [5:0]  pilot_index;
  logic [47:0] pilot_data;
  logic        pilot_h_first;
  logic        pilot_slot;
  logic        est_start;
  logic        est_done;
  logic        est_idle;
  logic        est_pram_req;
  logic        est_pram_write;
  logic [5:0]  est_pram_addr;
  logic [63:0] est_pram_wdata;
  logic        est_pram_grant;
  logic [63:0] pram_rdata;
  logic        pram_rvalid;

  // arriving words take the port first, the stand-in combiner reads last
  logic        word_write;
  logic [5:0]  word_address;
  logic [63:0] word_data;
  logic        other_read;
  logic [5:0]  other_address;
  logic        other_grant;
  logic        ram_enable;
  logic        ram_write;
  logic [5:0]  ram_address;
  logic [63:0] ram_wdata;

  assign est_pram_grant = est_pram_req & ~word_write;
  assign other_grant    = other_read & ~word_write & ~est_pram_req;
  assign ram_enable     = word_write | est_pram_req | other_read;

  always_comb begin
    if (word_write) begin
      ram_write   = 1'b1;
      ram_address = word_address;
      ram_wdata   = word_data;
    end else if (est_pram_req) begin
      ram_write   = est_pram_write;
      ram_address = est_pram_addr;
      ram_wdata   = est_pram_wdata;
    end else begin
      ram_write   = 1'b0;
      ram_address = other_address;
      ram_wdata   = '0;
    end
  end

  sram_64x64 u_pilot_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable (1'b0),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_wdata),
    .read_data  (pram_rdata),
    .read_valid (pram_rvalid)
  );

  chan_est u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .pilot_valid    (pilot_valid),
    .pilot_index    (pilot_index),
    .pilot_data     (pilot_data),
    .pilot_h_first  (pilot_h_first),
    .pilot_slot     (pilot_slot),
    .est_start      (est_start),
    .est_done       (est_done),
    .est_idle       (est_idle),
    .est_pram_req   (est_pram_req),
    .est_pram_write (est_pram_write),
    .est_pram_addr  (est_pram_addr),
    .est_pram_wdata (est_pram_wdata),
    .est_pram_grant (est_pram_grant),
    .pram_rdata     (pram_rdata),
    .pram_rvalid    (pram_rvalid)
  );

  // checks
  int errors = 0;
  int done_count = 0;
  int current = -1;
  int start_cycle = 0;
  int writes_seen = 0;
  int longest = 0;
  bit busy = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (est_start) begin
        if (busy) begin
          $display("ERROR: est_start while case %0d is still estimated", current);
          errors++;
        end
        busy        = 1'b1;
        start_cycle = cycle;
        writes_seen = 0;
      end else if (busy && est_idle && !est_done) begin
        $display("ERROR: case %0d: est_idle high before est_done", current);
        errors++;
      end

      if (est_pram_req && est_pram_grant && est_pram_write) begin
        logic [5:0]  want_address;
        logic [63:0] want_data;
        logic        slot;
        slot = cases[current * CASE_WORDS][1];
        want_address = (writes_seen == 0) ? {2'b11, slot, 3'b100} : {2'b11, slot, 3'b101};
        want_data = cases[current * CASE_WORDS + 49 + writes_seen];
        if (writes_seen > 1 || est_pram_addr != want_address || est_pram_wdata != want_data) begin
          $display("ERROR: case %0d write %0d: address %0d data %016x, expected address %0d data %016x",
                 current, writes_seen, est_pram_addr, est_pram_wdata, want_address, want_data);
          errors++;
        end
        writes_seen++;
      end

      if (est_done) begin
        if (!busy || writes_seen != 2) begin
          $display("ERROR: case %0d: est_done with %0d estimate writes", current, writes_seen);
          errors++;
        end
        if (cycle - start_cycle > longest) begin
          longest = cycle - start_cycle;
        end
        if (cycle - start_cycle > DEADLINE) begin
          $display("ERROR: case %0d: est_done %0d cycles after est_start", current, cycle - start_cycle);
          errors++;
        end
        busy = 1'b0;
        done_count++;
      end
    end
  end

  // stand-in combiner reads, whose data the unit must ignore
  always @(posedge clk) begin
    if (!rst_n) begin
      other_read    <= 1'b0;
      other_address <= '0;
    end else if (!other_read || other_grant) begin
      other_read    <= ($urandom_range(0, 3) == 0);
      other_address <= 6'($urandom_range(0, 63));
    end
  end

  // inputs change at the falling edge, clear of the gated clock's rising edge
  task automatic send_word(input int index, input logic [47:0] data, input logic h_first, input logic slot);
    word_write    = 1'b1;
    word_address  = (index < 4) ? {2'b11, slot, 1'b0, 2'(index)} : 6'(index);
    word_data     = {16'd0, data};
    pilot_valid   = (index >= 4);
    pilot_index   = 6'(index);
    pilot_data    = data;
    pilot_h_first = h_first;
    pilot_slot    = slot;
    @(negedge clk);
    word_write  = 1'b0;
    pilot_valid = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("est_chan_est.vcd");
      $dumpvars(0, est_chan_est_tb);
    end
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases= file given");
    end
    for (int i = 0; i < CASE_WORDS * MAX_CASES; i++) begin
      cases[i] = '0;
    end
    $readmemh(case_file, cases);
    case_count = 0;
    while (case_count < MAX_CASES && cases[case_count * CASE_WORDS] != 64'd0) begin
      case_count++;
    end
    if (case_count == 0) begin
      $fatal(1, "no cases in %s", case_file);
    end

    word_write    = 1'b0;
    word_address  = '0;
    word_data     = '0;
    pilot_valid   = 1'b0;
    pilot_index   = '0;
    pilot_data    = '0;
    pilot_h_first = 1'b0;
    pilot_slot    = 1'b0;
    est_start     = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // odd cases follow the previous pilot block at once, as after an early fe_sof
    for (int k = 0; k < case_count; k++) begin
      logic [63:0] control;
      int          gap;
      control = cases[k * CASE_WORDS];
      gap = int'(control[7:4]);
      if (k % 2 == 0) begin
        wait (!busy);
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end
      for (int m = 0; m < 48; m++) begin
        repeat (gap - 1) @(negedge clk);
        send_word(m, cases[k * CASE_WORDS + 1 + m][47:0], control[0], control[1]);
      end
      current   = k;
      est_start = 1'b1;
      @(negedge clk);
      est_start = 1'b0;
    end
    wait (!busy);
    repeat (20) @(negedge clk);

    if (done_count != case_count) begin
      $display("ERROR: %0d estimates done for %0d cases", done_count, case_count);
      errors++;
    end
    $display("FIGURE est_cycles_max %0d", longest);
    if (errors != 0) begin
      $fatal(1, "FAIL chan_est: %0d errors in %0d cases", errors, case_count);
    end
    $display("PASS chan_est: %0d cases", case_count);
    $finish;
  end

endmodule
