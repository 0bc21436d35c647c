module pn_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        advance,
  input  logic [23:0] poly,
  input  logic [23:0] length,
  output logic        chip
);

  logic [23:0] state;
  logic [23:0] index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '1;
      index <= '0;
    end else if (restart || (advance && index + 24'd1 == length)) begin
      state <= '1;
      index <= '0;
    end else if (advance) begin
      state <= {state[22:0], ^(state & poly)};
      index <= index + 24'd1;
    end
  end

  assign chip = state[0];

endmodule
