module mbist_compare #(
  parameter int BITS = 48
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            check,
  input  logic            memory_enable,
  input  logic            write,
  input  logic            expected_even,
  input  logic            expected_odd,
  input  logic [BITS-1:0] read_data,
  output logic            capture,
  output logic            mismatch,
  output logic            fail
);

  logic            strobe;
  logic [BITS/2-1:0] read_even;
  logic [BITS/2-1:0] read_odd;
  logic            even_value;
  logic            odd_value;

  // This memory's own reads open its wrapper's read gate one cycle late and strobe the compare two cycles late, so a
  // memory that skips cycles of the sequence never compares a stale capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      strobe  <= 1'b0;
    end else begin
      capture <= memory_enable && !write;
      strobe  <= capture;
    end
  end

  always_comb begin
    for (int pair = 0; pair < BITS / 2; pair++) begin
      read_even[pair] = read_data[2 * pair];
      read_odd[pair] = read_data[2 * pair + 1];
    end
  end

  // A background word has one value on the even bits and one on the odd bits, so each half reduces to an AND and an
  // OR. Low outside the strobe, so that the net to the signature stays still during the function.
  assign even_value = expected_even ^ check;
  assign odd_value = expected_odd ^ check;
  assign mismatch = strobe && ((even_value ? !(&read_even) : (|read_even))
                               || (odd_value ? !(&read_odd) : (|read_odd)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
