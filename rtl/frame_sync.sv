module frame_sync (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sym_valid,
  input  logic signed [5:0] sym_i,
  input  logic signed [5:0] sym_q,
  input  logic              cfg_enable,
  input  logic              carrier_locked,
  input  logic       [31:0] cfg_marker,
  // register words come whole, and only their fields are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       [31:0] cfg_sync_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              wr_valid,
  output logic       [59:0] wr_data,
  output logic              wr_first,
  output logic              wr_abort,
  output logic              frame_locked,
  output logic        [1:0] phase,
  output logic              marker_found,
  output logic              frame_lost
);

  localparam logic [10:0] DATA_SYMBOLS = 11'd1152;
  localparam logic [10:0] FRAME_SYMBOLS = 11'd1168;

  logic [2:0] errors_accepted;
  logic [1:0] markers_to_lock;
  logic [1:0] misses_to_lose;

  assign errors_accepted = cfg_sync_ctrl[2:0];
  assign markers_to_lock = cfg_sync_ctrl[5:4] == 2'd0 ? 2'd1 : cfg_sync_ctrl[5:4];
  assign misses_to_lose = cfg_sync_ctrl[9:8] == 2'd0 ? 2'd1 : cfg_sync_ctrl[9:8];

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCKED
  } sync_state_t;

  sync_state_t state;

  // saturating negation and rotation by minus k quarter turns
  function automatic logic signed [5:0] negate(input logic signed [5:0] value);
    negate = value == -6'sd32 ? 6'sd31 : -value;
  endfunction

  function automatic logic [11:0] derotate(input logic [1:0] turns,
                                           input logic signed [5:0] in_phase,
                                           input logic signed [5:0] quadrature);
    case (turns)
      2'd0: derotate = {in_phase, quadrature};
      2'd1: derotate = {quadrature, negate(in_phase)};
      2'd2: derotate = {negate(in_phase), negate(quadrature)};
      default: derotate = {negate(quadrature), in_phase};
    endcase
  endfunction

  function automatic logic [5:0] popcount(input logic [31:0] bits);
    logic [1:0] level_1 [16];
    logic [2:0] level_2 [8];
    logic [3:0] level_3 [4];
    logic [4:0] level_4 [2];
    for (int k = 0; k < 16; k++)
      level_1[k] = {1'b0, bits[2 * k]} + {1'b0, bits[2 * k + 1]};
    for (int k = 0; k < 8; k++)
      level_2[k] = {1'b0, level_1[2 * k]} + {1'b0, level_1[2 * k + 1]};
    for (int k = 0; k < 4; k++)
      level_3[k] = {1'b0, level_2[2 * k]} + {1'b0, level_2[2 * k + 1]};
    for (int k = 0; k < 2; k++)
      level_4[k] = {1'b0, level_3[2 * k]} + {1'b0, level_3[2 * k + 1]};
    popcount = {1'b0, level_4[0]} + {1'b0, level_4[1]};
  endfunction

  // hard decisions, last sixteen symbols, i bit first
  logic [31:0] received;
  logic [31:0] expected [4];
  logic [5:0] mismatches [4];
  logic [3:0] pass;
  logic window_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      window_updated <= 1'b0;
    end else begin
      if (sym_valid)
        received <= {received[29:0], sym_i[5], sym_q[5]};
      window_updated <= sym_valid && cfg_enable;
    end
  end

  // the marker as it looks after each rotation, for comparison with the raw decisions
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      expected[0][2 * k +: 2] = {cfg_marker[2 * k + 1], cfg_marker[2 * k]};
      expected[1][2 * k +: 2] = {!cfg_marker[2 * k], cfg_marker[2 * k + 1]};
      expected[2][2 * k +: 2] = {!cfg_marker[2 * k + 1], !cfg_marker[2 * k]};
      expected[3][2 * k +: 2] = {cfg_marker[2 * k], !cfg_marker[2 * k + 1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      mismatches[k] <= popcount(received ^ expected[k]);
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      pass[k] = mismatches[k] <= {3'd0, errors_accepted};
  end

  // frame position and state
  logic [10:0] symbol_index;
  logic [1:0] found_count;
  logic [1:0] miss_count;
  logic in_data;
  logic frame_open;
  logic [1:0] first_pass;

  assign in_data = state == LOCKED && symbol_index < DATA_SYMBOLS;

  always_comb begin
    first_pass = 2'd3;
    for (int k = 3; k >= 0; k--)
      if (pass[k])
        first_pass = 2'(k);
  end

  logic counts_ready;

  // the mismatch counts are ready two edges after a symbol, well before the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      counts_ready <= 1'b0;
    else
      counts_ready <= window_updated;
  end

  logic stop;
  logic restart_frame;

  assign stop = !cfg_enable || (state != SEARCH && !carrier_locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      phase <= '0;
      symbol_index <= '0;
      found_count <= '0;
      miss_count <= '0;
      marker_found <= 1'b0;
      frame_lost <= 1'b0;
      restart_frame <= 1'b0;
    end else begin
      marker_found <= 1'b0;
      frame_lost <= 1'b0;
      restart_frame <= 1'b0;
      if (stop) begin
        state <= SEARCH;
        frame_lost <= state == LOCKED && cfg_enable;
        symbol_index <= '0;
        found_count <= '0;
        miss_count <= '0;
      end else begin
        if (sym_valid && state != SEARCH)
          symbol_index <= symbol_index + 11'd1;
        if (counts_ready) begin
          case (state)
            SEARCH: begin
              if (|pass && carrier_locked) begin
                phase <= first_pass;
                marker_found <= 1'b1;
                symbol_index <= '0;
                found_count <= 2'd1;
                miss_count <= '0;
                if (markers_to_lock == 2'd1) begin
                  restart_frame <= 1'b1;
                  state <= LOCKED;
                end else begin
                  state <= VERIFY;
                end
              end
            end
            VERIFY: begin
              if (symbol_index == FRAME_SYMBOLS) begin
                symbol_index <= '0;
                if (pass[phase]) begin
                  marker_found <= 1'b1;
                  found_count <= found_count + 2'd1;
                  if (found_count + 2'd1 == markers_to_lock) begin
                    restart_frame <= 1'b1;
                    state <= LOCKED;
                  end
                end else begin
                  state <= SEARCH;
                end
              end
            end
            default: begin
              if (symbol_index == FRAME_SYMBOLS) begin
                symbol_index <= '0;
                if (pass[phase]) begin
                  marker_found <= 1'b1;
                  miss_count <= '0;
                  restart_frame <= 1'b1;
                end else if (miss_count + 2'd1 == misses_to_lose) begin
                  frame_lost <= 1'b1;
                  state <= SEARCH;
                end else begin
                  miss_count <= miss_count + 2'd1;
                  restart_frame <= 1'b1;
                end
              end
            end
          endcase
        end
      end
    end
  end

  assign frame_locked = state == LOCKED;

  // llr writer, five symbols a word, the last word of a frame holds two
  logic [1:0] pattern;
  logic [11:0] corrected;
  logic signed [5:0] llr_even;
  logic signed [5:0] llr_odd;
  logic [59:0] word;
  logic [59:0] word_next;
  logic [2:0] slot;
  logic word_full;

  derandomizer u_derandomizer (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(restart_frame),
    .advance(sym_valid && in_data && !stop),
    .pattern(pattern)
  );

  assign corrected = derotate(phase, sym_i, sym_q);
  assign llr_even = pattern[1] ? negate(corrected[11:6]) : corrected[11:6];
  assign llr_odd = pattern[0] ? negate(corrected[5:0]) : corrected[5:0];

  // constant slices, because yosys writes a variable-offset slice write as a
  // negative part-select offset, which verilator evaluates as a right shift
  always_comb begin
    word_next = word;
    for (int k = 0; k < 5; k++)
      if (slot == 3'(k))
        word_next[12 * k +: 12] = {llr_odd, llr_even};
  end

  assign word_full = slot == 3'd4 || symbol_index == DATA_SYMBOLS - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      slot <= '0;
      wr_valid <= 1'b0;
      wr_data <= '0;
      wr_first <= 1'b0;
      wr_abort <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      wr_abort <= 1'b0;
      if (stop) begin
        word <= '0;
        slot <= '0;
        wr_abort <= frame_open;
        frame_open <= 1'b0;
      end else if (restart_frame) begin
        word <= '0;
        slot <= '0;
      end else if (sym_valid && in_data) begin
        if (word_full) begin
          wr_valid <= 1'b1;
          wr_data <= word_next;
          wr_first <= !frame_open;
          word <= '0;
          slot <= '0;
          frame_open <= symbol_index != DATA_SYMBOLS - 11'd1;
        end else begin
          word <= word_next;
          slot <= slot + 3'd1;
        end
      end
    end
  end

endmodule
