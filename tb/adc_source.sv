module adc_source (
  input  logic       clk,
  output logic [9:0] adc_i,
  output logic [9:0] adc_q
);

  localparam int DEPTH = 1 << 17;

  // bit 20 marks a line that the file did not fill
  logic [20:0] samples [0:DEPTH-1];
  int length = 0;
  int index = 0;
  bit running = 1'b0;

  initial begin
    adc_i = '0;
    adc_q = '0;
  end

  task automatic load(input string file);
    for (int i = 0; i < DEPTH; i++)
      samples[i] = 21'h100000;
    $readmemh(file, samples);
    length = 0;
    while (length < DEPTH && !samples[length][20])
      length++;
    index = 0;
    running = 1'b0;
  endtask

  task automatic start();
    index = 0;
    running = 1'b1;
  endtask

  always @(posedge clk) begin
    if (running && index < length) begin
      adc_i <= samples[index][19:10];
      adc_q <= samples[index][9:0];
      index++;
      if (index == length)
        running = 1'b0;
    end else begin
      adc_i <= '0;
      adc_q <= '0;
    end
  end

endmodule
