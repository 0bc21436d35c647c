module derandomizer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  output logic [1:0] pattern
);

  // h(x) = x^8 + x^7 + x^5 + x^3 + 1, all ones at the first coded bit, two bits a symbol
  logic [7:0] state;
  logic [7:0] once;
  logic [7:0] twice;

  function automatic logic [7:0] shift(input logic [7:0] value);
    shift = {value[6:0], value[7] ^ value[4] ^ value[2] ^ value[0]};
  endfunction

  assign once = shift(state);
  assign twice = shift(once);
  assign pattern = {state[7], once[7]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= '1;
    else if (restart)
      state <= '1;
    else if (advance)
      state <= twice;
  end

endmodule
