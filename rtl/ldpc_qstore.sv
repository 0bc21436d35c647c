module ldpc_qstore #(
  parameter int WORDS = 88,
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             test_en,

  input  logic             store_valid,
  input  logic [6:0]       store_slot,
  input  logic [WIDTH-1:0] store_data,

  input  logic [6:0]       load_slot_early,
  output logic [WIDTH-1:0] load_data
);

  logic [WIDTH-1:0] values [WORDS];

  // one gated register per word
  for (genvar slot = 0; slot < WORDS; slot++) begin : word
    logic gated_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (store_valid && (store_slot == slot[6:0])),
      .test_en  (test_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= store_data;
    end

    assign values[slot] = value;
  end

  // the read select is decoded a cycle early and kept one-hot, so the wide read is a plain and-or
  logic [WORDS-1:0] load_select;
  logic [WIDTH-1:0] selected;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WORDS; slot++) begin
      load_select[slot] <= (load_slot_early == slot[6:0]);
    end
  end

  always_comb begin
    selected = '0;
    for (int slot = 0; slot < WORDS; slot++) begin
      selected = selected | (values[slot] & {WIDTH{load_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    load_data <= selected;
  end

endmodule
