module ldpc_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_decoder_en,
  input  logic        cfg_rate,
  input  logic [3:0]  cfg_iter_cap,
  input  logic        cfg_early_stop,
  input  logic        frame_ready,

  output logic        load_start,
  input  logic        load_first_read,
  input  logic        load_done,

  output logic        rate,
  output logic        decode_start,
  input  logic        iteration_end,
  input  logic        parity_fail,
  output logic        proceed,
  input  logic        write_first,
  input  logic        write_changed,
  input  logic        schedule_busy,

  output logic        output_start,
  output logic [3:0]  iterations,
  output logic        parity_ok,
  input  logic        output_done,

  output logic        decoder_busy,
  output logic        frame_done,
  output logic [3:0]  last_iterations,
  output logic        last_parity_ok,
  output logic        last_rate,
  output logic [15:0] decode_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DECODE,
    DRAIN,
    SEND
  } state_t;

  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  state_t     state;
  logic [3:0] iteration_cap;
  logic       early_stop;
  logic       failing;
  logic       passed;
  logic [2:0] drain_count;
  logic       decisions_changed;
  logic [15:0] cycle_count;

  assign passed  = !(failing || parity_fail);
  assign proceed = (iterations + 4'd1 < iteration_cap) && !(early_stop && passed);

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      rate          <= 1'b0;
      iteration_cap <= 4'd1;
      early_stop    <= 1'b0;
      load_start    <= 1'b0;
      decode_start  <= 1'b0;
      output_start  <= 1'b0;
      iterations    <= 4'd0;
      parity_ok     <= 1'b0;
      failing       <= 1'b0;
      drain_count   <= 3'd0;
    end else begin
      load_start   <= 1'b0;
      decode_start <= 1'b0;
      output_start <= 1'b0;
      case (state)
        IDLE: begin
          if (cfg_decoder_en && frame_ready && !load_start) begin
            state         <= LOAD;
            load_start    <= 1'b1;
            rate          <= cfg_rate;
            iteration_cap <= cfg_iter_cap;
            early_stop    <= cfg_early_stop;
          end
        end
        LOAD: begin
          if (load_done) begin
            state        <= DECODE;
            decode_start <= 1'b1;
            iterations   <= 4'd0;
            failing      <= 1'b0;
          end
        end
        DECODE: begin
          if (iteration_end) begin
            iterations <= iterations + 4'd1;
            parity_ok  <= passed;
            failing    <= 1'b0;
            if (!proceed) begin
              state       <= DRAIN;
              drain_count <= DRAIN_CYCLES;
            end
          end else if (parity_fail) begin
            failing <= 1'b1;
          end
        end
        DRAIN: begin
          if (!schedule_busy) begin
            drain_count <= drain_count - 3'd1;
            if (drain_count == 3'd1) begin
              state        <= SEND;
              output_start <= 1'b1;
              // the read verdict is completed here, two cycles after the last write was checked
              parity_ok    <= parity_ok && !decisions_changed;
            end
          end
        end
        default: begin
          if (output_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // any hard decision changed by a write of the current iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decisions_changed <= 1'b0;
    else if (write_first)
      decisions_changed <= write_changed;
    else if (write_changed)
      decisions_changed <= 1'b1;
  end

  // frame results and cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_busy    <= 1'b0;
      frame_done      <= 1'b0;
      last_iterations <= 4'd0;
      last_parity_ok  <= 1'b0;
      last_rate       <= 1'b0;
      decode_cycles   <= 16'd0;
      cycle_count     <= 16'd0;
    end else begin
      decoder_busy <= (state != IDLE) || load_start;
      frame_done   <= output_done;
      if (load_first_read)
        cycle_count <= 16'd0;
      else if (cycle_count != 16'hffff)
        cycle_count <= cycle_count + 16'd1;
      if (output_done) begin
        last_iterations <= iterations;
        last_parity_ok  <= parity_ok;
        last_rate       <= rate;
        decode_cycles   <= cycle_count;
      end
    end
  end

endmodule
