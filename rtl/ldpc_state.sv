module ldpc_state #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  test_en,

  input  logic                  update_valid,
  input  logic                  update_bank_early,
  input  logic [2:0]            update_group_early,
  input  logic [LANES*16-1:0]   update_state,
  output logic [LANES*16-1:0]   current_state,

  input  logic                  serve_bank_early,
  input  logic [2:0]            serve_group_early,
  output logic [LANES*16-1:0]   serve_state
);

  localparam int GROUPS = 8;

  localparam int SETS = 2 * GROUPS;

  logic [LANES*16-1:0] values [SETS];
  logic [SETS-1:0]     update_select;
  logic [SETS-1:0]     serve_select;

  // selects of bank and row group, one-hot and registered a cycle early
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      update_select[set] <= ({update_bank_early, update_group_early} == set[3:0]);
      serve_select[set]  <= ({serve_bank_early, serve_group_early} == set[3:0]);
    end
  end

  // one gated register set per bank and row group
  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : bank
    for (genvar group_index = 0; group_index < GROUPS; group_index++) begin : group
      logic gated_clk;
      logic [LANES*16-1:0] value;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (update_valid && update_select[GROUPS*bank_index + group_index]),
        .test_en  (test_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= update_state;
      end

      assign values[GROUPS*bank_index + group_index] = value;
    end
  end

  always_comb begin
    current_state = '0;
    serve_state   = '0;
    for (int set = 0; set < SETS; set++) begin
      current_state = current_state | (values[set] & {LANES*16{update_select[set]}});
      serve_state   = serve_state | (values[set] & {LANES*16{serve_select[set]}});
    end
  end

endmodule
