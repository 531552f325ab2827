module mbist_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        take,
  input  logic [4:0]  take_check,
  input  logic        core_idle,
  input  logic [4:0]  engine_done,
  input  logic [4:0]  engine_fail,
  input  logic [79:0] engine_signature,
  output logic        engine_start,
  output logic [4:0]  engine_check,
  output logic        hold,
  output logic        frame_restart,
  output logic        busy,
  output logic        done,
  output logic [4:0]  fail,
  output logic [15:0] signature,
  output logic        update
);

  logic        waiting;
  logic        running;
  logic        idle_seen;
  logic        finish;
  logic [15:0] folded;
  logic        ctl_clk;

  // open from the take until the restart; in reset too, so that the flops take their reset
  clock_gate u_ctl_gate (
    .clk         (clk),
    .enable      (take || waiting || running || frame_restart || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (ctl_clk)
  );

  // The engines' done flags still hold the last test's in the start cycle, so they count only after it.
  assign finish = running && !engine_start && (&engine_done);

  always_ff @(posedge ctl_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      running       <= 1'b0;
      idle_seen     <= 1'b0;
      engine_start  <= 1'b0;
      engine_check  <= '0;
      frame_restart <= 1'b0;
      done          <= 1'b0;
    end else begin
      engine_start  <= waiting && idle_seen;
      frame_restart <= finish;
      if (take) begin
        waiting      <= 1'b1;
        idle_seen    <= 1'b0;
        engine_check <= take_check;
        done         <= 1'b0;
      end else if (waiting) begin
        idle_seen <= core_idle;
        if (idle_seen) begin
          waiting <= 1'b0;
          running <= 1'b1;
        end
      end else if (finish) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign busy = waiting || running;
  assign hold = waiting || running || frame_restart;
  assign update = frame_restart;

  // fold of the five signatures, each turned by its memory's index
  always_comb begin
    folded = '0;
    for (int memory = 0; memory < 5; memory++) begin
      folded = folded ^ ((engine_signature[16 * memory +: 16] << memory)
                         | (engine_signature[16 * memory +: 16] >> (16 - memory)));
    end
  end

  assign fail = done ? engine_fail : '0;
  assign signature = done ? folded : '0;

endmodule
