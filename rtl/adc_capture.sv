module adc_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic        [9:0] adc_i,
  input  logic        [9:0] adc_q,
  output logic signed [9:0] sample_i,
  output logic signed [9:0] sample_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= adc_i;
      sample_q <= adc_q;
    end
  end

endmodule
