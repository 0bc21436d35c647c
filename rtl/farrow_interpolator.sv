module farrow_interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic signed [7:0] window_i [4],
  input  logic signed [7:0] window_q [4],
  input  logic        [4:0] mu,
  output logic              out_valid,
  output logic              out_quadrature,
  output logic signed [7:0] out_value,
  output logic signed [5:0] out_soft
);

  // one start gives the i interpolant and then the q interpolant
  logic signed [7:0] captured_i [4];
  logic signed [7:0] captured_q [4];
  logic [4:0] captured_mu;
  logic [1:0] select;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        captured_i[k] <= window_i[k];
        captured_q[k] <= window_q[k];
      end
      captured_mu <= mu;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select <= '0;
    else
      select <= {start, select[1]};
  end

  logic signed [7:0] previous_sample;
  logic signed [7:0] left_sample;
  logic signed [7:0] right_sample;
  logic signed [7:0] next_sample;

  assign previous_sample = select[1] ? captured_i[0] : captured_q[0];
  assign left_sample = select[1] ? captured_i[1] : captured_q[1];
  assign right_sample = select[1] ? captured_i[2] : captured_q[2];
  assign next_sample = select[1] ? captured_i[3] : captured_q[3];

  // cubic lagrange coefficients between the left and right samples, scaled by 6
  logic signed [10:0] coefficient_0 [3];
  logic signed [11:0] coefficient_1 [2];
  logic signed [11:0] coefficient_2;
  logic signed [10:0] coefficient_3;
  logic [4:0] mu_pipe [3];

  always_ff @(posedge clk) begin
    coefficient_0[0] <= (11'(left_sample) <<< 2) + (11'(left_sample) <<< 1);
    coefficient_1[0] <= (12'(right_sample) <<< 2) + (12'(right_sample) <<< 1) - (12'(previous_sample) <<< 1)
                        - (12'(left_sample) <<< 1) - 12'(left_sample) - 12'(next_sample);
    coefficient_2 <= (12'(right_sample) <<< 1) + 12'(right_sample) + (12'(previous_sample) <<< 1) + 12'(previous_sample)
                     - (12'(left_sample) <<< 2) - (12'(left_sample) <<< 1);
    coefficient_3 <= 11'(next_sample) - 11'(previous_sample) + (11'(left_sample) <<< 1) + 11'(left_sample)
                     - (11'(right_sample) <<< 1) - 11'(right_sample);
    mu_pipe[0] <= captured_mu;
    mu_pipe[1] <= mu_pipe[0];
    mu_pipe[2] <= mu_pipe[1];
    coefficient_0[1] <= coefficient_0[0];
    coefficient_0[2] <= coefficient_0[1];
    coefficient_1[1] <= coefficient_1[0];
  end

  // horner steps in mu
  logic signed [12:0] step_1;
  logic signed [13:0] step_2;
  logic signed [13:0] step_3;
  logic signed [16:0] product_1;
  logic signed [18:0] product_2;
  logic signed [19:0] product_3;

  assign product_1 = 17'(coefficient_3) * $signed({12'd0, mu_pipe[0]});
  assign product_2 = 19'(step_1) * $signed({14'd0, mu_pipe[1]});
  assign product_3 = 20'(step_2) * $signed({15'd0, mu_pipe[2]});

  always_ff @(posedge clk) begin
    step_1 <= 13'(product_1 >>> 5) + 13'(coefficient_2);
    step_2 <= 14'(product_2 >>> 5) + 14'(coefficient_1[1]);
    step_3 <= 14'(product_3 >>> 5) + 14'(coefficient_0[2]);
  end

  // divide by 6 as 43 / 256, and by a further 4 for the soft symbol
  logic signed [19:0] divided;
  logic signed [11:0] value;
  logic signed [9:0] soft_value;

  assign divided = (20'(step_3) <<< 5) + (20'(step_3) <<< 3) + (20'(step_3) <<< 1) + 20'(step_3);
  assign value = 12'((divided + 20'sd128) >>> 8);
  assign soft_value = 10'((divided + 20'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (value > 12'sd127)
      out_value <= 8'sd127;
    else if (value < -12'sd127)
      out_value <= -8'sd127;
    else
      out_value <= 8'(value);
    if (soft_value > 10'sd31)
      out_soft <= 6'sd31;
    else if (soft_value < -10'sd31)
      out_soft <= -6'sd31;
    else
      out_soft <= 6'(soft_value);
  end

  logic [4:0] valid_pipe;
  logic [4:0] quadrature_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      quadrature_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], |select};
      quadrature_pipe <= {quadrature_pipe[3:0], select[0]};
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_quadrature = quadrature_pipe[4];

endmodule
