module acs_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [35:0] branch,
  input  logic [47:0] path_metric,
  input  logic        force_decision,
  output logic [11:0] metric,
  output logic [1:0]  decision
);

  logic        lane_clk;
  logic [8:0]  branch_metric [4];
  logic [11:0] candidate [4];
  logic        ahead_01;
  logic        ahead_02;
  logic        ahead_03;
  logic        ahead_12;
  logic        ahead_13;
  logic        ahead_23;
  logic [1:0]  survivor;

  function automatic logic leads(input logic [11:0] earlier, input logic [11:0] later);
    return signed'(12'(earlier - later)) >= 12'sd0;
  endfunction

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // add and six modulo comparisons in parallel
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      candidate[u] = path_metric[12*u +: 12] + {{3{branch_metric[u][8]}}, branch_metric[u]};
    end
  end

  assign ahead_01 = leads(candidate[0], candidate[1]);
  assign ahead_02 = leads(candidate[0], candidate[2]);
  assign ahead_03 = leads(candidate[0], candidate[3]);
  assign ahead_12 = leads(candidate[1], candidate[2]);
  assign ahead_13 = leads(candidate[1], candidate[3]);
  assign ahead_23 = leads(candidate[2], candidate[3]);

  // a tie goes to the lower symbol, and an inconsistent set of comparisons to symbol 3
  always_comb begin
    if (force_decision) begin
      survivor = mlsd_pkg::PILOT_SYMBOL_0;
    end else if (ahead_01 && ahead_02 && ahead_03) begin
      survivor = 2'd0;
    end else if (!ahead_01 && ahead_12 && ahead_13) begin
      survivor = 2'd1;
    end else if (!ahead_02 && !ahead_12 && ahead_23) begin
      survivor = 2'd2;
    end else begin
      survivor = 2'd3;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < 4; u++) begin
        branch_metric[u] <= '0;
      end
      metric   <= '0;
      decision <= '0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        branch_metric[u] <= branch[9*u +: 9];
      end
      metric   <= candidate[survivor];
      decision <= survivor;
    end
  end

endmodule
