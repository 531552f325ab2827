module fe_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] fe_sample,
  input  logic        fe_valid,
  input  logic        fe_sof,
  output logic        fe_tent_valid,
  output logic [1:0]  fe_tent_symbol,
  output logic [3:0]  fe_tent_phase,
  output logic        fe_tent_first,
  output logic [3:0]  fe_tent_frame,

  output logic        word_valid,
  output logic        word_sof,
  output logic [47:0] word_data,

  input  logic        tent_valid,
  input  logic [1:0]  tent_symbol,
  input  logic [3:0]  tent_phase,
  input  logic        tent_first,
  input  logic [3:0]  tent_frame
);

  // input flops at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_sof   <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= fe_valid;
      word_sof   <= fe_sof;
      word_data  <= fe_sample;
    end
  end

  // output flops at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_tent_valid  <= 1'b0;
      fe_tent_symbol <= '0;
      fe_tent_phase  <= '0;
      fe_tent_first  <= 1'b0;
      fe_tent_frame  <= '0;
    end else begin
      fe_tent_valid  <= tent_valid;
      fe_tent_symbol <= tent_symbol;
      fe_tent_phase  <= tent_phase;
      fe_tent_first  <= tent_first;
      fe_tent_frame  <= tent_frame;
    end
  end

endmodule
