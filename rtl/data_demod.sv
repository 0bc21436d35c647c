module data_demod (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] base_i,
  input  logic signed [11:0] base_q,
  input  logic               cfg_enable,
  input  logic        [31:0] cfg_symbol_rate,
  // register words come whole, and only their fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] cfg_symbol_gain,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               sym_valid,
  output logic signed  [5:0] sym_i,
  output logic signed  [5:0] sym_q,
  output logic               symbol_locked
);

  logic [4:0] proportional_shift;
  logic [4:0] integral_shift;
  logic [3:0] lock_window;

  assign proportional_shift = cfg_symbol_gain[4:0];
  assign integral_shift = cfg_symbol_gain[12:8];
  assign lock_window = cfg_symbol_gain[19:16];

  // decimation and matched filter
  logic decimated_valid;
  logic signed [7:0] decimated_i;
  logic signed [7:0] decimated_q;
  logic filtered_valid;
  logic filtered_quadrature;
  logic signed [7:0] filtered;

  halfband_decimator u_halfband (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (cfg_enable),
    .in_i     (base_i),
    .in_q     (base_q),
    .out_valid(decimated_valid),
    .out_i    (decimated_i),
    .out_q    (decimated_q)
  );

  matched_filter u_matched (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (decimated_valid),
    .in_i          (decimated_i),
    .in_q          (decimated_q),
    .out_valid     (filtered_valid),
    .out_quadrature(filtered_quadrature),
    .out_value     (filtered)
  );

  // sample window and timing nco
  // position holds the next interpolant in samples after window[1], unsigned 8.24
  logic signed [7:0] window_i [4];
  logic signed [7:0] window_q [4];
  logic signed [7:0] held_i;
  logic [31:0] position;
  logic [31:0] position_next;
  logic [31:0] spacing;
  logic interpolate;
  logic [4:0] mu;
  logic sample_done;

  assign sample_done = filtered_valid && filtered_quadrature;
  assign position_next = position - 32'h0100_0000;

  // cleared while disabled, so the first interpolants and gardner terms start from zero
  always_ff @(posedge clk) begin
    if (!cfg_enable) begin
      held_i <= '0;
      for (int k = 0; k < 4; k++) begin
        window_i[k] <= '0;
        window_q[k] <= '0;
      end
    end else if (filtered_valid && !filtered_quadrature) begin
      held_i <= filtered;
    end else if (sample_done) begin
      for (int k = 0; k < 3; k++) begin
        window_i[k] <= window_i[k + 1];
        window_q[k] <= window_q[k + 1];
      end
      window_i[3] <= held_i;
      window_q[3] <= filtered;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 32'h0100_0000;
      interpolate <= 1'b0;
      mu <= '0;
    end else if (!cfg_enable) begin
      position <= 32'h0100_0000;
      interpolate <= 1'b0;
      mu <= '0;
    end else begin
      interpolate <= 1'b0;
      if (sample_done) begin
        if (position_next[31:24] == 8'd0) begin
          interpolate <= 1'b1;
          mu <= position_next[23:19];
          position <= position_next + spacing;
        end else begin
          position <= position_next;
        end
      end
    end
  end

  logic interpolated_valid;
  logic interpolated_quadrature;
  logic signed [7:0] interpolated;
  logic signed [5:0] interpolated_soft;

  farrow_interpolator u_farrow (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (interpolate),
    .window_i      (window_i),
    .window_q      (window_q),
    .mu            (mu),
    .out_valid     (interpolated_valid),
    .out_quadrature(interpolated_quadrature),
    .out_value     (interpolated),
    .out_soft      (interpolated_soft)
  );

  // gardner detector, interpolants alternate between symbol and midpoint
  logic at_symbol;
  logic signed [7:0] middle_i;
  logic signed [7:0] middle_q;
  logic signed [7:0] previous_i;
  logic signed [7:0] previous_q;
  logic signed [8:0] difference;
  logic signed [16:0] product;
  logic signed [16:0] product_i;
  logic signed [17:0] timing_error;
  logic error_ready;
  logic product_ready;
  logic product_quadrature;
  logic signed [5:0] soft_i;

  assign difference = interpolated_quadrature ? 9'(previous_q) - 9'(interpolated) : 9'(previous_i) - 9'(interpolated);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_symbol <= 1'b0;
      product_ready <= 1'b0;
      product_quadrature <= 1'b0;
      error_ready <= 1'b0;
      sym_valid <= 1'b0;
    end else if (!cfg_enable) begin
      at_symbol <= 1'b0;
      product_ready <= 1'b0;
      product_quadrature <= 1'b0;
      error_ready <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      product_ready <= interpolated_valid && at_symbol;
      product_quadrature <= interpolated_quadrature;
      error_ready <= product_ready && product_quadrature;
      sym_valid <= interpolated_valid && at_symbol && interpolated_quadrature;
      if (interpolated_valid && interpolated_quadrature)
        at_symbol <= !at_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_enable) begin
      middle_i <= '0;
      middle_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else if (interpolated_valid) begin
      if (at_symbol) begin
        product <= 17'(interpolated_quadrature ? middle_q : middle_i) * 17'(difference);
        if (interpolated_quadrature) begin
          previous_q <= interpolated;
          sym_i <= soft_i;
          sym_q <= interpolated_soft;
        end else begin
          previous_i <= interpolated;
          soft_i <= interpolated_soft;
        end
      end else if (interpolated_quadrature) begin
        middle_q <= interpolated;
      end else begin
        middle_i <= interpolated;
      end
    end
    if (product_ready && !product_quadrature)
      product_i <= product;
    if (product_ready && product_quadrature)
      timing_error <= 18'(product_i) + 18'(product);
  end

  // loop filter
  logic [31:0] error_word;
  logic [31:0] proportional;
  logic [31:0] integrator;

  assign error_word = 32'(timing_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integrator <= '0;
      spacing <= '0;
    end else if (!cfg_enable) begin
      proportional <= '0;
      integrator <= '0;
      spacing <= cfg_symbol_rate;
    end else begin
      if (error_ready) begin
        proportional <= error_word << proportional_shift;
        integrator <= integrator + (error_word << integral_shift);
      end
      spacing <= cfg_symbol_rate + integrator + proportional;
    end
  end

  // lock indicator
  // symbol interpolants are larger than midpoints on average once timing holds, so lock needs
  // two windows over 5/4 of the midpoint sum and unlock two under 9/8
  logic [7:0] magnitude;
  logic [27:0] symbol_sum;
  logic [27:0] middle_sum;
  logic [15:0] symbol_count;
  logic window_end;
  logic window_pass;
  logic window_fail;
  logic previous_pass;
  logic previous_fail;

  assign magnitude = interpolated[7] ? 8'(-interpolated) : 8'(interpolated);
  assign window_end = sym_valid && symbol_count == 16'((32'd1 << lock_window) - 1);
  assign window_pass = {2'd0, symbol_sum, 2'd0} > ({2'd0, middle_sum, 2'd0} + 32'(middle_sum));
  assign window_fail = {1'b0, symbol_sum, 3'd0} < ({1'b0, middle_sum, 3'd0} + 32'(middle_sum));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sum <= '0;
      middle_sum <= '0;
      symbol_count <= '0;
      previous_pass <= 1'b0;
      previous_fail <= 1'b0;
      symbol_locked <= 1'b0;
    end else if (!cfg_enable) begin
      symbol_sum <= '0;
      middle_sum <= '0;
      symbol_count <= '0;
      previous_pass <= 1'b0;
      previous_fail <= 1'b0;
      symbol_locked <= 1'b0;
    end else if (window_end) begin
      symbol_sum <= '0;
      middle_sum <= '0;
      symbol_count <= '0;
      previous_pass <= window_pass;
      previous_fail <= window_fail;
      if (window_pass && previous_pass)
        symbol_locked <= 1'b1;
      else if (window_fail && previous_fail)
        symbol_locked <= 1'b0;
    end else begin
      if (sym_valid)
        symbol_count <= symbol_count + 16'd1;
      if (interpolated_valid && at_symbol)
        symbol_sum <= symbol_sum + 28'(magnitude);
      if (interpolated_valid && !at_symbol)
        middle_sum <= middle_sum + 28'(magnitude);
    end
  end

endmodule
