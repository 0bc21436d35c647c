module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;
  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + 256;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] noise = 32'h5ca9_1e37;
  int errors [CHAINS];
  int checked [CHAINS];

  // Both clocks run at the tester's shift clock, with scan enable and the reset bypass held.
  walrus_mdm dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(clk),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_i(10'd0),
    .adc_q(10'd0),
    .tx_nco_word(),
    .tx_range_chip(),
    .tx_carrier_en(),
    .tx_range_en(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .m_axis_tready(1'b0),
    .s_apb_paddr(12'd0),
    .s_apb_psel(1'b0),
    .s_apb_penable(1'b0),
    .s_apb_pwrite(1'b0),
    .s_apb_pwdata(32'd0),
    .s_apb_prdata(),
    .s_apb_pready(),
    .s_apb_pslverr(),
    .irq()
  );

  always #20 clk = ~clk;

  // The bit sent before edge t leaves a chain of length L after edge t + L - 1.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int sent_cycle;
          sent_cycle = cycle - LENGTH[chain];
          if (sent_cycle >= 0) begin
            checked[chain]++;
            if (scan_out[chain] !== (sent[sent_cycle][chain] ^ INVERTED[chain]))
              errors[chain]++;
          end
        end
      end
      noise = noise ^ (noise << 13);
      noise = noise ^ (noise >> 17);
      noise = noise ^ (noise << 5);
      sent[cycle] = CHAINS'(noise);
      scan_in = sent[cycle];
    end
    @(negedge clk);
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], checked[chain]);
        if (errors[chain] != 0 || checked[chain] < 200)
          failed++;
      end
      if (failed != 0)
        $display("SCAN FAIL: %0d chains", failed);
      else
        $display("SCAN PASS");
    end
    $finish;
  end
endmodule
