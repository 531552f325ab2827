module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  fault_ram #(
    .WORDS        (256),
    .BITS         (64),
    .ADDRESS_BITS (8)
  ) u_ram (
    .clk                (A_CLK),
    .memory_enable      (A_MEN),
    .write_enable       (A_WEN),
    .read_enable        (A_REN),
    .address            (A_ADDR),
    .write_data         (A_DIN),
    .bit_mask           (A_BM),
    .bist_clk           (A_BIST_CLK),
    .bist_enable        (A_BIST_EN),
    .bist_memory_enable (A_BIST_MEN),
    .bist_write_enable  (A_BIST_WEN),
    .bist_read_enable   (A_BIST_REN),
    .bist_address       (A_BIST_ADDR),
    .bist_write_data    (A_BIST_DIN),
    .bist_bit_mask      (A_BIST_BM),
    .read_data          (A_DOUT)
  );

endmodule
