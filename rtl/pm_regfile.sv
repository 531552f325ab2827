module pm_regfile #(
  parameter int          LANES        = 8,
  parameter logic [11:0] PRESET_START = 12'd0,
  parameter logic [11:0] PRESET_OTHER = 12'd3584
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [6*LANES-1:0]   read_address,
  input  logic                 read_preset,
  input  logic [5:0]           preset_entry,
  output logic [12*LANES-1:0]  read_data,
  input  logic [LANES-1:0]     write_enable,
  input  logic [6*LANES-1:0]   write_address,
  input  logic [12*LANES-1:0]  write_data
);

  localparam int GROUPS = LANES / 4;

  logic [11:0] bank [4][16];

  // entries, one clock gate per row
  // Entry 4i + b is only ever written by port b of a group, so each row chooses among GROUPS ports,
  // and no two of them may hit it in one cycle.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    localparam int BANK = e % 4;
    localparam int ROW = e / 4;

    logic [GROUPS-1:0] hit;
    logic [11:0]       next_value;
    logic [11:0]       value;
    logic              row_clk;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        hit[g] = write_enable[4*g + BANK] && write_address[6*(4*g + BANK) + 2 +: 4] == 4'(ROW);
      end
      next_value = write_data[12*BANK +: 12];
      for (int g = 1; g < GROUPS; g++) begin
        if (hit[g]) begin
          next_value = write_data[12*(4*g + BANK) +: 12];
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        assert ((hit & (hit - 1'b1)) == '0);
        value <= next_value;
      end
    end

    assign bank[BANK][ROW] = value;
  end

  // read ports
  // Ports 4g + u only read and write entries of bank u, so each read mux is 16 to 1 on address bits 5:2.
  for (genvar r = 0; r < LANES; r++) begin : g_read
    localparam int BANK = r % 4;

    logic [5:0]  address;
    logic [11:0] preset_value;

    assign address = read_address[6*r +: 6];
    assign preset_value = (address == preset_entry) ? PRESET_START : PRESET_OTHER;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[12*r +: 12] <= '0;
      end else begin
        assert (address[1:0] == 2'(BANK));
        assert (!write_enable[r] || write_address[6*r +: 2] == 2'(BANK));
        read_data[12*r +: 12] <= read_preset ? preset_value : bank[BANK][address[5:2]];
      end
    end
  end

endmodule
