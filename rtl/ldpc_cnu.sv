module ldpc_cnu (
  input  logic              clk,

  input  logic signed [7:0] app_in,
  input  logic signed [5:0] message_in,
  output logic signed [7:0] q_out,
  output logic              hard_out,

  input  logic              first_column,
  input  logic [3:0]        position,
  input  logic [15:0]       state_in,
  output logic [15:0]       state_out,

  input  logic [3:0]        write_position,
  input  logic [14:0]       write_state,
  input  logic signed [7:0] q_in,
  input  logic              hard_in,
  output logic              hard_changed,
  output logic signed [7:0] app_out,
  output logic signed [5:0] message_out
);

  logic signed [8:0] difference;
  logic signed [7:0] q_value;
  logic [6:0]        q_magnitude;
  logic [4:0]        magnitude;

  logic signed [7:0] q_q;
  logic [4:0]        magnitude_q;
  logic              sign_q;
  logic              hard_q;

  logic [4:0]        min1;
  logic [4:0]        min2;
  logic [3:0]        index;
  logic              sign_total;
  logic              parity;

  logic [4:0]        chosen;
  logic [4:0]        scaled;
  logic [4:0]        scaled_q;
  logic              write_sign_q;
  logic              negative;
  logic signed [8:0] sum;
  logic signed [5:0] message_new;

  // variable to check message
  assign difference  = 9'(app_in) - 9'(message_in);
  assign q_value     = (difference > 9'sd127) ? 8'sd127 : (difference < -9'sd127) ? -8'sd127 : difference[7:0];
  assign q_magnitude = q_value[7] ? 7'(-q_value) : q_value[6:0];
  assign magnitude   = (q_magnitude > 7'd31) ? 5'd31 : q_magnitude[4:0];

  always_ff @(posedge clk) begin
    q_q         <= q_value;
    magnitude_q <= magnitude;
    sign_q      <= q_value[7];
    hard_q      <= app_in[7];
  end

  assign q_out    = q_q;
  assign hard_out = hard_q;

  // two-minimum update, the first position wins a tie
  assign min1       = state_in[4:0];
  assign min2       = state_in[9:5];
  assign index      = state_in[13:10];
  assign sign_total = state_in[14];
  assign parity     = state_in[15];

  always_comb begin
    if (first_column) begin
      state_out = {hard_q, sign_q, 4'd0, 5'd31, magnitude_q};
    end else if (magnitude_q < min1) begin
      state_out = {parity ^ hard_q, sign_total ^ sign_q, position, min1, magnitude_q};
    end else if (magnitude_q < min2) begin
      state_out = {parity ^ hard_q, sign_total ^ sign_q, index, magnitude_q, min1};
    end else begin
      state_out = {parity ^ hard_q, sign_total ^ sign_q, index, min2, min1};
    end
  end

  // scaled check to variable message
  assign chosen  = (write_state[13:10] == write_position) ? write_state[9:5] : write_state[4:0];
  assign scaled  = 5'((7'(chosen) + {1'b0, chosen, 1'b0}) >> 2);

  always_ff @(posedge clk) begin
    scaled_q     <= scaled;
    write_sign_q <= write_state[14];
  end

  // new APP
  assign negative    = write_sign_q ^ q_in[7];
  assign message_new = negative ? -6'(scaled_q) : 6'(scaled_q);
  assign sum         = 9'(q_in) + 9'(message_new);

  // new hard decision from the sum, whose sign the saturation keeps
  assign hard_changed = sum[8] ^ hard_in;

  always_ff @(posedge clk) begin
    message_out <= message_new;
    app_out     <= (sum > 9'sd127) ? 8'sd127 : (sum < -9'sd127) ? -8'sd127 : sum[7:0];
  end

endmodule
