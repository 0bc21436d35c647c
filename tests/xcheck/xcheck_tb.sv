`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic m_axis_tready = 1'b1;
  logic [11:0] s_apb_paddr = '0;
  logic s_apb_psel = 1'b0;
  logic s_apb_penable = 1'b0;
  logic s_apb_pwrite = 1'b0;
  logic [31:0] s_apb_pwdata = '0;
  logic [20:0] scan_in = '0;

  wire [20:0] scan_out;
  wire [31:0] tx_nco_word;
  wire tx_range_chip;
  wire tx_carrier_en;
  wire tx_range_en;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [7:0] m_axis_tuser;
  wire [31:0] s_apb_prdata;
  wire s_apb_pready;
  wire s_apb_pslverr;
  wire irq;

  integer errors = 0;
  integer cycle;

  always #4.237 clk = ~clk;
  always #10.0 pclk = ~pclk;

  walrus_mdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .tx_nco_word(tx_nco_word),
    .tx_range_chip(tx_range_chip),
    .tx_carrier_en(tx_carrier_en),
    .tx_range_en(tx_range_en),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .irq(irq)
  );

  // control outputs after reset
  task automatic check_controls(input integer at_cycle);
    if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, tx_carrier_en, tx_range_en,
                    s_apb_pready, s_apb_pslverr, irq})) begin
      $display("XCHECK FAIL cycle %0d: tvalid=%b tlast=%b tuser=%b tx_carrier_en=%b tx_range_en=%b pready=%b pslverr=%b irq=%b",
               at_cycle, m_axis_tvalid, m_axis_tlast, m_axis_tuser, tx_carrier_en, tx_range_en,
               s_apb_pready, s_apb_pslverr, irq);
      errors = errors + 1;
    end
  endtask

  initial begin
`ifndef XCHECK_NO_RESET
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
`else
    // deliberate fault: reset never asserted, so every register starts unknown
    rst_n = 1'b1;
    presetn = 1'b1;
`endif
    repeat (8) @(posedge clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      adc_i = $random;
      adc_q = $random;
      @(negedge clk);
      check_controls(cycle);
    end
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown in 400 cycles after reset");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
