module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};
  end

  // test mode hands the reset pin straight to the flops
  assign rst_out_n = test_mode ? rst_in_n : stage[STAGES-1];

endmodule
