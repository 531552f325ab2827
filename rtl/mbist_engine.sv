module mbist_engine #(
  parameter int WORDS = 256,
  parameter int BITS = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     start,
  input  logic                     check,
  input  logic [BITS-1:0]          read_data,
  output logic                     bist_enable,
  output logic                     bist_memory_enable,
  output logic                     bist_write,
  output logic [$clog2(WORDS)-1:0] bist_address,
  output logic                     bist_data_even,
  output logic                     bist_data_odd,
  output logic                     bist_capture,
  output logic                     done,
  output logic                     fail,
  output logic [15:0]              signature
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = ADDRESS_BITS'(WORDS - 1);
  localparam logic [15:0] POLYNOMIAL = 16'h1021;
  localparam logic [15:0] SEED = 16'hFFFF;

  // march elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic [2:0]              element;
  logic                    background;
  logic                    finishing;
  logic                    compare;
  logic [1:0]              expected_capture;
  logic [1:0]              expected_compare;
  logic                    engine_clk;
  logic                    signature_clk;

  logic                    element_down;
  logic                    address_last_op;
  logic                    element_end;
  logic                    test_end;
  logic                    address_step;
  logic [2:0]              next_element;
  logic                    next_background;
  logic [ADDRESS_BITS-1:0] next_address;
  logic                    next_write;
  logic                    next_value;

  logic [BITS/2-1:0]       read_even;
  logic [BITS/2-1:0]       read_odd;
  logic                    expected_even;
  logic                    expected_odd;
  logic                    mismatch;
  logic [15:0]             read_lanes;
  logic [15:0]             lanes;
  logic [15:0]             descriptor;
  logic [15:0]             signature_input;

  // the clock runs only from the start to the last compare; in reset too, so that the flops take their reset
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (start || bist_enable || finishing || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // next operation
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign address_last_op = bist_write || (element == ELEMENT_LAST);
  assign element_end = address_last_op && (bist_address == (element_down ? '0 : LAST_ADDRESS));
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

  // sequence
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable        <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_address       <= '0;
      bist_data_even     <= 1'b0;
      bist_data_odd      <= 1'b0;
      element            <= '0;
      background         <= 1'b0;
      finishing          <= 1'b0;
      done               <= 1'b0;
    end else if (start) begin
      bist_enable        <= 1'b1;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b1;
      bist_address       <= '0;
      bist_data_even     <= 1'b0;
      bist_data_odd      <= 1'b0;
      element            <= '0;
      background         <= 1'b0;
      finishing          <= 1'b0;
      done               <= 1'b0;
    end else if (bist_memory_enable) begin
      if (test_end) begin
        bist_memory_enable <= 1'b0;
        finishing          <= 1'b1;
      end else begin
        bist_write     <= next_write;
        bist_address   <= next_address;
        bist_data_even <= next_value ^ (next_background & next_address[0]);
        bist_data_odd  <= next_value ^ (next_background & ~next_address[0]);
        element        <= next_element;
        background     <= next_background;
      end
    end else if (bist_enable) begin
      // the idle cycle after A_BIST_EN rises, or the one before it falls
      if (finishing) begin
        bist_enable <= 1'b0;
      end else begin
        bist_memory_enable <= 1'b1;
      end
    end else if (finishing) begin
      finishing <= 1'b0;
      done      <= 1'b1;
    end
  end

  // read data is captured in the wrapper a cycle after the read and compared a cycle later
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture     <= 1'b0;
      compare          <= 1'b0;
      expected_capture <= '0;
      expected_compare <= '0;
    end else begin
      bist_capture     <= bist_memory_enable && !bist_write && !start;
      compare          <= bist_capture && !start;
      expected_capture <= {bist_data_odd, bist_data_even};
      expected_compare <= expected_capture;
    end
  end

  // compare
  // A background word has one value on the even bits and one on the odd bits, so a word differs when either half
  // is not all equal to its value.
  assign expected_even = expected_compare[0] ^ check;
  assign expected_odd = expected_compare[1] ^ check;

  always_comb begin
    for (int pair = 0; pair < BITS / 2; pair++) begin
      read_even[pair] = read_data[2 * pair];
      read_odd[pair] = read_data[2 * pair + 1];
    end
  end

  assign mismatch = (expected_even ? !(&read_even) : (|read_even)) || (expected_odd ? !(&read_odd) : (|read_odd));

  // Each lane holds bits of one parity, an odd number of them up to bit 47 and an even number above, so the
  // lanes of the differences are those of the read word with the expected value on every lane of that parity.
  always_comb begin
    read_lanes = '0;
    for (int bit_index = 0; bit_index < BITS; bit_index++) begin
      if (bit_index < 48) begin
        read_lanes[bit_index % 16] = read_lanes[bit_index % 16] ^ read_data[bit_index];
      end else begin
        read_lanes[(2 * bit_index) % 16] = read_lanes[(2 * bit_index) % 16] ^ read_data[bit_index];
      end
    end
  end

  assign lanes = read_lanes ^ {8{expected_odd, expected_even}};

  // operation descriptor
  always_comb begin
    descriptor = '0;
    descriptor[ADDRESS_BITS-1:0] = bist_address;
    descriptor[8] = bist_write;
    descriptor[9] = background;
    descriptor[12:10] = element;
    descriptor[13] = bist_data_even;
    descriptor[14] = bist_data_odd;
  end

  assign signature_input = (bist_memory_enable ? descriptor : '0) ^ (compare ? lanes : '0);

  // fail flag
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (compare && mismatch) begin
      fail <= 1'b1;
    end
  end

  // signature, loaded at the start and in each cycle with an operation or a compare
  clock_gate u_signature_gate (
    .clk         (clk),
    .enable      (start || bist_memory_enable || compare || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (signature_clk)
  );

  always_ff @(posedge signature_clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (start) begin
      signature <= SEED;
    end else begin
      signature <= {signature[14:0], 1'b0} ^ (signature[15] ? POLYNOMIAL : '0) ^ signature_input;
    end
  end

endmodule
