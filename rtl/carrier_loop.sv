module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed  [9:0] sample_i,
  input  logic signed  [9:0] sample_q,
  input  logic               cfg_enable,
  input  logic        [31:0] cfg_carrier_freq,
  // register words come whole, and only their fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] cfg_carrier_gain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        [31:0] cfg_turnaround,
  input  logic               cfg_tx_carrier_en,
  output logic signed [11:0] base_i,
  output logic signed [11:0] base_q,
  output logic               carrier_locked,
  output logic        [31:0] carrier_freq_now,
  output logic        [31:0] tx_nco_word,
  output logic               tx_carrier_en
);

  logic [4:0] proportional_shift;
  logic [4:0] integral_shift;
  logic [3:0] lock_window;

  assign proportional_shift = cfg_carrier_gain[4:0];
  assign integral_shift = cfg_carrier_gain[12:8];
  assign lock_window = cfg_carrier_gain[19:16];

  logic [31:0] nco_phase;
  logic [31:0] nco_step;
  logic [31:0] integrator;
  logic [31:0] proportional;
  logic signed [12:0] costas_error;

  // mixer
  logic signed [6:0] sine;
  logic signed [6:0] cosine;
  logic signed [9:0] delayed_i;
  logic signed [9:0] delayed_q;
  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_qc;
  logic signed [16:0] product_is;

  nco_sincos u_table (
    .clk   (clk),
    .phase (nco_phase[31:24]),
    .sine  (sine),
    .cosine(cosine)
  );

  always_ff @(posedge clk) begin
    delayed_i <= sample_i;
    delayed_q <= sample_q;
    product_ic <= delayed_i * cosine;
    product_qs <= delayed_q * sine;
    product_qc <= delayed_q * cosine;
    product_is <= delayed_i * sine;
  end

  // rotation by minus the nco phase, rounded to 12 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_i <= '0;
      base_q <= '0;
    end else begin
      base_i <= 12'((18'(product_ic) + 18'(product_qs) + 18'sd32) >>> 6);
      base_q <= 12'((18'(product_qc) - 18'(product_is) + 18'sd32) >>> 6);
    end
  end

  // detector prefilter
  // the detector sees the mean of four mixer outputs, because single samples at this noise
  // bandwidth make its hard decisions close to random at low input levels
  logic signed [11:0] history_i [3];
  logic signed [11:0] history_q [3];
  logic signed [11:0] filtered_i;
  logic signed [11:0] filtered_q;

  always_ff @(posedge clk) begin
    history_i[0] <= base_i;
    history_i[1] <= history_i[0];
    history_i[2] <= history_i[1];
    history_q[0] <= base_q;
    history_q[1] <= history_q[0];
    history_q[2] <= history_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_i <= '0;
      filtered_q <= '0;
    end else begin
      filtered_i <= 12'((14'(base_i) + 14'(history_i[0]) + 14'(history_i[1]) + 14'(history_i[2]) + 14'sd2) >>> 2);
      filtered_q <= 12'((14'(base_q) + 14'(history_q[0]) + 14'(history_q[1]) + 14'(history_q[2]) + 14'sd2) >>> 2);
    end
  end

  // qpsk costas detector
  function automatic logic signed [12:0] costas(input logic signed [11:0] in_phase,
                                                input logic signed [11:0] quadrature);
    logic signed [12:0] folded_i;
    logic signed [12:0] folded_q;
    folded_i = quadrature[11] ? -13'(in_phase) : 13'(in_phase);
    folded_q = in_phase[11] ? -13'(quadrature) : 13'(quadrature);
    costas = folded_q - folded_i;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      costas_error <= '0;
    else
      costas_error <= costas(filtered_i, filtered_q);
  end

  // loop filter and nco
  // the mixer output reaches the phase in five edges (prefilter, detector, filter, step, phase),
  // and more than six would cost the loop its phase margin
  logic [31:0] error_word;

  assign error_word = 32'(costas_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integrator <= '0;
      nco_step <= '0;
      nco_phase <= '0;
    end else if (!cfg_enable) begin
      proportional <= '0;
      integrator <= cfg_carrier_freq;
      nco_step <= cfg_carrier_freq;
      nco_phase <= '0;
    end else begin
      proportional <= error_word << proportional_shift;
      integrator <= integrator + (error_word << integral_shift);
      nco_step <= integrator + proportional;
      nco_phase <= nco_phase + nco_step;
    end
  end

  assign carrier_freq_now = integrator;

  // lock detector
  // in lock the prefiltered points sit on the diagonals and (1 + sqrt 2) min(|i|, |q|) - max(|i|, |q|)
  // is positive, while noise alone or a turning carrier gives it a zero mean at any input level.
  // 1 + sqrt 2 is taken as 2.40625, which leans slightly towards unlock.
  // lock needs two windows with the sum above 1/8 of the summed amplitude and unlock two windows
  // below 1/32, so that noise near a threshold does not toggle the lock
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [11:0] smaller;
  logic [11:0] larger;
  logic signed [14:0] diagonal;
  logic [12:0] amplitude;
  logic [14:0] window_count;
  logic [27:0] amplitude_sum;
  logic signed [28:0] diagonal_sum;
  logic window_end;
  logic window_pass;
  logic window_fail;
  logic previous_pass;
  logic previous_fail;

  assign magnitude_i = filtered_i[11] ? 12'(-filtered_i) : 12'(filtered_i);
  assign magnitude_q = filtered_q[11] ? 12'(-filtered_q) : 12'(filtered_q);
  assign diagonal = $signed({2'd0, smaller, 1'b0}) + $signed({5'd0, smaller[11:2]}) + $signed({6'd0, smaller[11:3]})
                    + $signed({8'd0, smaller[11:5]}) - $signed({3'd0, larger});
  assign amplitude = 13'(smaller) + 13'(larger);
  assign window_end = window_count == 15'((32'd1 << lock_window) - 1);
  assign window_pass = diagonal_sum > $signed({4'd0, amplitude_sum[27:3]});
  assign window_fail = diagonal_sum < $signed({6'd0, amplitude_sum[27:5]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smaller <= '0;
      larger <= '0;
    end else begin
      smaller <= (magnitude_i < magnitude_q) ? magnitude_i : magnitude_q;
      larger <= (magnitude_i < magnitude_q) ? magnitude_q : magnitude_i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      amplitude_sum <= '0;
      diagonal_sum <= '0;
      previous_pass <= 1'b0;
      previous_fail <= 1'b0;
      carrier_locked <= 1'b0;
    end else if (!cfg_enable) begin
      window_count <= '0;
      amplitude_sum <= '0;
      diagonal_sum <= '0;
      previous_pass <= 1'b0;
      previous_fail <= 1'b0;
      carrier_locked <= 1'b0;
    end else begin
      if (window_end) begin
        window_count <= '0;
        amplitude_sum <= '0;
        diagonal_sum <= '0;
        previous_pass <= window_pass;
        previous_fail <= window_fail;
        if (window_pass && previous_pass)
          carrier_locked <= 1'b1;
        else if (window_fail && previous_fail)
          carrier_locked <= 1'b0;
      end else begin
        window_count <= window_count + 15'd1;
        amplitude_sum <= amplitude_sum + 28'(amplitude);
        diagonal_sum <= diagonal_sum + 29'(diagonal);
      end
    end
  end

  // transmit nco, serial signed by unsigned product
  // the phase is 62 bits wide, 30 of them below the binary point of the step, because a dropped
  // fraction makes the downlink phase drift from the uplink. one product takes 33 cycles.
  // the product follows the integrator and not the proportional path, which keeps the downlink
  // on the uplink frequency without the loop's phase jitter
  logic [5:0] multiply_count;
  logic signed [31:0] multiplicand;
  logic [31:0] multiplier;
  logic signed [33:0] accumulator;
  logic signed [33:0] partial;
  logic [31:0] tx_step;
  logic [29:0] tx_step_fraction;
  logic [29:0] tx_phase_fraction;
  logic        tx_phase_carry;

  assign partial = multiplier[0] ? accumulator + 34'(multiplicand) : accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_count <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      accumulator <= '0;
      tx_step <= '0;
      tx_step_fraction <= '0;
      tx_phase_fraction <= '0;
      tx_phase_carry <= 1'b0;
      tx_nco_word <= '0;
      tx_carrier_en <= 1'b0;
    end else begin
      if (multiply_count == 6'd32) begin
        multiply_count <= '0;
        tx_step <= {accumulator[29:0], multiplier[31:30]};
        multiplicand <= integrator;
        multiplier <= cfg_turnaround;
        accumulator <= '0;
      end else begin
        multiply_count <= multiply_count + 6'd1;
        accumulator <= partial >>> 1;
        multiplier <= {partial[0], multiplier[31:1]};
      end

      // a 62-bit add does not fit the period, so the upper 32 bits take the carry of the lower 30
      // one cycle later. the lower step bits are final one cycle before the upper ones and are
      // loaded then, so tx_nco_word is exactly the upper part of the phase of the cycle before.
      if (multiply_count == 6'd31)
        tx_step_fraction <= multiplier[30:1];
      {tx_phase_carry, tx_phase_fraction} <= 31'(tx_phase_fraction) + 31'(tx_step_fraction);
      tx_nco_word <= tx_nco_word + tx_step + 32'(tx_phase_carry);
      tx_carrier_en <= cfg_tx_carrier_en & carrier_locked;
    end
  end

  // the prefilter output reaches the nco phase four edges later
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(cfg_enable, 1) && $past(cfg_enable, 2) && $past(cfg_enable, 3))
    || nco_phase == $past(nco_phase) + $past(integrator, 2)
                    + (32'(costas($past(filtered_i, 4), $past(filtered_q, 4))) << proportional_shift));
  /* verilator lint_on SYNCASYNCNET */

endmodule
