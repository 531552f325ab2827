module best_state #(
  parameter int                       LANES      = 8,
  localparam int                      GROUPS     = LANES / 4,
  localparam int                      ISSUES     = (16 + GROUPS - 1) / GROUPS,
  localparam int                      INDEX_BITS = (ISSUES > 4) ? 3 : 2,
  parameter logic [5*GROUPS*8-1:0]    SCHEDULE   = '0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   valid,
  input  logic [INDEX_BITS-1:0]  index,
  input  logic [LANES-1:0]       candidate_valid,
  input  logic [12*LANES-1:0]    candidate_metric,
  output logic                   best_valid,
  output logic [5:0]             best,
  output logic                   busy
);

  typedef struct packed {
    logic        valid;
    logic [11:0] metric;
    logic [5:0]  state;
  } candidate_t;

  typedef struct packed {
    logic [11:0] metric;
    logic [5:0]  state;
  } choice_t;

  // metric ahead by the modulo comparison, or level and of the lower state
  function automatic logic wins(input candidate_t held, input candidate_t other);
    logic [11:0] difference;
    difference = other.metric - held.metric;
    return other.valid && (!held.valid || (!difference[11] && difference != 12'd0) ||
                           (difference == 12'd0 && other.state < held.state));
  endfunction

  function automatic candidate_t better(input candidate_t held, input candidate_t other);
    return wins(held, other) ? other : held;
  endfunction

  function automatic choice_t best_of_four(input candidate_t [3:0] quad);
    candidate_t low;
    candidate_t high;
    low  = better(quad[0], quad[1]);
    high = better(quad[2], quad[3]);
    return wins(low, high) ? '{metric: high.metric, state: high.state} : '{metric: low.metric, state: low.state};
  endfunction

  choice_t                 group_next [GROUPS];
  logic [11:0]             group_metric [GROUPS];
  logic [1:0]              group_symbol [GROUPS];
  logic                    group_valid;
  logic [INDEX_BITS-1:0]   group_index;
  choice_t                 step_next;
  logic [11:0]             step_metric;
  logic [5:0]              step_state;
  logic                    step_valid;
  logic                    step_first;
  logic                    step_last;
  logic [11:0]             running_metric;

  // stage 1: best lane of each group, whose lanes share one butterfly
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidate_t [3:0] quad;
      for (int b = 0; b < 4; b++) begin
        quad[b].valid  = candidate_valid[4*g + b];
        quad[b].metric = candidate_metric[12*(4*g + b) +: 12];
        quad[b].state  = 6'(b);
      end
      group_next[g] = best_of_four(quad);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_index <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_metric[g] <= '0;
        group_symbol[g] <= '0;
      end
    end else begin
      group_valid <= valid;
      group_index <= index;
      for (int g = 0; g < GROUPS; g++) begin
        group_metric[g] <= group_next[g].metric;
        group_symbol[g] <= group_next[g].state[1:0];
      end
    end
  end

  // stage 2: best group
  always_comb begin
    candidate_t [3:0] quad;
    quad = '0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [4:0] slot;
      slot = SCHEDULE[5*(GROUPS*int'(group_index) + g) +: 5];
      quad[g].valid  = slot[4];
      quad[g].metric = group_metric[g];
      quad[g].state  = {slot[3:0], group_symbol[g]};
    end
    step_next = best_of_four(quad);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
      step_metric <= '0;
      step_state  <= '0;
    end else begin
      step_valid  <= group_valid;
      step_first  <= group_index == '0;
      step_last   <= group_index == INDEX_BITS'(ISSUES - 1);
      step_metric <= step_next.metric;
      step_state  <= step_next.state;
    end
  end

  // stage 3: running maximum over the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_metric <= '0;
      best           <= '0;
      best_valid     <= 1'b0;
    end else begin
      if (step_valid && (step_first ||
                         wins('{valid: 1'b1, metric: running_metric, state: best},
                              '{valid: 1'b1, metric: step_metric, state: step_state}))) begin
        running_metric <= step_metric;
        best           <= step_state;
      end
      best_valid <= step_valid && step_last;
    end
  end

  assign busy = group_valid || step_valid || best_valid;

endmodule
