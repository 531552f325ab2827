`timescale 1ns / 1ps

module back_axis_out_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_enable = 1'b0;
  logic       out_valid = 1'b0;
  logic [1:0] out_symbol = '0;
  logic       out_first = 1'b0;
  logic       out_last = 1'b0;
  logic [7:0] m_axis_tdata;
  logic       m_axis_tvalid;
  logic       m_axis_tlast;
  logic       m_axis_tready = 1'b0;
  logic       count_block;
  logic       count_fifo_drop;
  logic       out_idle;

  axis_out dut (.*);

  always #3.623 clk = ~clk;

  int errors = 0;

  // receiver state
  logic [7:0] expected [$];
  int received_bytes = 0;
  int packet_bytes = 0;
  int packets = 0;
  int block_pulses = 0;
  int drop_pulses = 0;
  int admitted_bytes = 0;
  int blocks_sent = 0;
  int blocks_dropped = 0;
  int last_transfer_cycle = 0;
  int longest_burst = 0;
  int burst = 0;
  int cycle = 0;

  // tready control: percentage of cycles with tready high
  int ready_percent = 100;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed + 1000));
    end
    forever begin
      @(negedge clk);
      m_axis_tready = ($urandom_range(99) < ready_percent);
    end
  end

  // transfers, packet length and order
  logic       held_valid = 1'b0;
  logic [7:0] held_data;
  logic       held_last;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last)) begin
        $error("offered byte changed or withdrawn before it transferred");
        errors++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data  <= m_axis_tdata;
      held_last  <= m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          $error("byte %02x transferred but none expected", m_axis_tdata);
          errors++;
        end else begin
          if (m_axis_tdata != expected[0]) begin
            $error("byte %0d: got %02x, expected %02x", received_bytes, m_axis_tdata, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        if (m_axis_tlast != (packet_bytes == 31)) begin
          $error("tlast %0d on byte %0d of a packet", m_axis_tlast, packet_bytes);
          errors++;
        end
        packet_bytes = (packet_bytes + 1) % 32;
        if (m_axis_tlast) begin
          packets++;
        end
        received_bytes++;
        burst = (last_transfer_cycle == cycle - 1) ? burst + 1 : 1;
        if (burst > longest_burst) begin
          longest_burst = burst;
        end
        last_transfer_cycle = cycle;
      end
      if (count_block) begin
        block_pulses++;
      end
      if (count_fifo_drop) begin
        drop_pulses++;
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // tvalid must fall with the reset and stay low through it
  int resets_seen = 0;

  always @(negedge rst_n) begin
    #0.1;
    resets_seen++;
    if (m_axis_tvalid) begin
      $error("tvalid still high after rst_n fell");
      errors++;
    end
  end

  always @(posedge clk) begin
    if (!rst_n && m_axis_tvalid) begin
      $error("tvalid high during reset");
      errors++;
    end
  end

  // one block of 128 random symbols in groups of 16
  task automatic send_block(input int group_gap_max, input bit flush_like);
    logic [1:0] symbols [128];
    logic [7:0] bytes [32];
    int held;
    int gap;
    bit dropped;

    foreach (symbols[n]) begin
      symbols[n] = 2'($urandom);
    end
    foreach (bytes[j]) begin
      bytes[j] = {symbols[4 * j + 3], symbols[4 * j + 2], symbols[4 * j + 1], symbols[4 * j]};
    end

    // symbols change on the falling edge, away from the sampling edge
    for (int n = 0; n < 128; n++) begin
      @(negedge clk);
      if (n == 0) begin
        held = admitted_bytes - received_bytes;
      end
      if (n == 1) begin
        dropped = count_fifo_drop;
        blocks_sent++;
        if (dropped) begin
          blocks_dropped++;
          if (held < 33) begin
            $error("block %0d dropped with only %0d bytes held", blocks_sent, held);
            errors++;
          end
        end else begin
          if (held > 35) begin
            $error("block %0d admitted with %0d bytes held", blocks_sent, held);
            errors++;
          end
          foreach (bytes[j]) begin
            expected.push_back(bytes[j]);
          end
          admitted_bytes += 32;
        end
      end
      out_valid  = 1'b1;
      out_symbol = symbols[n];
      out_first  = (n == 0);
      out_last   = (n == 127);
      if (n % 16 == 15) begin
        if (n == 127) begin
          gap = 1;
        end else if (flush_like && n >= 63) begin
          gap = $urandom_range(0, 2);
        end else begin
          gap = $urandom_range(0, group_gap_max);
        end
        if (gap > 0) begin
          @(negedge clk);
          out_valid = 1'b0;
          out_first = 1'b0;
          out_last  = 1'b0;
          repeat (gap - 1) @(negedge clk);
        end
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    ready_percent = 100;
    while ((expected.size() != 0 || m_axis_tvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d bytes never transferred", expected.size());
      errors++;
    end
  endtask

  initial begin
    int sent_before;
    int dropped_before;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // random tready, no drops expected at this rate
    ready_percent = 50;
    for (int block = 0; block < 16; block++) begin
      send_block(60, block % 2 == 1);
      repeat ($urandom_range(0, 100)) @(posedge clk);
    end
    if (blocks_dropped != 0) begin
      $error("%0d blocks dropped with tready high half the time", blocks_dropped);
      errors++;
    end

    // slow receiver, whole blocks dropped
    for (int block = 0; block < 24; block++) begin
      ready_percent = (block % 3 == 0) ? 5 : 15;
      send_block(10, 1'b1);
      repeat ($urandom_range(0, 60)) @(posedge clk);
    end
    if (blocks_dropped == 0) begin
      $error("no block dropped by the slow receiver");
      errors++;
    end
    drain(4000);

    // tready held low: two blocks fit, the next two are dropped
    ready_percent = 0;
    repeat (4) @(posedge clk);
    sent_before = blocks_sent;
    dropped_before = blocks_dropped;
    for (int block = 0; block < 4; block++) begin
      send_block(5, 1'b1);
    end
    if (blocks_dropped - dropped_before != 2) begin
      $error("held tready: %0d of 4 blocks dropped, expected 2", blocks_dropped - dropped_before);
      errors++;
    end
    repeat (20) @(posedge clk);
    longest_burst = 0;
    drain(200);
    if (longest_burst < 64) begin
      $error("a full fifo left in bursts of at most %0d bytes, expected 64", longest_burst);
      errors++;
    end
    if (blocks_sent - sent_before != 4) begin
      $error("directed backpressure sent %0d blocks", blocks_sent - sent_before);
      errors++;
    end

    // tready toggling every cycle at random rates
    for (int block = 0; block < 24; block++) begin
      ready_percent = $urandom_range(20, 95);
      send_block($urandom_range(0, 30), block % 2 == 0);
    end
    drain(4000);
    if (block_pulses != packets) begin
      $error("count_block pulsed %0d times for %0d packets", block_pulses, packets);
      errors++;
    end
    if (drop_pulses != blocks_dropped) begin
      $error("count_fifo_drop pulsed %0d times for %0d dropped blocks", drop_pulses, blocks_dropped);
      errors++;
    end
    if (packets != blocks_sent - blocks_dropped) begin
      $error("%0d packets for %0d admitted blocks", packets, blocks_sent - blocks_dropped);
      errors++;
    end
    $display("axis_out: %0d blocks sent, %0d dropped", blocks_sent, blocks_dropped);

    // core reset in mid-packet with a byte offered and tready low
    ready_percent = 30;
    fork
      send_block(0, 1'b1);
      begin
        wait (packet_bytes >= 10);
        ready_percent = 0;
        repeat (2) @(negedge clk);
        while (!m_axis_tvalid) begin
          @(negedge clk);
        end
        @(posedge clk);
        #1.0;
        if (!m_axis_tvalid || m_axis_tready) begin
          $error("reset test: no byte waiting on a low tready before the reset");
          errors++;
        end
        rst_n = 1'b0;
      end
    join_any
    wait (!rst_n);
    disable fork;
    out_valid = 1'b0;
    out_first = 1'b0;
    out_last  = 1'b0;
    repeat (5) @(posedge clk);
    $display("axis_out: reset with %0d bytes of a packet sent and %0d bytes waiting", packet_bytes, expected.size());
    if (resets_seen != 1) begin
      $error("the reset in mid-packet was not seen");
      errors++;
    end
    expected.delete();
    packet_bytes = 0;
    admitted_bytes = received_bytes;
    rst_n <= 1'b1;

    // a block in the first cycle after the reset
    ready_percent = 60;
    packets = 0;
    block_pulses = 0;
    drop_pulses = 0;
    blocks_sent = 0;
    blocks_dropped = 0;
    for (int block = 0; block < 6; block++) begin
      send_block(20, 1'b1);
    end
    drain(2000);

    if (packets != blocks_sent - blocks_dropped) begin
      $error("after the reset: %0d packets for %0d admitted blocks", packets, blocks_sent - blocks_dropped);
      errors++;
    end
    if (block_pulses != packets) begin
      $error("count_block pulsed %0d times for %0d packets", block_pulses, packets);
      errors++;
    end
    if (drop_pulses != blocks_dropped) begin
      $error("count_fifo_drop pulsed %0d times for %0d dropped blocks", drop_pulses, blocks_dropped);
      errors++;
    end

    $display("axis_out: %0d bytes transferred, longest burst %0d", received_bytes, longest_burst);
    if (errors != 0) begin
      $fatal(1, "axis_out: %0d errors", errors);
    end
    $display("axis_out: PASS");
    $finish;
  end

endmodule
