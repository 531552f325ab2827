module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_enable,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  bank_control,
  output logic [7:0]  bank_scale,
  input  logic [7:0]  status_blocks,
  input  logic [7:0]  status_dropped,
  input  logic [7:0]  status_alone,
  input  logic [7:0]  status_long,
  input  logic [7:0]  status_fifo_drops,
  input  logic [7:0]  status_quality_frame,
  input  logic [7:0]  status_signal0,
  input  logic [7:0]  status_signal1,
  input  logic [7:0]  status_noise0,
  input  logic [7:0]  status_noise1,
  input  logic        mbist_request,
  input  logic        mbist_busy,
  input  logic        status_mbist_done,
  input  logic [4:0]  status_mbist_fail,
  input  logic [15:0] status_mbist_signature,
  output logic        mbist_start,
  output logic [4:0]  mbist_check
);

  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_SERVED = 2'd3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_SCALE = 8'h02;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h03;
  localparam logic [7:0] ADDRESS_MBIST_CONTROL = 8'h08;
  localparam logic [7:0] ADDRESS_MBIST_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE0 = 8'h0A;
  localparam logic [7:0] ADDRESS_MBIST_SIGNATURE1 = 8'h0B;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h10;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h11;
  localparam logic [7:0] ADDRESS_ALONE = 8'h12;
  localparam logic [7:0] ADDRESS_LONG = 8'h13;
  localparam logic [7:0] ADDRESS_FIFO_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_QFRAME = 8'h18;
  localparam logic [7:0] ADDRESS_SIGNAL0 = 8'h19;
  localparam logic [7:0] ADDRESS_SIGNAL1 = 8'h1A;
  localparam logic [7:0] ADDRESS_NOISE0 = 8'h1B;
  localparam logic [7:0] ADDRESS_NOISE1 = 8'h1C;

  localparam logic [7:0] BLOCK_ID = 8'h4D;
  localparam logic [7:0] CONTROL_RESET = 8'h01;
  localparam logic [7:0] SCALE_RESET = 8'h00;

  logic [7:0] in_data;
  logic       in_frame;
  logic       expect_address;
  logic       expect_data;
  logic       serve_write;
  logic       serve_read;
  logic [7:0] address;
  logic [7:0] scratch;

  logic [1:0] command;
  logic [5:0] hop_count;
  logic       request;
  logic       serve;
  logic       at_address;
  logic       at_data;
  logic       write_strobe;
  logic       mbist_write;
  logic [7:0] read_value;
  logic [7:0] forward_data;
  logic       bank_clk;

  // pin flops
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data  <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // frame decode
  assign command = in_data[7:6];
  assign hop_count = in_data[5:0];
  assign request = (command == COMMAND_WRITE) || (command == COMMAND_READ);
  // A strobe on the pin right behind byte 0 cuts the frame before byte 0 leaves, so byte 0 is forwarded as it
  // came. This is the only logic on an input pin, within the port's half-cycle budget.
  assign serve = in_frame && request && (hop_count == 6'd0) && !ring_in_frame;
  assign at_address = !in_frame && expect_address;
  assign at_data = !in_frame && expect_data;
  assign write_strobe = at_data && serve_write;

  // The core samples the check bits while its request is in flight, so a write is refused until the test is over.
  assign mbist_write = write_strobe && (address == ADDRESS_MBIST_CONTROL) && !mbist_busy;
  assign mbist_start = mbist_write && in_data[0];

  // a strobe restarts the frame, so a frame cut before its data byte writes nothing
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      expect_address <= 1'b0;
      expect_data    <= 1'b0;
      serve_write    <= 1'b0;
      serve_read     <= 1'b0;
    end else begin
      expect_address <= in_frame;
      expect_data    <= at_address;
      if (in_frame) begin
        serve_write <= serve && (command == COMMAND_WRITE);
        serve_read  <= serve && (command == COMMAND_READ);
      end
    end
  end

  // address and register bank
  // The gate is also open in reset. A simulator that starts with the reset already low sees no reset edge, and
  // bank_control would otherwise keep its initial value rather than CONTROL_RESET until the first write.
  clock_gate u_bank_gate (
    .clk         (ring_clk),
    .enable      (at_address || write_strobe || !ring_rst_n),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      address      <= '0;
      bank_control <= CONTROL_RESET;
      bank_scale   <= SCALE_RESET;
      scratch      <= '0;
      mbist_check  <= '0;
    end else begin
      if (at_address) begin
        address <= in_data;
      end
      if (write_strobe) begin
        if (address == ADDRESS_CONTROL) begin
          bank_control <= in_data;
        end
        if (address == ADDRESS_SCALE) begin
          bank_scale <= in_data;
        end
        if (address == ADDRESS_SCRATCH) begin
          scratch <= in_data;
        end
        if (mbist_write) begin
          mbist_check <= in_data[5:1];
        end
      end
    end
  end

  always_comb begin
    case (address)
      ADDRESS_ID:               read_value = BLOCK_ID;
      ADDRESS_CONTROL:          read_value = bank_control;
      ADDRESS_SCALE:            read_value = bank_scale;
      ADDRESS_SCRATCH:          read_value = scratch;
      ADDRESS_MBIST_CONTROL:    read_value = {2'b00, mbist_check, mbist_request};
      ADDRESS_MBIST_STATUS:     read_value = {1'b0, status_mbist_fail, status_mbist_done, mbist_busy};
      ADDRESS_MBIST_SIGNATURE0: read_value = status_mbist_signature[7:0];
      ADDRESS_MBIST_SIGNATURE1: read_value = status_mbist_signature[15:8];
      ADDRESS_BLOCKS:           read_value = status_blocks;
      ADDRESS_DROPPED:          read_value = status_dropped;
      ADDRESS_ALONE:            read_value = status_alone;
      ADDRESS_LONG:             read_value = status_long;
      ADDRESS_FIFO_DROPS:       read_value = status_fifo_drops;
      ADDRESS_QFRAME:           read_value = status_quality_frame;
      ADDRESS_SIGNAL0:          read_value = status_signal0;
      ADDRESS_SIGNAL1:          read_value = status_signal1;
      ADDRESS_NOISE0:           read_value = status_noise0;
      ADDRESS_NOISE1:           read_value = status_noise1;
      default:                  read_value = 8'h00;
    endcase
  end

  // forwarding
  always_comb begin
    forward_data = in_data;
    if (serve) begin
      forward_data = {COMMAND_SERVED, 6'd0};
    end else if (in_frame && request && !ring_in_frame) begin
      forward_data = {command, hop_count - 6'd1};
    end else if (at_data && serve_read) begin
      forward_data = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= forward_data;
      ring_out_frame <= in_frame;
    end
  end

endmodule
