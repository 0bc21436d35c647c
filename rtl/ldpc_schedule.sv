module ldpc_schedule (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       rate,
  input  logic       start,
  input  logic       proceed,
  output logic       iteration_end,
  output logic       busy,

  output logic       read_valid,
  output logic [7:0] read_app_address,
  output logic [9:0] read_message_address,
  output logic [3:0] read_rotate,
  output logic [6:0] read_slot,
  output logic [2:0] read_group,
  output logic [3:0] read_position,
  output logic       read_first_column,
  output logic       read_last_column,
  output logic       read_first_iteration,
  output logic       read_bank,

  output logic       write_valid,
  output logic [7:0] write_app_address,
  output logic [9:0] write_message_address,
  output logic [3:0] write_rotate,
  output logic [6:0] write_slot,
  output logic [3:0] write_position,
  output logic [6:0] write_slot_early,
  output logic [2:0] write_group_early,
  output logic       write_bank_early,
  output logic       write_iteration_first
);

  /* verilator lint_off UNUSEDPARAM */
  `include "ldpc_schedule_rom.svh"
  /* verilator lint_on UNUSEDPARAM */

  localparam logic [3:0] LAYER_GAP = 4'd8;
  localparam int WRITE_DELAY = 4;

  // read sequencer
  logic       reading;
  logic       in_gap;
  logic [3:0] gap_count;
  logic [3:0] layer;
  logic [3:0] position;
  logic [2:0] word;
  logic [6:0] circulant;
  logic       bank;
  logic       first_iteration;
  logic [3:0] degree;
  logic [6:0] layer_base;
  logic [3:0] last_layer;
  logic       last_word;

  assign {degree, layer_base} = schedule_layer(rate, layer);
  assign last_layer = rate ? 4'(SCHEDULE_LAYERS_TWO_THIRDS - 1) : 4'(SCHEDULE_LAYERS_HALF - 1);
  assign last_word  = reading && !in_gap && (word == 3'd7) && (position == degree - 4'd1);
  assign iteration_end = reading && in_gap && (gap_count == 4'd1) && (layer == last_layer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      in_gap          <= 1'b0;
      gap_count       <= 4'd0;
      layer           <= 4'd0;
      position        <= 4'd0;
      word            <= 3'd0;
      circulant       <= 7'd0;
      bank            <= 1'b0;
      first_iteration <= 1'b0;
    end else if (start) begin
      reading         <= 1'b1;
      in_gap          <= 1'b0;
      layer           <= 4'd0;
      position        <= 4'd0;
      word            <= 3'd0;
      circulant       <= 7'd0;
      first_iteration <= 1'b1;
    end else if (reading) begin
      if (in_gap) begin
        gap_count <= gap_count - 4'd1;
        if (gap_count == 4'd1) begin
          in_gap   <= 1'b0;
          position <= 4'd0;
          bank     <= ~bank;
          if (layer == last_layer) begin
            layer           <= 4'd0;
            circulant       <= 7'd0;
            first_iteration <= 1'b0;
            reading         <= proceed;
          end else begin
            layer <= layer + 4'd1;
          end
        end
      end else begin
        word <= word + 3'd1;
        if (word == 3'd7) begin
          circulant <= circulant + 7'd1;
          if (last_word) begin
            in_gap    <= 1'b1;
            gap_count <= LAYER_GAP;
          end else begin
            position <= position + 4'd1;
          end
        end
      end
    end
  end

  // read table lookup
  logic        read_valid_1;
  logic [15:0] read_entry_1;
  logic [2:0]  read_word_1;
  logic [3:0]  read_position_1;
  logic [6:0]  read_circulant_1;
  logic        read_last_1;
  logic        read_first_iteration_1;
  logic        read_bank_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid_1 <= 1'b0;
    else
      read_valid_1 <= reading && !in_gap;
  end

  always_ff @(posedge clk) begin
    read_entry_1           <= schedule_read(rate, circulant);
    read_word_1            <= word;
    read_position_1        <= position;
    read_circulant_1       <= circulant;
    read_last_1            <= (position == degree - 4'd1);
    read_first_iteration_1 <= first_iteration;
    read_bank_1            <= bank;
  end

  // read addresses
  logic [4:0] read_column_1;
  logic [3:0] read_shift_high_1;
  logic [2:0] read_shift_low_1;
  logic [3:0] read_chunk_1;
  logic [3:0] read_carry_1;
  logic [3:0] read_rotate_sum_1;

  assign {read_column_1, read_shift_high_1, read_shift_low_1, read_chunk_1} = read_entry_1;
  assign read_carry_1      = 4'({1'b0, read_shift_low_1} + {1'b0, read_word_1} > 4'd7);
  assign read_rotate_sum_1 = read_shift_high_1 + read_carry_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_valid_1;
  end

  always_ff @(posedge clk) begin
    read_app_address     <= {read_column_1, read_shift_low_1 + read_word_1};
    read_message_address <= {read_circulant_1, read_word_1};
    read_rotate          <= (read_rotate_sum_1 == 4'd12) ? 4'd0 : read_rotate_sum_1;
    read_slot            <= {read_chunk_1, read_word_1};
    read_group           <= read_word_1;
    read_position        <= read_position_1;
    read_first_column    <= (read_position_1 == 4'd0);
    read_last_column     <= read_last_1;
    read_first_iteration <= read_first_iteration_1;
    read_bank            <= read_bank_1;
  end

  // write phase start, after the round trip of the layer's last read
  logic [WRITE_DELAY-1:0] pending;
  logic [6:0]             pending_base [WRITE_DELAY];
  logic [3:0]             pending_degree [WRITE_DELAY];
  logic                   pending_bank [WRITE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= {pending[WRITE_DELAY-2:0], last_word};
  end

  always_ff @(posedge clk) begin
    pending_base[0]   <= layer_base;
    pending_degree[0] <= degree;
    pending_bank[0]   <= bank;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      pending_base[stage]   <= pending_base[stage-1];
      pending_degree[stage] <= pending_degree[stage-1];
      pending_bank[stage]   <= pending_bank[stage-1];
    end
  end

  // write sequencer
  logic       writing;
  logic [6:0] write_circulant;
  logic [6:0] write_end;
  logic [2:0] write_word;
  logic [6:0] write_base;
  logic       write_bank_0;
  logic       write_start;

  assign write_start = pending[WRITE_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing         <= 1'b0;
      write_circulant <= 7'd0;
      write_end       <= 7'd0;
      write_word      <= 3'd0;
      write_base      <= 7'd0;
      write_bank_0    <= 1'b0;
    end else if (write_start) begin
      writing         <= 1'b1;
      write_circulant <= pending_base[WRITE_DELAY-1];
      write_end       <= pending_base[WRITE_DELAY-1] + 7'(pending_degree[WRITE_DELAY-1]) - 7'd1;
      write_word      <= 3'd0;
      write_base      <= pending_base[WRITE_DELAY-1];
      write_bank_0    <= pending_bank[WRITE_DELAY-1];
    end else if (writing) begin
      write_word <= write_word + 3'd1;
      if (write_word == 3'd7) begin
        write_circulant <= write_circulant + 7'd1;
        if (write_circulant == write_end)
          writing <= 1'b0;
      end
    end
  end

  // write table lookup
  logic        write_valid_1;
  logic        write_iteration_first_1;
  logic [22:0] write_entry_1;
  logic [2:0]  write_word_1;
  logic [6:0]  write_base_1;
  logic        write_bank_1;

  // layer 0 is the only layer whose write phase starts at circulant 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_1           <= 1'b0;
      write_iteration_first_1 <= 1'b0;
    end else begin
      write_valid_1           <= writing;
      write_iteration_first_1 <= writing && (write_circulant == 7'd0) && (write_word == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_entry_1 <= schedule_write(rate, write_circulant);
    write_word_1  <= write_word;
    write_base_1  <= write_base;
    write_bank_1  <= write_bank_0;
  end

  // write addresses
  logic [3:0] write_position_1;
  logic [2:0] write_first_word_1;
  logic [4:0] write_column_1;
  logic [3:0] write_shift_high_1;
  logic [2:0] write_shift_low_1;
  logic [3:0] write_chunk_1;
  logic [2:0] write_app_word_1;
  logic [2:0] write_group_1;
  logic [3:0] write_rotate_sum_1;

  assign {write_position_1, write_first_word_1, write_column_1, write_shift_high_1,
          write_shift_low_1, write_chunk_1} = write_entry_1;
  assign write_app_word_1   = write_first_word_1 + write_word_1;
  assign write_group_1      = write_app_word_1 - write_shift_low_1;
  assign write_rotate_sum_1 = write_shift_high_1 + 4'(write_app_word_1 < write_shift_low_1);

  // one cycle ahead, for the registered selects of the Q store and the state banks
  assign write_slot_early  = {write_chunk_1, write_group_1};
  assign write_group_early = write_group_1;
  assign write_bank_early  = write_bank_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid           <= 1'b0;
      write_iteration_first <= 1'b0;
    end else begin
      write_valid           <= write_valid_1;
      write_iteration_first <= write_iteration_first_1;
    end
  end

  always_ff @(posedge clk) begin
    write_app_address     <= {write_column_1, write_app_word_1};
    write_message_address <= {write_base_1 + 7'(write_position_1), write_group_1};
    write_rotate          <= (write_rotate_sum_1 == 4'd12) ? 4'd0 : write_rotate_sum_1;
    write_slot            <= {write_chunk_1, write_group_1};
    write_position        <= write_position_1;
  end

  assign busy = reading || (pending != '0) || writing || read_valid_1 || read_valid ||
                write_valid_1 || write_valid;

endmodule
