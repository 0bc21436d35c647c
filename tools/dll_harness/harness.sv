// converter capture, carrier loop and code DLL at the reset settings of the code DLL
module dll_harness;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic enable = 1'b0;
  logic [31:0] carrier_freq;
  logic signed [9:0] sample_i;
  logic signed [9:0] sample_q;
  logic signed [11:0] base_i;
  logic signed [11:0] base_q;
  logic carrier_locked;
  logic tx_carrier_en;
  logic tx_range_chip;
  logic tx_range_en;
  logic code_locked;
  logic [31:0] carrier_freq_now;
  logic [31:0] tx_nco_word;
  logic [19:0] stream [0:299999];
  int edges;
  int start_delay;
  int trace;
  string adc_file;
  string trace_file;

  adc_capture u_adc (
    .clk(clk), .rst_n(rst_n), .adc_i(adc_i), .adc_q(adc_q), .sample_i(sample_i), .sample_q(sample_q)
  );

  carrier_loop u_carrier (
    .clk(clk), .rst_n(rst_n), .sample_i(sample_i), .sample_q(sample_q), .cfg_enable(enable),
    .cfg_carrier_freq(carrier_freq), .cfg_carrier_gain(32'h0009_060E), .cfg_turnaround(32'h4000_0000),
    .cfg_tx_carrier_en(1'b1), .base_i(base_i), .base_q(base_q), .carrier_locked(carrier_locked),
    .carrier_freq_now(carrier_freq_now), .tx_nco_word(tx_nco_word), .tx_carrier_en(tx_carrier_en)
  );

  code_dll u_dll (
    .clk(clk), .rst_n(rst_n), .base_i(base_i), .base_q(base_q), .cfg_enable(enable),
    .cfg_code_poly(24'h000204), .cfg_code_length(24'h0003FF), .cfg_code_rate(32'h0400_0000),
    .cfg_code_gain(32'h0004_0003), .cfg_tx_range_en(1'b1), .tx_range_chip(tx_range_chip),
    .tx_range_en(tx_range_en), .code_locked(code_locked)
  );

  always #1 clk = ~clk;

  // edge 0 sets the enable, and sample k is taken at edge k + start_delay
  initial begin
    if (!$value$plusargs("adc=%s", adc_file) || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "dll_harness needs +adc= and +trace=");
    if (!$value$plusargs("carrier_freq=%h", carrier_freq))
      carrier_freq = '0;
    if (!$value$plusargs("edges=%d", edges))
      edges = 150000;
    if (!$value$plusargs("start_delay=%d", start_delay))
      start_delay = 40;
    for (int i = 0; i < 300000; i++)
      stream[i] = 'x;
    $readmemh(adc_file, stream);
    trace = $fopen(trace_file, "wb");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_file);
    repeat (5) @(posedge clk);
    #0.5 rst_n = 1'b1;
    repeat (5) @(posedge clk);

    for (int e = 0; e < edges; e++) begin
      @(posedge clk);
      #0.5;
      if (e == 0)
        enable = 1'b1;
      if (e + 1 >= start_delay && e + 1 - start_delay < 300000 && !$isunknown(stream[e + 1 - start_delay])) begin
        adc_i = stream[e + 1 - start_delay][19:10];
        adc_q = stream[e + 1 - start_delay][9:0];
      end else begin
        adc_i = '0;
        adc_q = '0;
      end
      // one character an edge: tx_range_chip in bit 0, tx_range_en in bit 1
      $fwrite(trace, "%c", 8'h30 + {6'd0, tx_range_en, tx_range_chip});
    end
    $fclose(trace);
    $finish;
  end
endmodule
