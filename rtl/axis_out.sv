module axis_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       out_valid,
  input  logic [1:0] out_symbol,
  input  logic       out_first,
  input  logic       out_last,
  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  output logic       m_axis_tlast,
  input  logic       m_axis_tready,
  output logic       count_block,
  output logic       count_fifo_drop,
  output logic       out_idle
);

  // byte packing and block admission
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] occupancy;
  logic       block_admitted;
  logic [1:0] symbol_position;
  logic [5:0] packed_symbols;
  logic       push;

  assign occupancy = write_pointer - read_pointer;
  assign push      = out_valid && block_admitted && (symbol_position == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_admitted  <= 1'b0;
      symbol_position <= '0;
      packed_symbols  <= '0;
      count_fifo_drop <= 1'b0;
    end else begin
      count_fifo_drop <= 1'b0;
      if (out_valid) begin
        packed_symbols <= {out_symbol, packed_symbols[5:2]};
        if (out_first) begin
          symbol_position <= 2'd1;
          block_admitted  <= (occupancy <= 7'd32);
          count_fifo_drop <= (occupancy > 7'd32);
        end else begin
          symbol_position <= symbol_position + 2'd1;
          if (out_last) begin
            block_admitted <= 1'b0;
          end
        end
      end
    end
  end

  // fifo
  // Every admitted block fills exactly 32 entries from a multiple of 32, so
  // tlast is the entry address rather than a stored bit.
  logic       fifo_empty;
  logic       refill;
  logic [7:0] group_head [8];
  logic [8:0] fifo_head;

  // eight rows to a gate, each row loading on its own write
  for (genvar group = 0; group < 8; group++) begin : g_queue
    logic       queue_clk;
    logic [7:0] fifo_data [8];

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push && write_pointer[5:3] == 3'(group)),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int row = 0; row < 8; row++) begin
        if (push && write_pointer[5:0] == 6'(8 * group + row)) begin
          fifo_data[row] <= {out_symbol, packed_symbols};
        end
      end
    end

    assign group_head[group] = fifo_data[read_pointer[2:0]];
  end

  assign fifo_empty = (write_pointer == read_pointer);
  assign fifo_head  = {read_pointer[4:0] == 5'd31, group_head[read_pointer[5:3]]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // skid buffer and output register
  // The fifo refills the two skid entries from registered state only. Both
  // next states are prepared, and m_axis_tready only selects between them,
  // so the input pin sees one mux level in front of every flop it reaches.
  logic       skid_valid0;
  logic       skid_valid1;
  logic [8:0] skid_entry0;
  logic [8:0] skid_entry1;

  assign refill = !fifo_empty && !skid_valid1;

  // nothing arriving, queued or offered, so no packet is open
  assign out_idle = !out_valid && fifo_empty && !skid_valid0 && !m_axis_tvalid;

  // next state when the output register takes skid entry 0
  logic       take_out_valid;
  logic [8:0] take_out_entry;
  logic       take_valid0;
  logic       take_valid1;
  logic [8:0] take_entry0;
  logic [8:0] take_entry1;

  // Entries load only valid fifo data, so unwritten fifo entries never reach
  // the port flops.
  always_comb begin
    take_out_valid = skid_valid0;
    take_out_entry = skid_entry0;
    take_valid0    = skid_valid1 || refill;
    take_valid1    = 1'b0;
    take_entry1    = skid_entry1;
    if (skid_valid1) begin
      take_entry0 = skid_entry1;
    end else if (refill) begin
      take_entry0 = fifo_head;
    end else begin
      take_entry0 = skid_entry0;
    end
  end

  // next state when the output register holds
  logic       hold_valid0;
  logic       hold_valid1;
  logic [8:0] hold_entry0;
  logic [8:0] hold_entry1;

  always_comb begin
    hold_valid0 = skid_valid0;
    hold_valid1 = skid_valid1;
    hold_entry0 = skid_entry0;
    hold_entry1 = skid_entry1;
    if (refill) begin
      if (skid_valid0) begin
        hold_valid1 = 1'b1;
        hold_entry1 = fifo_head;
      end else begin
        hold_valid0 = 1'b1;
        hold_entry0 = fifo_head;
      end
    end
  end

  // an empty output register always takes, whatever tready does
  logic       idle_out_valid;
  logic [8:0] idle_out_entry;
  logic       idle_valid0;
  logic       idle_valid1;
  logic [8:0] idle_entry0;
  logic [8:0] idle_entry1;

  assign idle_out_valid = m_axis_tvalid || take_out_valid;
  assign idle_out_entry = m_axis_tvalid ? {m_axis_tlast, m_axis_tdata} : take_out_entry;
  assign idle_valid0    = m_axis_tvalid ? hold_valid0 : take_valid0;
  assign idle_valid1    = m_axis_tvalid ? hold_valid1 : take_valid1;
  assign idle_entry0    = m_axis_tvalid ? hold_entry0 : take_entry0;
  assign idle_entry1    = m_axis_tvalid ? hold_entry1 : take_entry1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid0   <= 1'b0;
      skid_valid1   <= 1'b0;
      count_block   <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tready ? take_out_valid : idle_out_valid;
      skid_valid0   <= m_axis_tready ? take_valid0 : idle_valid0;
      skid_valid1   <= m_axis_tready ? take_valid1 : idle_valid1;
      count_block   <= m_axis_tready && m_axis_tvalid && m_axis_tlast;
    end
  end

  // Entry 1 is never valid without entry 0, and while entry 0 is empty the output register holds the same value
  // as entry 0. No entry can change unless entry 0 or the fifo holds data, which is the gate's enable.
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (skid_valid0 || !fifo_empty),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
      skid_entry0  <= '0;
      skid_entry1  <= '0;
    end else begin
      {m_axis_tlast, m_axis_tdata} <= m_axis_tready ? take_out_entry : idle_out_entry;
      skid_entry0                  <= m_axis_tready ? take_entry0 : idle_entry0;
      skid_entry1                  <= m_axis_tready ? take_entry1 : idle_entry1;
    end
  end

endmodule
