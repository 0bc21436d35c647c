module matched_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  output logic              out_valid,
  output logic              out_quadrature,
  output logic signed [7:0] out_value
);

  // i and q share one delay line, interleaved, so the taps sit two entries apart
  logic signed [7:0] line [33];
  logic stream_valid;
  logic stream_quadrature;

  always_ff @(posedge clk) begin
    line[0] <= in_valid ? in_i : in_q;
    for (int k = 1; k < 33; k++)
      line[k] <= line[k - 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_quadrature <= 1'b0;
    end else begin
      stream_valid <= in_valid || stream_valid && !stream_quadrature;
      stream_quadrature <= !in_valid;
    end
  end

  // symmetric pairs, centre first, without the zero-weight pair seven taps out
  logic signed [8:0] pair [8];

  always_ff @(posedge clk) begin
    pair[0] <= 9'(line[16]);
    for (int j = 1; j < 7; j++)
      pair[j] <= 9'(line[16 - 2 * j]) + 9'(line[16 + 2 * j]);
    pair[7] <= 9'(line[0]) + 9'(line[32]);
  end

  // root raised cosine, roll-off 0.35, 17 taps at 3.933 samples a symbol,
  // weights 31, 27, 17, 5, -3, -5, -4, 0, 2 from the centre in signed digits
  logic signed [13:0] product [8];
  logic signed [13:0] wide [8];

  always_comb begin
    for (int j = 0; j < 8; j++)
      wide[j] = 14'(pair[j]);
  end

  always_ff @(posedge clk) begin
    product[0] <= (wide[0] <<< 5) - wide[0];
    product[1] <= (wide[1] <<< 5) - (wide[1] <<< 2) - wide[1];
    product[2] <= (wide[2] <<< 4) + wide[2];
    product[3] <= (wide[3] <<< 2) + wide[3];
    product[4] <= wide[4] - (wide[4] <<< 2);
    product[5] <= -(wide[5] <<< 2) - wide[5];
    product[6] <= -(wide[6] <<< 2);
    product[7] <= wide[7] <<< 1;
  end

  // adder tree in two levels, then scale by 2^-6 to eight bits
  logic signed [15:0] partial [2];
  logic signed [15:0] total;
  logic signed [9:0] scaled;

  always_ff @(posedge clk) begin
    partial[0] <= 16'(product[0]) + 16'(product[1]) + 16'(product[2]) + 16'(product[3]);
    partial[1] <= 16'(product[4]) + 16'(product[5]) + 16'(product[6]) + 16'(product[7]);
    total <= partial[0] + partial[1] + 16'sd32;
  end

  assign scaled = 10'(total >>> 6);

  always_ff @(posedge clk) begin
    if (scaled > 10'sd127)
      out_value <= 8'sd127;
    else if (scaled < -10'sd127)
      out_value <= -8'sd127;
    else
      out_value <= 8'(scaled);
  end

  logic [4:0] valid_pipe;
  logic [4:0] quadrature_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      quadrature_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], stream_valid};
      quadrature_pipe <= {quadrature_pipe[3:0], stream_quadrature};
    end
  end

  assign out_valid = valid_pipe[4];
  assign out_quadrature = quadrature_pipe[4];

endmodule
