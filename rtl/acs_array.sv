module acs_array #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          corr_valid,
  output logic          corr_take,
  input  logic [191:0]  corr_re,
  input  logic [191:0]  corr_im,
  input  logic [7:0]    corr_step,
  input  logic          corr_first,
  input  logic          corr_last,
  input  logic          corr_parity,
  input  logic          corr_h_first,
  input  logic          corr_alone,
  input  logic          corr_tent_enable,
  input  logic [3:0]    corr_frame,
  input  logic          corr_idle,
  output logic          step_start,
  output logic          dec_valid,
  output logic [127:0]  dec_vector,
  output logic [7:0]    dec_step,
  output logic [5:0]    dec_best,
  output logic          dec_first,
  output logic          dec_last,
  output logic          dec_h_first,
  output logic          dec_alone,
  output logic          tent_valid,
  output logic [1:0]    tent_symbol,
  output logic [3:0]    tent_phase,
  output logic          tent_first,
  output logic [3:0]    tent_frame,
  output logic          acs_idle
);

  localparam int GROUPS = LANES / 4;
  localparam int ISSUES = (16 + GROUPS - 1) / GROUPS;
  localparam int STEP_CYCLES = ISSUES + 2;
  localparam int INDEX_BITS = (ISSUES > 4) ? 3 : 2;
  localparam int CYCLE_BITS = (STEP_CYCLES > 7) ? 4 : 3;
  localparam int PAIRS = GROUPS / 2;
  localparam int ROTATION_SETS = GROUPS - PAIRS;
  localparam int UNPAIRED_FIRST = PAIRS * ISSUES;
  localparam logic [7:0] TAIL_STEP = 8'd129;
  localparam logic [7:0] DATA_STEPS = 8'd128;

  // any other lane count stops elaboration on a module that does not exist
  if (!(LANES == 8 || LANES == 12 || LANES == 16)) begin : g_lanes_unsupported
    lanes_must_be_8_12_or_16 u_unsupported ();
  end

  // schedule, {valid, q} per issue index and group
  // Groups 2j and 2j + 1 run butterflies q and q + 8 in the same cycle, because the branch metrics of
  // phase p + 8 are those of phase p negated and one set of rotations then serves both groups. With three
  // groups the third runs the butterflies left over alone.
  function automatic logic [5*GROUPS*8-1:0] schedule_table();
    logic [5*GROUPS*8-1:0] entries;
    entries = '0;
    for (int index = 0; index < ISSUES; index++) begin
      for (int g = 0; g < 2 * PAIRS; g++) begin
        int leader;
        leader = index * PAIRS + g / 2;
        if (leader < 8) begin
          entries[5*(GROUPS*index + g) +: 5] = {1'b1, 4'(leader + 8 * (g % 2))};
        end
      end
      for (int g = 2 * PAIRS; g < GROUPS; g++) begin
        int unpaired;
        unpaired = 8 - UNPAIRED_FIRST;
        if (index < unpaired) begin
          entries[5*(GROUPS*index + g) +: 5] = {1'b1, 4'(UNPAIRED_FIRST + index)};
        end else if (index < 2 * unpaired) begin
          entries[5*(GROUPS*index + g) +: 5] = {1'b1, 4'(UNPAIRED_FIRST + index - unpaired + 8)};
        end
      end
    end
    return entries;
  endfunction

  localparam logic [5*GROUPS*8-1:0] SCHEDULE = schedule_table();

  function automatic logic [4:0] slot(input logic [INDEX_BITS-1:0] index, input int group);
    return SCHEDULE[5*(GROUPS*int'(index) + group) +: 5];
  endfunction

  // group and issue index that write the decisions of butterfly q
  function automatic int source_group(input logic [3:0] q);
    for (int index = 0; index < ISSUES; index++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (SCHEDULE[5*(GROUPS*index + g) +: 5] == {1'b1, q}) begin
          return g;
        end
      end
    end
    return 0;
  endfunction

  function automatic int source_index(input logic [3:0] q);
    for (int index = 0; index < ISSUES; index++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (SCHEDULE[5*(GROUPS*index + g) +: 5] == {1'b1, q}) begin
          return index;
        end
      end
    end
    return 0;
  endfunction

  function automatic int rotation_group(input int set);
    return (set < PAIRS) ? 2 * set : 2 * PAIRS;
  endfunction

  function automatic logic [8:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd255) begin
      return 9'sd255;
    end
    if (value < -15'sd256) begin
      return -9'sd256;
    end
    return 9'(value);
  endfunction

  typedef struct packed {
    logic [7:0] step;
    logic       first;
    logic       last;
    logic       h_first;
    logic       alone;
    logic       tent_enable;
    logic [3:0] frame;
  } fields_t;

  logic                   busy;
  logic [CYCLE_BITS-1:0]  step_cycle;
  logic                   take;
  fields_t                step_fields;
  logic                   step_tail;
  logic [3:0]             offset;
  logic [3:0]             step_offset;
  logic [3:0]             address_offset;
  logic                   issue_valid;
  logic [INDEX_BITS-1:0]  issue_index;
  logic                   step_clk;

  logic                          phase_clk;
  logic                          product_clk;
  logic [16*ROTATION_SETS-1:0]   issue_phase;
  logic [64*ROTATION_SETS-1:0]   phase;
  logic [208*ROTATION_SETS-1:0]  rotate_value;
  logic [16*ROTATION_SETS-1:0]   rotate_inexact;
  logic [208*ROTATION_SETS-1:0]  rotated_value;
  logic [16*ROTATION_SETS-1:0]   rotated_inexact;

  logic                   rotate_valid;
  logic [INDEX_BITS-1:0]  rotate_index;
  logic                   step_load;
  logic                   read_valid;
  logic [INDEX_BITS-1:0]  read_index;
  logic                   acs_valid;
  logic [INDEX_BITS-1:0]  acs_index;
  logic                   write_valid;
  logic [INDEX_BITS-1:0]  write_index;

  logic [4*LANES-1:0]     read_row;
  logic [6*LANES-1:0]     read_address;
  logic [12*LANES-1:0]    read_data;
  logic [LANES-1:0]       write_enable;
  logic [6*LANES-1:0]     write_address;
  logic [36*LANES-1:0]    lane_branch;
  logic [12*LANES-1:0]    lane_metric;
  logic [2*LANES-1:0]     lane_decision;
  logic [GROUPS-1:0]      read_group_valid;
  logic [GROUPS-1:0]      acs_group_valid;
  logic [GROUPS-1:0]      write_group_valid;
  logic [LANES-1:0]       candidate_valid;
  logic                   best_valid;
  logic [5:0]             best;
  logic                   best_busy;
  fields_t                out_fields;
  logic                   out_load;
  logic                   out_clk;

  // step sequencing
  // A step is taken when the next correlations are ready and the last one has had its two spare cycles,
  // so steps start every STEP_CYCLES cycles while the correlator keeps up.
  assign take       = corr_valid && (!busy || step_cycle == CYCLE_BITS'(STEP_CYCLES));
  assign step_start = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      step_cycle <= '0;
    end else if (take) begin
      busy       <= 1'b1;
      step_cycle <= CYCLE_BITS'(1);
    end else if (busy) begin
      if (step_cycle == CYCLE_BITS'(STEP_CYCLES)) begin
        busy <= 1'b0;
      end else begin
        step_cycle <= step_cycle + CYCLE_BITS'(1);
      end
    end
  end

  // step fields and entry map
  // The offset of symbol u moves by k_(n-1) u at every step, so it is always u times the offset of symbol 1,
  // which alone is kept. Successor (q, b) is stored in the entry 4 (q - o(b)) + b with the moved offsets,
  // which is also where predecessor (q - k_(n-1) b, b) was read. The step registers load one cycle after the
  // take, in the cycle of the last write of the step before, and hold until the same point of the next step,
  // so the read, add-compare-select and write stages read them directly. The phase and rotation stages run
  // ahead of them on the correlator's own fields, which stay until the last rotation.
  assign step_offset = (corr_first ? 4'd0 : offset) + (corr_parity ? 4'd4 : 4'd5);

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_fields <= '0;
      step_tail   <= 1'b0;
      offset      <= '0;
    end else if (step_load) begin
      step_fields <= '{step: corr_step, first: corr_first, last: corr_last, h_first: corr_h_first,
                       alone: corr_alone, tent_enable: corr_tent_enable, frame: corr_frame};
      step_tail   <= corr_step == TAIL_STEP;
      offset      <= step_offset;
    end
  end

  // pipeline: issue with predecessor phases, rotation, read, add-compare-select, write
  assign issue_valid = take || (busy && step_cycle < CYCLE_BITS'(ISSUES));
  assign issue_index = take ? '0 : INDEX_BITS'(step_cycle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_index <= '0;
      read_valid   <= 1'b0;
      read_index   <= '0;
      acs_valid    <= 1'b0;
      acs_index    <= '0;
      write_valid  <= 1'b0;
      write_index  <= '0;
    end else begin
      rotate_valid <= issue_valid;
      rotate_index <= issue_index;
      read_valid   <= rotate_valid;
      read_index   <= rotate_index;
      acs_valid    <= read_valid;
      acs_index    <= read_index;
      write_valid  <= acs_valid;
      write_index  <= acs_index;
    end
  end

  assign step_load = rotate_valid && rotate_index == '0;

  // the correlations are free once the last butterflies have been rotated
  assign corr_take = rotate_valid && rotate_index == INDEX_BITS'(ISSUES - 1);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      read_group_valid[g]  = read_valid && slot(read_index, g)[4];
      acs_group_valid[g]   = acs_valid && slot(acs_index, g)[4];
      write_group_valid[g] = write_valid && slot(write_index, g)[4];
    end
  end

  // register file ports: group port u reads predecessor u, group port b writes successor b
  // The read rows are registered in the rotation cycle. For the first butterflies of a step that is the cycle
  // in which the step's offset loads, so they take the new offset ahead of its register.
  assign address_offset = step_load ? step_offset : offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int u = 0; u < 4; u++) begin
          read_row[4*(4*g + u) +: 4] <= slot(rotate_index, g)[3:0] - 4'(address_offset * u);
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] write_q;
      write_q = slot(write_index, g)[3:0];
      for (int u = 0; u < 4; u++) begin
        read_address[6*(4*g + u) +: 6] = {read_row[4*(4*g + u) +: 4], 2'(u)};
      end
      for (int b = 0; b < 4; b++) begin
        write_enable[4*g + b]           = write_group_valid[g];
        write_address[6*(4*g + b) +: 6] = {write_q - 4'(offset * b), 2'(b)};
      end
    end
  end

  pm_regfile #(
    .LANES        (LANES),
    .PRESET_START (12'd0),
    .PRESET_OTHER (12'd3584)
  ) u_pm_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_address  (read_address),
    .read_preset   (step_fields.first),
    .preset_entry  (step_fields.h_first ? mlsd_pkg::START_STATE_H1 : mlsd_pkg::START_STATE_H0),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (lane_metric)
  );

  // predecessor phases, in the issue cycle
  always_comb begin
    for (int r = 0; r < ROTATION_SETS; r++) begin
      for (int u = 0; u < 4; u++) begin
        issue_phase[4*(4*r + u) +: 4] = slot(issue_index, rotation_group(r))[3:0] - 4'((corr_parity ? 4 : 5) * u);
      end
    end
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  // Each rotation gets its own copy of the phase, so that the tables of C16 and S16 sit in front of one
  // multiplier each rather than fanning out to four.
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      for (int r = 0; r < ROTATION_SETS; r++) begin
        for (int u = 0; u < 4; u++) begin
          for (int b = 0; b < 4; b++) begin
            phase[4*(16*r + 4*u + b) +: 4] <= issue_phase[4*(4*r + u) +: 4];
          end
        end
      end
    end
  end

  // rotations, one product sum each, kept as bits 18:6 and a flag for nonzero bits 5:0
  // With correlation parts of 12 bits and |C16| + |S16| at most 90, no sum exceeds 2048 x 90 in magnitude, so
  // it is formed in 19 bits and its carry chain stops there.
  always_comb begin
    for (int r = 0; r < ROTATION_SETS; r++) begin
      for (int u = 0; u < 4; u++) begin
        for (int b = 0; b < 4; b++) begin
          logic signed [18:0] product;
          product = signed'(corr_re[12*(4*u + b) +: 12]) * mlsd_pkg::rot_cos(phase[4*(16*r + 4*u + b) +: 4]) +
                    signed'(corr_im[12*(4*u + b) +: 12]) * mlsd_pkg::rot_sin(phase[4*(16*r + 4*u + b) +: 4]);
          rotate_value[13*(16*r + 4*u + b) +: 13] = product[18:6];
          rotate_inexact[16*r + 4*u + b]          = product[5:0] != 6'd0;
        end
      end
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rotate_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_value   <= '0;
      rotated_inexact <= '0;
    end else begin
      rotated_value   <= rotate_value;
      rotated_inexact <= rotate_inexact;
    end
  end

  // branch metrics: each set of rotations serves lane b of its leader group and of the partner group
  // Phase p + 8 takes the negated product x, and (-x) >> 6 is ~(x >> 6) when bits 5:0 of x are not all zero
  // and ~(x >> 6) + 1 when they are.
  always_comb begin
    lane_branch = '0;
    for (int r = 0; r < ROTATION_SETS; r++) begin
      int leader;
      leader = rotation_group(r);
      for (int b = 0; b < 4; b++) begin
        for (int u = 0; u < 4; u++) begin
          logic signed [14:0] value;
          logic               inexact;
          value   = 15'(signed'(rotated_value[13*(16*r + 4*u + b) +: 13]));
          inexact = rotated_inexact[16*r + 4*u + b];
          lane_branch[36*(4*leader + b) + 9*u +: 9] = saturate(value);
          if (r < PAIRS) begin
            lane_branch[36*(4*(leader + 1) + b) + 9*u +: 9] = saturate(~value + 15'(!inexact));
          end
        end
      end
    end
  end

  // lanes: lane b of group g computes successor (q, b)
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_lane
      acs_lane u_lane (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .enable         (read_group_valid[g] || acs_group_valid[g]),
        .branch         (lane_branch[36*(4*g + b) +: 36]),
        .path_metric    (read_data[48*g +: 48]),
        .force_decision (step_tail),
        .metric         (lane_metric[12*(4*g + b) +: 12]),
        .decision       (lane_decision[2*(4*g + b) +: 2])
      );
    end
  end

  // decision vector, each butterfly from its one group and issue index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_vector <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (write_valid && write_index == INDEX_BITS'(source_index(4'(q)))) begin
          dec_vector[8*q +: 8] <= lane_decision[8*source_group(4'(q)) +: 8];
        end
      end
    end
  end

  // best state, restricted to u = PILOT_SYMBOL_1 at the last tail step
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 4; b++) begin
        candidate_valid[4*g + b] = write_group_valid[g] && (!step_tail || 2'(b) == mlsd_pkg::PILOT_SYMBOL_1);
      end
    end
  end

  best_state #(
    .LANES    (LANES),
    .SCHEDULE (SCHEDULE)
  ) u_best_state (
    .clk              (clk),
    .rst_n            (rst_n),
    .valid            (write_valid),
    .index            (write_index),
    .candidate_valid  (candidate_valid),
    .candidate_metric (lane_metric),
    .best_valid       (best_valid),
    .best             (best),
    .busy             (best_busy)
  );

  // step fields for the outputs, copied before the next step can replace them
  assign out_load = write_valid && write_index == INDEX_BITS'(ISSUES - 1);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_fields <= '0;
    end else if (out_load) begin
      out_fields <= step_fields;
    end
  end

  assign dec_valid   = best_valid;
  assign dec_step    = out_fields.step;
  assign dec_best    = best;
  assign dec_first   = out_fields.first;
  assign dec_last    = out_fields.last;
  assign dec_h_first = out_fields.h_first;
  assign dec_alone   = out_fields.alone;

  assign tent_valid  = best_valid && out_fields.tent_enable && out_fields.step < DATA_STEPS;
  assign tent_symbol = best[1:0];
  assign tent_phase  = best[5:2];
  assign tent_first  = out_fields.first;
  assign tent_frame  = out_fields.frame;

  assign acs_idle = corr_idle && !corr_valid && !busy && !rotate_valid && !read_valid && !acs_valid && !write_valid &&
                    !best_busy;

endmodule
