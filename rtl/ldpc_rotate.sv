module ldpc_rotate #(
  parameter int LANES = 12,
  parameter int WIDTH = 8,
  parameter bit RETURN = 1'b0
) (
  input  logic                   clk,
  input  logic [3:0]             amount,
  input  logic [LANES*WIDTH-1:0] data_in,
  output logic [LANES*WIDTH-1:0] data_out
);

  localparam int LEVELS = 4;

  logic [WIDTH-1:0] level_data [LEVELS+1][LANES];
  logic [LANES*WIDTH-1:0] rotated;

  // each level moves the lanes by a power of two modulo LANES, so the levels add up to the amount
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      level_data[0][lane] = data_in[lane*WIDTH +: WIDTH];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (amount[level])
          level_data[level+1][lane] = RETURN ? level_data[level][(lane + LANES - ((1 << level) % LANES)) % LANES]
                                             : level_data[level][(lane + (1 << level)) % LANES];
        else
          level_data[level+1][lane] = level_data[level][lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rotated[lane*WIDTH +: WIDTH] = level_data[LEVELS][lane];
    end
  end

  always_ff @(posedge clk) begin
    data_out <= rotated;
  end

endmodule
