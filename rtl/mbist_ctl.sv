module mbist_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        take,
  input  logic [4:0]  take_check,
  input  logic        core_idle,
  input  logic [4:0]  mismatch,
  input  logic [4:0]  memory_fail,
  output logic        test_start,
  output logic [4:0]  engine_check,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        pilot_memory_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data_even,
  output logic        bist_data_odd,
  output logic        expected_even,
  output logic        expected_odd,
  output logic        hold,
  output logic        frame_restart,
  output logic        busy,
  output logic        done,
  output logic [4:0]  fail,
  output logic [15:0] signature,
  output logic        update
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] SEED = 16'hFFFF;

  // march elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic        waiting;
  logic        running;
  logic        idle_seen;
  logic        finish;
  logic        ctl_clk;
  logic        signature_clk;

  logic [2:0]  element;
  logic        background;
  logic        finishing;
  logic        sequence_done;
  logic        capture;
  logic        compare;
  logic [1:0]  expected_capture;
  logic [15:0] sequence_signature;

  logic        element_down;
  logic        address_last_op;
  logic        element_end;
  logic        test_end;
  logic        address_step;
  logic [2:0]  next_element;
  logic        next_background;
  logic [7:0]  next_address;
  logic        next_write;
  logic        next_value;
  logic        next_pilot;
  logic [15:0] descriptor;
  logic [15:0] signature_input;

  // open from the take until the restart; in reset too, so that the flops take their reset
  clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (take || waiting || running || frame_restart || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctl_clk)
  );

  // The sequence's done still holds the last test's in the start cycle, so it counts only after it.
  assign finish = running && !test_start && sequence_done;

  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      running       <= 1'b0;
      idle_seen     <= 1'b0;
      test_start    <= 1'b0;
      engine_check  <= '0;
      frame_restart <= 1'b0;
      done          <= 1'b0;
    end else begin
      test_start    <= waiting && idle_seen;
      frame_restart <= finish;
      if (take) begin
        waiting      <= 1'b1;
        idle_seen    <= 1'b0;
        engine_check <= take_check;
        done         <= 1'b0;
      end else if (waiting) begin
        idle_seen <= core_idle;
        if (idle_seen) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end else if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign busy = waiting || running;
  assign hold = waiting || running || frame_restart;
  assign update = frame_restart;

  // next operation of the 256-word sequence
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign address_last_op = bist_write || (element == ELEMENT_LAST);
  assign element_end = address_last_op && (bist_address == (element_down ? 8'd0 : 8'd255));
  assign test_end = element_end && (element == ELEMENT_LAST) && background;

  // Elements 3 and 5 begin where the element before ended, and every other boundary wraps the counter.
  assign address_step = address_last_op && !(element_end && ((element == 3'd2) || (element == 3'd4)));

  always_comb begin
    next_element = element;
    next_background = background;
    next_address = bist_address;
    if (address_step) begin
      next_address = element_down ? bist_address - 1'b1 : bist_address + 1'b1;
    end
    if (!address_last_op) begin
      next_write = 1'b1;
    end else if (!element_end) begin
      next_write = (element == 3'd0);
    end else begin
      next_element = (element == ELEMENT_LAST) ? 3'd0 : element + 3'd1;
      next_background = background || (element == ELEMENT_LAST);
      next_write = (element == ELEMENT_LAST);
    end
  end

  // value written, or expected by a read
  always_comb begin
    if (next_write) begin
      next_value = (next_element == 3'd1) || (next_element == 3'd3);
    end else begin
      next_value = (next_element == 3'd2) || (next_element == 3'd4);
    end
  end

  // The pilot memory takes address bits 5:0 and is enabled at addresses 0 to 63 of an up element and 255 to 192 of a
  // down element, so it sees a whole March C- in order, in the same cycles.
  assign next_pilot = ((next_element == 3'd3) || (next_element == 3'd4)) ? (&next_address[7:6])
                                                                          : !(|next_address[7:6]);

  // sequence
  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable         <= 1'b0;
      bist_memory_enable  <= 1'b0;
      pilot_memory_enable <= 1'b0;
      bist_write          <= 1'b0;
      bist_address        <= '0;
      bist_data_even      <= 1'b0;
      bist_data_odd       <= 1'b0;
      element             <= '0;
      background          <= 1'b0;
      finishing           <= 1'b0;
      sequence_done       <= 1'b0;
    end else if (test_start) begin
      bist_enable         <= 1'b1;
      bist_memory_enable  <= 1'b0;
      pilot_memory_enable <= 1'b0;
      bist_write          <= 1'b1;
      bist_address        <= '0;
      bist_data_even      <= 1'b0;
      bist_data_odd       <= 1'b0;
      element             <= '0;
      background          <= 1'b0;
      finishing           <= 1'b0;
      sequence_done       <= 1'b0;
    end else if (bist_memory_enable) begin
      if (test_end) begin
        bist_memory_enable  <= 1'b0;
        pilot_memory_enable <= 1'b0;
        finishing           <= 1'b1;
      end else begin
        pilot_memory_enable <= next_pilot;
        bist_write          <= next_write;
        bist_address        <= next_address;
        bist_data_even      <= next_value ^ (next_background & next_address[0]);
        bist_data_odd       <= next_value ^ (next_background & ~next_address[0]);
        element             <= next_element;
        background          <= next_background;
      end
    end else if (bist_enable) begin
      // the idle cycle after A_BIST_EN rises, or the one before it falls
      if (finishing) begin
        bist_enable <= 1'b0;
      end else begin
        bist_memory_enable  <= 1'b1;
        pilot_memory_enable <= 1'b1;
      end
    end else if (finishing) begin
      finishing     <= 1'b0;
      sequence_done <= 1'b1;
    end
  end

  // A read is captured beside its memory a cycle after it is driven and compared a cycle later, against the data bits
  // of the read delayed by two cycles.
  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture          <= 1'b0;
      compare          <= 1'b0;
      expected_capture <= '0;
      expected_even    <= 1'b0;
      expected_odd     <= 1'b0;
    end else begin
      capture          <= bist_memory_enable && !bist_write && !test_start;
      compare          <= capture && !test_start;
      expected_capture <= {bist_data_odd, bist_data_even};
      expected_even    <= expected_capture[0];
      expected_odd     <= expected_capture[1];
    end
  end

  // operation word
  always_comb begin
    descriptor = '0;
    descriptor[7:0] = bist_address;
    descriptor[8] = bist_write;
    descriptor[9] = background;
    descriptor[12:10] = element;
    descriptor[13] = bist_data_even;
    descriptor[14] = bist_data_odd;
  end

  // The mismatch bits are low outside their stations' strobes, which fall only in cycles with a compare.
  assign signature_input = (bist_memory_enable ? descriptor : '0) ^ {mismatch, 11'd0};

  // signature, loaded at the start and in each cycle with an operation or a compare
  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (test_start || bist_memory_enable || compare || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_signature <= '0;
    end else if (test_start) begin
      sequence_signature <= SEED;
    end else begin
      sequence_signature <= {sequence_signature[14:0], 1'b0} ^ (sequence_signature[15] ? POLYNOMIAL : '0)
                            ^ signature_input;
    end
  end

  assign fail = done ? memory_fail : '0;
  assign signature = done ? sequence_signature : '0;

endmodule
