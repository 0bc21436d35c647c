module adc_source (
  input  logic       clk,
  output logic [9:0] adc_i,
  output logic [9:0] adc_q
);

  localparam int DEPTH = 1 << 18;

  // bit 20 marks a line that the file did not fill
  logic [20:0] samples [0:DEPTH-1];
  int length = 0;
  int index = 0;
  bit running = 1'b0;

  // unmodulated carrier with an exact 32-bit phase step
  bit tone_on = 1'b0;
  logic [31:0] tone_phase = '0;
  logic [31:0] tone_step = '0;
  real tone_amplitude = 0.0;
  bit muted = 1'b0;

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

  task automatic tone(input logic [31:0] step, input logic [31:0] phase, input real amplitude);
    tone_step = step;
    tone_phase = phase;
    tone_amplitude = amplitude;
    tone_on = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
    tone_on = 1'b0;
    muted = 1'b0;
  endtask

  function automatic logic [9:0] rounded(input real value);
    return 10'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  always @(posedge clk) begin
    if (running && index < length) begin
      adc_i <= samples[index][19:10];
      adc_q <= samples[index][9:0];
      index++;
      if (index == length)
        running = 1'b0;
    end else if (tone_on) begin
      adc_i <= muted ? '0 : rounded(tone_amplitude * $cos(6.283185307179586 * real'(tone_phase) / 4294967296.0));
      adc_q <= muted ? '0 : rounded(tone_amplitude * $sin(6.283185307179586 * real'(tone_phase) / 4294967296.0));
      tone_phase <= tone_phase + tone_step;
    end else begin
      adc_i <= '0;
      adc_q <= '0;
    end
  end

endmodule
