module halfband_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic signed  [7:0] out_i,
  output logic signed  [7:0] out_q
);

  // taps (-1, 0, 9, 16, 9, 0, -1) / 32, and a further quarter to fit eight bits
  logic signed [11:0] line_i [7];
  logic signed [11:0] line_q [7];
  logic signed [12:0] inner_i;
  logic signed [12:0] inner_q;
  logic signed [12:0] outer_i;
  logic signed [12:0] outer_q;
  logic signed [11:0] centre_i;
  logic signed [11:0] centre_q;
  logic phase;
  logic sums_valid;

  always_ff @(posedge clk) begin
    line_i[0] <= in_i;
    line_q[0] <= in_q;
    for (int k = 1; k < 7; k++) begin
      line_i[k] <= line_i[k - 1];
      line_q[k] <= line_q[k - 1];
    end
  end

  function automatic logic signed [7:0] filter(input logic signed [12:0] inner,
                                               input logic signed [12:0] outer,
                                               input logic signed [11:0] centre);
    logic signed [17:0] total;
    logic signed [10:0] scaled;
    total = (18'(centre) <<< 4) + (18'(inner) <<< 3) + 18'(inner) - 18'(outer) + 18'sd64;
    scaled = 11'(total >>> 7);
    if (scaled > 11'sd127)
      filter = 8'sd127;
    else if (scaled < -11'sd127)
      filter = -8'sd127;
    else
      filter = 8'(scaled);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      sums_valid <= 1'b0;
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      phase <= enable ? !phase : 1'b0;
      sums_valid <= enable && phase;
      out_valid <= sums_valid;
      if (sums_valid) begin
        out_i <= filter(inner_i, outer_i, centre_i);
        out_q <= filter(inner_q, outer_q, centre_q);
      end
    end
  end

  // symmetric pairs
  always_ff @(posedge clk) begin
    inner_i <= 13'(line_i[2]) + 13'(line_i[4]);
    inner_q <= 13'(line_q[2]) + 13'(line_q[4]);
    outer_i <= 13'(line_i[0]) + 13'(line_i[6]);
    outer_q <= 13'(line_q[0]) + 13'(line_q[6]);
    centre_i <= line_i[3];
    centre_q <= line_q[3];
  end

endmodule
