module reset_sequence (
  input  logic clk,
  input  logic rst_caught_n,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_clear,
  output logic rst_out_n
);

  logic request_n;
  logic port_cleared_n;
  logic reset_n;

  // the caught reset is asserted asynchronously, so it is synchronized again before it acts.
  // these flops have no reset of their own and settle within four edges while clk runs.
  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_caught_n),
    .q    (request_n)
  );

  // port clear, then reset one edge later
  assign port_clear = ~request_n;

  always_ff @(posedge clk) begin
    port_cleared_n <= request_n;
    reset_n        <= port_cleared_n;
  end

  // test mode hands the reset pin straight to the flops
  assign rst_out_n = test_mode ? rst_pin_n : reset_n;

endmodule
