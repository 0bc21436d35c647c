module sram_2p_512x16 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rdata,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [15:0] wdata
);

  logic [15:0] macro_dout;
  logic [15:0] unused_dout;
  logic [15:0] rdata_q;

  // port A reads, port B writes
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (rd_en),
    .A_WEN      (1'b0),
    .A_REN      (1'b1),
    .A_ADDR     (rd_addr),
    .A_DIN      ('0),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ('1),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (clk),
    .B_MEN      (wr_en),
    .B_WEN      (1'b1),
    .B_REN      (1'b0),
    .B_ADDR     (wr_addr),
    .B_DIN      (wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (unused_dout),
    .B_BM       ('1),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

  // read register
  always_ff @(posedge clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule
