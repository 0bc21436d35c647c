module code_dll (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] base_i,
  input  logic signed [11:0] base_q,
  input  logic               cfg_enable,
  input  logic        [23:0] cfg_code_poly,
  input  logic        [23:0] cfg_code_length,
  input  logic        [31:0] cfg_code_rate,
  // register words come whole, and only their fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] cfg_code_gain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               cfg_tx_range_en,
  output logic               tx_range_chip,
  output logic               tx_range_en,
  output logic               code_locked
);

  logic [4:0] proportional_shift;
  logic [4:0] integral_shift;
  logic [3:0] integration;

  assign proportional_shift = cfg_code_gain[4:0];
  assign integral_shift = cfg_code_gain[12:8];
  assign integration = cfg_code_gain[19:16];

  // code nco, one tick every half chip
  // the tick compares the top bit with its copy from the edge before, so the 32-bit carry ends at
  // a flop and only one gate lies between it and the arm logic. a slip swallows one tick and so
  // retards the local code by half a chip
  logic [31:0] code_phase;
  logic [31:0] code_step;
  logic [31:0] phase_next;
  logic top_before;
  logic tick;
  logic slip_pending;
  logic taken;
  logic chip_end;
  logic full_chip;
  logic early_chip;
  logic prompt_chip;
  logic far_chip;
  logic noise_chip;
  logic [7:0] history;

  assign phase_next = code_phase + code_step;
  assign tick = code_phase[31] != top_before;
  assign taken = tick && !slip_pending;
  assign chip_end = taken && !full_chip;

  // the noise arm runs eight chips behind the tick chip, with its sign inverted in the second
  // half of every chip, so the received code cancels in it but for the few samples by which the
  // prompt tap lags the tick chip
  assign far_chip = history[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
      top_before <= 1'b0;
      full_chip <= 1'b0;
      prompt_chip <= 1'b1;
      noise_chip <= 1'b1;
      history <= '1;
    end else if (!cfg_enable) begin
      code_phase <= '0;
      top_before <= 1'b0;
      full_chip <= 1'b0;
      prompt_chip <= 1'b1;
      noise_chip <= 1'b1;
      history <= '1;
    end else begin
      code_phase <= phase_next;
      top_before <= code_phase[31];
      if (taken) begin
        full_chip <= !full_chip;
        prompt_chip <= early_chip;
        noise_chip <= far_chip;
      end
      if (chip_end)
        history <= {history[6:0], early_chip};
    end
  end

  pn_generator u_code (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(!cfg_enable),
    .advance(chip_end),
    .poly   (cfg_code_poly),
    .length (cfg_code_length),
    .chip   (early_chip)
  );

  // arm chips
  // the tick chip runs through a delay line of one sample a stage. the centre tap, eight samples
  // behind, is the prompt and the regenerated code. in gear 0 early and late sit eight samples
  // either side, and in the later gears both follow the prompt and add weighted transition taps
  logic [15:0] chip_line;
  logic fine;
  logic [1:0] gear;
  logic centre_chip;
  logic early_arm_chip;
  logic late_arm_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chip_line <= '1;
    else if (!cfg_enable)
      chip_line <= '1;
    else
      chip_line <= {chip_line[14:0], prompt_chip};
  end

  assign centre_chip = chip_line[7];
  assign early_arm_chip = fine ? centre_chip : prompt_chip;
  assign late_arm_chip = fine ? centre_chip : chip_line[15];

  // transition taps
  // the early arm adds four times the samples one before and at each prompt transition, with the
  // sign of the new chip, and takes away the sample r + 1 before and the sample r after it. this
  // is zero for a received transition at the same sample, four times the chip step one to r
  // samples either side, and zero beyond, and it barely responds to the data channel, which is
  // smooth over a few samples. r is 6, 3 and 2 in gears 1, 2 and 3. in gear 3 the late arm adds
  // eight times the sample at each prompt transition less the one before it, which measures a
  // received transition at the same sample
  logic transition_ahead3;
  logic transition_ahead1;
  logic transition_here;
  logic transition_behind2;
  logic transition_ahead_far;
  logic transition_behind_far;
  logic ahead_far_chip;
  logic behind_far_chip;
  logic fine_tap;
  logic fine_negative;
  logic window_tap;

  assign transition_ahead3 = chip_line[4] != chip_line[5];
  assign transition_ahead1 = chip_line[6] != chip_line[7];
  assign transition_here = chip_line[7] != chip_line[8];
  assign transition_behind2 = chip_line[9] != chip_line[10];

  always_comb begin
    case (gear)
      2'd1: begin
        ahead_far_chip = chip_line[0];
        behind_far_chip = chip_line[13];
      end
      2'd2: begin
        ahead_far_chip = chip_line[3];
        behind_far_chip = chip_line[10];
      end
      default: begin
        ahead_far_chip = chip_line[4];
        behind_far_chip = chip_line[9];
      end
    endcase
    case (gear)
      2'd1: begin
        transition_ahead_far = chip_line[0] != chip_line[1];
        transition_behind_far = chip_line[13] != chip_line[14];
      end
      2'd2: begin
        transition_ahead_far = chip_line[3] != chip_line[4];
        transition_behind_far = chip_line[10] != chip_line[11];
      end
      default: begin
        transition_ahead_far = transition_ahead3;
        transition_behind_far = transition_behind2;
      end
    endcase
  end

  assign fine_tap = fine && (transition_ahead_far || transition_ahead1 || transition_here || transition_behind_far);
  assign window_tap = gear == 2'd3 && (transition_ahead1 || transition_here);

  always_comb begin
    if (transition_ahead1)
      fine_negative = chip_line[6];
    else if (transition_here)
      fine_negative = chip_line[7];
    else if (transition_ahead_far)
      fine_negative = !ahead_far_chip;
    else
      fine_negative = !behind_far_chip;
  end

  // half-chip sums
  // early, prompt and late take the sample with their own sign in every cycle, and early and late
  // their taps on top. the noise chip holds still between ticks, so the noise arm takes the plain
  // sum and its sign at the tick
  logic signed [8:0] coarse_i;
  logic signed [8:0] coarse_q;
  logic signed [17:0] running [8];
  logic signed [17:0] running_next [8];
  logic signed [17:0] held [8];
  logic noise_sign;

  assign coarse_i = 9'(base_i >>> 3);
  assign coarse_q = 9'(base_q >>> 3);

  logic signed [17:0] fine_i;
  logic signed [17:0] fine_q;
  logic signed [17:0] window_i;
  logic signed [17:0] window_q;


  always_comb begin
    fine_i = '0;
    fine_q = '0;
    window_i = '0;
    window_q = '0;
    if (fine_tap) begin
      fine_i = fine_negative ? -(18'(coarse_i) <<< 2) : 18'(coarse_i) <<< 2;
      fine_q = fine_negative ? -(18'(coarse_q) <<< 2) : 18'(coarse_q) <<< 2;
    end
    if (window_tap) begin
      window_i = chip_line[7] ? -(18'(coarse_i) <<< 3) : 18'(coarse_i) <<< 3;
      window_q = chip_line[7] ? -(18'(coarse_q) <<< 3) : 18'(coarse_q) <<< 3;
    end
  end

  always_comb begin
    running_next[0] = (early_arm_chip ? running[0] - 18'(coarse_i) : running[0] + 18'(coarse_i)) + fine_i;
    running_next[1] = (early_arm_chip ? running[1] - 18'(coarse_q) : running[1] + 18'(coarse_q)) + fine_q;
    running_next[2] = centre_chip ? running[2] - 18'(coarse_i) : running[2] + 18'(coarse_i);
    running_next[3] = centre_chip ? running[3] - 18'(coarse_q) : running[3] + 18'(coarse_q);
    running_next[4] = (late_arm_chip ? running[4] - 18'(coarse_i) : running[4] + 18'(coarse_i)) + window_i;
    running_next[5] = (late_arm_chip ? running[5] - 18'(coarse_q) : running[5] + 18'(coarse_q)) + window_q;
    running_next[6] = running[6] + 18'(coarse_i);
    running_next[7] = running[7] + 18'(coarse_q);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!cfg_enable || taken)
        running[k] <= '0;
      else
        running[k] <= running_next[k];
      if (taken)
        held[k] <= running_next[k];
    end
    if (taken)
      noise_sign <= noise_chip ^ full_chip;
  end

  // sequence after each tick: steps 1 to 8 add the half-chip sums into the bank,
  // and at the end of an integration steps 9 to 16 empty it through the squarer,
  // powers land in steps 11 to 18, step 19 takes the discriminator, and step 20 updates the loop.
  // the sequence needs 44 samples a chip or more.
  // the bank enables are decoded one step ahead and registered, because they drive 192 flops,
  // and the bank clears itself by rotating zeros in while the unit is disabled
  logic [15:0] chip_count;
  logic [4:0] step;
  logic [4:0] step_next;
  logic dump_pending;
  logic integration_end;
  logic adding;
  logic rotating;

  assign integration_end = chip_end && chip_count == 16'((32'd1 << integration) - 1);

  always_comb begin
    if (taken)
      step_next = 5'd1;
    else if (step == 5'd8 && !dump_pending || step == 5'd20)
      step_next = '0;
    else if (step != 5'd0)
      step_next = step + 5'd1;
    else
      step_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      step <= '0;
      dump_pending <= 1'b0;
      adding <= 1'b0;
      rotating <= 1'b1;
    end else if (!cfg_enable) begin
      chip_count <= '0;
      step <= '0;
      dump_pending <= 1'b0;
      adding <= 1'b0;
      rotating <= 1'b1;
    end else begin
      if (chip_end)
        chip_count <= integration_end ? '0 : chip_count + 16'd1;
      if (taken)
        dump_pending <= integration_end;
      step <= step_next;
      adding <= step_next >= 5'd1 && step_next <= 5'd8;
      rotating <= step_next >= 5'd1 && step_next <= 5'd16;
    end
  end

  // arm sums, early, prompt, late and noise, i then q
  logic signed [23:0] bank [8];
  logic signed [17:0] addend;
  logic subtract;

  assign addend = held[3'(step - 5'd1)];
  assign subtract = step >= 5'd7 && noise_sign;

  always_ff @(posedge clk) begin
    if (rotating) begin
      for (int k = 0; k < 7; k++)
        bank[k] <= bank[k + 1];
      if (adding)
        bank[7] <= subtract ? bank[0] - 24'(addend) : bank[0] + 24'(addend);
      else
        bank[7] <= '0;
    end
  end

  // powers
  // the sums are scaled by 2^-(n+1), which keeps the prompt near 200 for 64 samples a chip
  logic signed [23:0] shifted;
  logic signed [9:0] scaled;
  logic [17:0] square;
  logic [18:0] power_early;
  logic [18:0] power_prompt;
  logic [18:0] power_late;
  logic [18:0] power_noise;

  assign shifted = bank[0] >>> ({1'b0, integration} + 5'd1);

  always_ff @(posedge clk) begin
    if (shifted > 24'sd511)
      scaled <= 10'sd511;
    else if (shifted < -24'sd511)
      scaled <= -10'sd511;
    else
      scaled <= 10'(shifted);
    square <= 18'(scaled * scaled);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_early <= '0;
      power_prompt <= '0;
      power_late <= '0;
      power_noise <= '0;
    end else begin
      case (step)
        5'd11: power_early <= 19'(square);
        5'd12: power_early <= power_early + 19'(square);
        5'd13: power_prompt <= 19'(square);
        5'd14: power_prompt <= power_prompt + 19'(square);
        5'd15: power_late <= 19'(square);
        5'd16: power_late <= power_late + 19'(square);
        5'd17: power_noise <= 19'(square);
        5'd18: power_noise <= power_noise + 19'(square);
        default: ;
      endcase
    end
  end

  // noise floor
  // the noise arm's power is averaged with four fraction bits. the first four updates weigh
  // 1, 1/2, 1/4 and 1/8, which starts the floor near the mean of its first dumps, and the later
  // ones 1/16. the lock test waits for eight updates
  logic [22:0] noise_floor;
  logic [22:0] floor_next;
  logic signed [23:0] floor_error;
  logic [2:0] floor_weight;
  logic [3:0] floor_count;
  logic floor_ready;

  assign floor_error = $signed({1'b0, power_noise, 4'd0}) - $signed({1'b0, noise_floor});
  assign floor_weight = floor_count > 4'd4 ? 3'd4 : floor_count[2:0];
  assign floor_next = 23'($signed({1'b0, noise_floor}) + (floor_error >>> floor_weight));
  assign floor_ready = floor_count[3];

  // gears
  // gear 0 pulls in with early and late eight samples either side of the prompt, at the full gain
  // until the code is aligned with the prompt powered, then at half and a quarter of it, and
  // from five dumps later it hands over to the transition taps once aligned. at the reduced gain
  // an unaligned dump 8 averages again, at the full gain if the prompt is not powered. gears 1
  // and 2 steer on taps that reach 6 and 3 samples, at half and then a quarter of the gain, for
  // three dumps each. gear 3 steers on taps that reach 2 samples at half, a quarter and then an
  // eighth of the gain, so that one dump at the lower gains moves the code by less than a sample.
  // a code that gear 3 does not find goes back to gear 0 at half gain
  logic [2:0] gear_shift;
  logic [3:0] dwell;
  logic pulled;
  logic aligned;
  logic advance;
  logic retreat;
  logic restart;
  logic integrating;
  logic settled;
  logic [3:0] align_count;

  always_comb begin
    if (gear == 2'd0 && !pulled)
      gear_shift = 3'd0;
    else if (gear == 2'd3)
      gear_shift = dwell < 4'd3 ? 3'd1 : dwell < 4'd6 ? 3'd2 : 3'd3;
    else if (dwell < 4'd2)
      gear_shift = 3'd1;
    else
      gear_shift = 3'd2;
    fine = gear != 2'd0;
    advance = gear != 2'd3 && (gear == 2'd0 ? aligned && pulled && dwell >= 4'd5 : dwell >= 4'd3);
    retreat = !aligned && dwell == 4'd8 && gear == 2'd0 && pulled;
    settled = gear == 2'd3 && dwell >= 4'd3;
    integrating = gear == 2'd3 && dwell >= 4'd6;
    restart = integrating && !aligned && align_count == 4'd0;
  end

  // alignment
  // the discriminator and the prompt power are averaged from the start of each gear or its gains,
  // over about four dumps. the prompt is powered when its average exceeds three times the floor.
  // in gear 0 the code counts as aligned when the prompt is powered and the average
  // discriminator is below the average prompt power times 1/4, which is about four samples off.
  // gear 3 judges every dump alone, aligned when the late arm's measure of that dump exceeds its
  // prompt power times 1/16, a quarter of its value in step
  logic signed [23:0] drift_sum;
  logic [22:0] power_sum;
  logic [22:0] drift_size;
  logic signed [19:0] presence;
  logic powered;

  always_ff @(posedge clk) begin
    drift_size <= drift_sum[23] ? 23'(-drift_sum) : drift_sum[22:0];
    if (gear == 2'd3)
      aligned <= !presence[19] && (24'(presence) << 4) > 24'(power_prompt);
    else
      aligned <= (28'(drift_size) << 2) < 28'(power_sum) && powered;
    powered <= 25'({power_sum, 2'd0}) > 25'({noise_floor, 1'b0}) + 25'(noise_floor);
  end

  // loop gain
  // the discriminator is the early power less the late power in gear 0 and less the prompt power
  // in the later gears. the proportional term takes 2^(p + 1 - k) and the integrator 2^(i - 1 - k)
  // with k the gain shift. the integrator carries 14 fraction bits for it
  logic signed [19:0] discriminator;
  logic [5:0] proportional_amount;
  logic [5:0] integral_amount;
  logic [31:0] proportional_step;
  logic [45:0] integral_step;
  logic [31:0] proportional;
  logic [45:0] integrator;
  logic [23:0] integrator_low;
  logic [31:0] correction;

  always_ff @(posedge clk) begin
    discriminator <= 20'(power_early) - (fine ? 20'(power_prompt) : 20'(power_late));
    presence <= 20'(power_late) - 20'(power_prompt);
    proportional_amount <= {1'b0, proportional_shift} + 6'd8 - {3'd0, gear_shift};
    integral_amount <= {1'b0, integral_shift} + 6'd13 - {3'd0, gear_shift};
    proportional_step <= 32'((64'(discriminator) <<< proportional_amount) >>> 7);
    integral_step <= integrating ? 46'(64'(discriminator) <<< integral_amount) : '0;
  end

  // the integrator's lower half is added a cycle ahead, with its carry, to split the 46-bit carry
  always_ff @(posedge clk) begin
    integrator_low <= {1'b0, integrator[22:0]} + {1'b0, integral_step[22:0]};
  end

  // lock test
  // a dump passes when the prompt power exceeds three times the floor. a pass counts up and a
  // failure down, between 0 and 15, and lock goes when the count falls back to 0. in gear 3 from
  // its dump 3, an aligned dump counts up and another one down in a second count, and lock comes
  // with a pass and an aligned dump at counts of 8 and 5 or more. from dump 6 of gear 3 an
  // unaligned dump at a second count of 0 drops lock and goes back to gear 0. while unlocked,
  // eight dumps in a row that fail at a count of 0 slip the code and start the gears again at
  // the full gain. the first 15 dumps of gear 0 at the full gain do not count, so no slip acts
  // while it pulls the code in
  logic dump_pass;
  logic slip_vote;
  logic slip;
  logic [3:0] lock_count;
  logic [2:0] search_count;

  assign slip_vote = !code_locked && !dump_pass && lock_count == 4'd0 && (gear != 2'd0 || pulled || dwell == 4'd15);
  assign slip = floor_ready && slip_vote && search_count == 3'd7;

  // the presence compare is registered, so that the update at step 20 starts from a flop.
  // power_prompt and the floor hold still from step 19 to the update
  always_ff @(posedge clk)
    dump_pass <= 25'({power_prompt, 4'd0}) > 25'({noise_floor, 1'b0}) + 25'(noise_floor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integrator <= '0;
      correction <= '0;
      code_step <= '0;
      lock_count <= '0;
      align_count <= '0;
      search_count <= '0;
      gear <= '0;
      dwell <= '0;
      pulled <= 1'b0;
      drift_sum <= '0;
      power_sum <= '0;
      code_locked <= 1'b0;
      slip_pending <= 1'b0;
      noise_floor <= '0;
      floor_count <= '0;
    end else if (!cfg_enable) begin
      proportional <= '0;
      integrator <= '0;
      correction <= '0;
      code_step <= cfg_code_rate;
      lock_count <= '0;
      align_count <= '0;
      search_count <= '0;
      gear <= '0;
      dwell <= '0;
      pulled <= 1'b0;
      drift_sum <= '0;
      power_sum <= '0;
      code_locked <= 1'b0;
      slip_pending <= 1'b0;
      noise_floor <= '0;
      floor_count <= '0;
    end else begin
      if (step == 5'd20) begin
        proportional <= proportional_step;
        integrator[22:0] <= integrator_low[22:0];
        integrator[45:23] <= integrator[45:23] + integral_step[45:23] + 23'(integrator_low[23]);
        noise_floor <= floor_next;
        if (!floor_ready)
          floor_count <= floor_count + 4'd1;

        if (floor_ready && dump_pass) begin
          if (lock_count != 4'd15)
            lock_count <= lock_count + 4'd1;
        end else if (floor_ready) begin
          if (lock_count != 4'd0)
            lock_count <= lock_count - 4'd1;
        end

        if (!settled)
          align_count <= '0;
        else if (aligned && align_count != 4'd15)
          align_count <= align_count + 4'd1;
        else if (!aligned && align_count != 4'd0)
          align_count <= align_count - 4'd1;

        if (settled && aligned && floor_ready && dump_pass && lock_count >= 4'd7 && align_count >= 4'd4)
          code_locked <= 1'b1;
        else if (floor_ready && !dump_pass && lock_count == 4'd1 || restart)
          code_locked <= 1'b0;

        if (floor_ready && slip_vote) begin
          search_count <= search_count + 3'd1;
          if (search_count == 3'd7)
            slip_pending <= 1'b1;
        end else begin
          search_count <= '0;
        end

        if (slip || restart || retreat || advance || gear == 2'd0 && !pulled && aligned && dwell >= 4'd3) begin
          if (advance && !slip)
            gear <= gear + 2'd1;
          else
            gear <= 2'd0;
          if (slip || retreat && !powered)
            pulled <= 1'b0;
          else if (gear == 2'd0 && aligned)
            pulled <= 1'b1;
          dwell <= '0;
          drift_sum <= '0;
          power_sum <= '0;
        end else begin
          if (dwell != 4'd15)
            dwell <= dwell + 4'd1;
          drift_sum <= drift_sum + 24'(discriminator) - (drift_sum >>> 2);
          power_sum <= power_sum + 23'(power_prompt) - (power_sum >> 2);
        end
      end else if (tick) begin
        slip_pending <= 1'b0;
      end
      correction <= integrator[45:14] + proportional;
      code_step <= cfg_code_rate + correction;
    end
  end

  // regenerated code, four cycles after the converter sample is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_range_chip <= 1'b0;
      tx_range_en <= 1'b0;
    end else begin
      tx_range_chip <= centre_chip;
      tx_range_en <= cfg_tx_range_en & code_locked;
    end
  end

endmodule
