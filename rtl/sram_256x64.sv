module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_valid,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_capture
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending;
  logic [63:0] macro_data;
  logic        read_clk;

  // Every macro input comes from a flop beside the macro. These stay on clk, because decision writes and trace
  // reads load them in a large share of the cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      write_q      <= 1'b0;
      address_q    <= '0;
      write_data_q <= '0;
    end else begin
      enable_q     <= enable;
      write_q      <= write;
      address_q    <= address;
      write_data_q <= write_data;
    end
  end

  // Whole-word writes on both ports, and the delay select high as the datasheet asks. A_BIST_CLK shares the A_CLK
  // net, because the Liberty times A_DOUT from A_CLK alone.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_data_odd, bist_data_even}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Checks run from the first reset on, because a simulation may start in any state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  // no access in the cycle before or after A_BIST_EN changes; the asynchronous reset may break this
  bist_enable_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || test_enable)
    (bist_enable == $past(bist_enable))
    || !(enable_q || bist_memory_enable || $past(enable_q) || $past(bist_memory_enable)));

  // read data is captured beside the macro, a cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= enable_q & ~write_q;
      read_valid   <= read_pending;
    end
  end

  // read register, also loaded for a self-test read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending || bist_capture),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
