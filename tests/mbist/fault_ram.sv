module fault_ram #(
  parameter int WORDS = 256,
  parameter int BITS = 48,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    memory_enable,
  input  logic                    write_enable,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         write_data,
  input  logic [BITS-1:0]         bit_mask,
  input  logic                    bist_clk,
  input  logic                    bist_enable,
  input  logic                    bist_memory_enable,
  input  logic                    bist_write_enable,
  input  logic                    bist_read_enable,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [BITS-1:0]         bist_write_data,
  input  logic [BITS-1:0]         bist_bit_mask,
  output logic [BITS-1:0]         read_data
);

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_NO_RISE,
    FAULT_NO_FALL,
    FAULT_COUPLING,
    FAULT_DECODER
  } fault_kind_t;

  logic [BITS-1:0] cells [WORDS];
  fault_kind_t     fault_kind;
  string           fault_name;
  int              fault_word;
  int              fault_other;
  int              fault_bit;
  int              fault_effects;
  string           fault_memory;
  string           instance_path;

  function automatic bit path_holds(string path, string name);
    string part;
    part = {".", name, "."};
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault selection
  // The fault goes into the instance below the wrapper that +fault_memory names (u_blk_ram0, for example), and
  // every other instance stays fault-free.
  initial begin
    instance_path = $sformatf("%m");
    fault_kind = FAULT_NONE;
    fault_name = "none";
    fault_word = 0;
    fault_other = 0;
    fault_bit = 0;
    fault_effects = 0;
    for (int word = 0; word < WORDS; word++) begin
      cells[word] = '0;
    end

    if ($value$plusargs("fault_memory=%s", fault_memory) && path_holds(instance_path, fault_memory)) begin
      void'($value$plusargs("fault=%s", fault_name));
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_other=%d", fault_other));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      case (fault_name)
        "stuck0":   fault_kind = FAULT_STUCK0;
        "stuck1":   fault_kind = FAULT_STUCK1;
        "no_rise":  fault_kind = FAULT_NO_RISE;
        "no_fall":  fault_kind = FAULT_NO_FALL;
        "coupling": fault_kind = FAULT_COUPLING;
        "decoder":  fault_kind = FAULT_DECODER;
        default:    $fatal(1, "unknown fault %s", fault_name);
      endcase
      if (fault_word < 0 || fault_word >= WORDS || fault_other < 0 || fault_other >= WORDS
          || fault_bit < 0 || fault_bit >= BITS) begin
        $fatal(1, "fault %s out of range: word %0d other %0d bit %0d", fault_name, fault_word, fault_other,
               fault_bit);
      end
      if ((fault_kind == FAULT_COUPLING || fault_kind == FAULT_DECODER) && fault_word == fault_other) begin
        $fatal(1, "fault %s needs two words", fault_name);
      end
      $display("FAULT ARMED %s in %s: word %0d other %0d bit %0d", fault_name, instance_path, fault_word, fault_other,
               fault_bit);
    end
  end

  // port selection by the bist enable
  logic                    port_clk;
  logic                    port_memory_enable;
  logic                    port_write_enable;
  logic                    port_read_enable;
  logic [ADDRESS_BITS-1:0] port_address;
  logic [BITS-1:0]         port_write_data;
  logic [BITS-1:0]         port_bit_mask;

  assign port_clk           = bist_enable ? bist_clk : clk;
  assign port_memory_enable = bist_enable ? bist_memory_enable : memory_enable;
  assign port_write_enable  = bist_enable ? bist_write_enable : write_enable;
  assign port_read_enable   = bist_enable ? bist_read_enable : read_enable;
  assign port_address       = bist_enable ? bist_address : address;
  assign port_write_data    = bist_enable ? bist_write_data : write_data;
  assign port_bit_mask      = bist_enable ? bist_bit_mask : bit_mask;

  function automatic int decoded(int word);
    if (fault_kind == FAULT_DECODER && word == fault_word) begin
      return fault_other;
    end
    return word;
  endfunction

  function automatic logic [BITS-1:0] sensed(int word, logic [BITS-1:0] value);
    logic [BITS-1:0] result;
    result = value;
    if (word == fault_word && fault_kind == FAULT_STUCK0) begin
      result[fault_bit] = 1'b0;
    end
    if (word == fault_word && fault_kind == FAULT_STUCK1) begin
      result[fault_bit] = 1'b1;
    end
    return result;
  endfunction

  // array access
  always @(posedge port_clk) begin
    int              word;
    logic [BITS-1:0] stored;
    logic [BITS-1:0] old;

    word = decoded(int'(port_address));
    if (word != int'(port_address)) begin
      if (port_memory_enable && (port_write_enable || port_read_enable)) begin
        fault_effects++;
      end
    end

    if (port_memory_enable && port_write_enable) begin
      old = cells[word];
      stored = (old & ~port_bit_mask) | (port_write_data & port_bit_mask);

      // transition faults keep the cell at its old value
      if (word == fault_word && fault_kind == FAULT_NO_RISE && !old[fault_bit] && stored[fault_bit]) begin
        stored[fault_bit] = 1'b0;
        fault_effects++;
      end
      if (word == fault_word && fault_kind == FAULT_NO_FALL && old[fault_bit] && !stored[fault_bit]) begin
        stored[fault_bit] = 1'b1;
        fault_effects++;
      end

      cells[word] = stored;

      // a change of the aggressor bit inverts the same bit of the victim word
      if (word == fault_word && fault_kind == FAULT_COUPLING && old[fault_bit] != stored[fault_bit]) begin
        cells[fault_other][fault_bit] = ~cells[fault_other][fault_bit];
        fault_effects++;
      end

      if (port_read_enable) begin
        read_data <= sensed(word, stored);
      end
    end else if (port_memory_enable && port_read_enable) begin
      if (sensed(word, cells[word]) != cells[word]) begin
        fault_effects++;
      end
      read_data <= sensed(word, cells[word]);
    end
  end

  // datasheet rule: no access in the cycle before and the cycle after A_BIST_EN changes
  logic bist_enable_last;
  logic access_last;
  logic access_now;

  initial begin
    bist_enable_last = 1'b0;
    access_last = 1'b0;
  end

  always @(posedge clk) begin
    access_now = memory_enable || bist_memory_enable;
    if (bist_enable != bist_enable_last && (access_now || access_last)) begin
      $error("A_BIST_EN changed from %0d to %0d with an enable high at this edge or the one before",
             bist_enable_last, bist_enable);
    end
    bist_enable_last = bist_enable;
    access_last = access_now;
  end

  final begin
    if (fault_kind != FAULT_NONE) begin
      $display("FAULT EFFECTS %0d in %m", fault_effects);
    end
  end

endmodule
