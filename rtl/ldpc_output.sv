module ldpc_output #(
  parameter int LANES = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic               rate,
  input  logic               parity_ok,
  input  logic [3:0]         iterations,
  input  logic               frame_dropped,

  output logic               app_rd_en,
  output logic [7:0]         app_rd_addr,
  input  logic [LANES*8-1:0] app_rdata,

  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast,
  output logic [7:0]         m_axis_tuser,
  input  logic               m_axis_tready,
  input  logic               port_clear,

  output logic               frame_done
);

  localparam int ENTRY = 41;

  // hard decision reads, eight words a block column
  logic       reading;
  logic       sending;
  logic [2:0] read_word;
  logic [4:0] column;
  logic [4:0] last_column;
  logic [1:0] beat;
  logic       first_beat;
  logic       dropped;
  logic       dropped_frame;
  logic [7:0] user;
  logic       push;
  logic       push_last;
  logic       skid_ready;
  logic [1:0] arrive;
  logic       last_arrival;

  assign last_column  = rate ? 5'd15 : 5'd11;
  assign app_rd_en    = reading;
  assign app_rd_addr  = {column, read_word};
  assign push         = sending && skid_ready;
  assign push_last    = (beat == 2'd2) && (column == last_column);
  assign last_arrival = arrive[1] && !arrive[0] && !reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      sending    <= 1'b0;
      read_word  <= 3'd0;
      column     <= 5'd0;
      beat       <= 2'd0;
      first_beat <= 1'b0;
      arrive     <= 2'b00;
    end else begin
      arrive <= {arrive[0], reading};
      if (start) begin
        reading    <= 1'b1;
        read_word  <= 3'd0;
        column     <= 5'd0;
        first_beat <= 1'b1;
      end else if (reading) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7)
          reading <= 1'b0;
      end else if (last_arrival) begin
        sending <= 1'b1;
        beat    <= 2'd0;
      end else if (push) begin
        first_beat <= 1'b0;
        beat       <= beat + 2'd1;
        if (beat == 2'd2) begin
          sending <= 1'b0;
          if (!push_last) begin
            column  <= column + 5'd1;
            reading <= 1'b1;
          end
        end
      end
    end
  end

  // a dropped frame is reported on every beat of the next frame sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped       <= 1'b0;
      dropped_frame <= 1'b0;
    end else if (start) begin
      dropped       <= 1'b0;
      dropped_frame <= dropped || frame_dropped;
    end else if (frame_dropped) begin
      dropped <= 1'b1;
    end
  end

  assign user = {iterations, dropped_frame, parity_ok, rate, first_beat};

  // collect the sign bits of one block column in bit order
  logic [2:0]         arrive_word [2];
  logic [LANES*8-1:0] hard_bits;
  logic [31:0]        beat_data;

  always_ff @(posedge clk) begin
    arrive_word[0] <= read_word;
    arrive_word[1] <= arrive_word[0];
    if (arrive[1]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hard_bits[8*lane + 32'(arrive_word[1])] <= app_rdata[8*lane + 7];
      end
    end
  end

  assign beat_data = (beat == 2'd0) ? hard_bits[31:0] : (beat == 2'd1) ? hard_bits[63:32] : hard_bits[95:64];

  // two-entry skid buffer
  logic [ENTRY-1:0] entries [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             load;
  logic             pop;

  assign load       = m_axis_tready || !m_axis_tvalid;
  assign pop        = load && (count != 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= 2'd0;
      skid_ready <= 1'b0;
    end else begin
      count      <= count_next;
      skid_ready <= (count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      entries[0] <= entries[1];
    if (push) begin
      if (count_next == 2'd2)
        entries[1] <= {user, push_last, beat_data};
      else
        entries[0] <= {user, push_last, beat_data};
    end
  end

  // output register, loaded straight from m_axis_tready
  // a core reset clears it through the d inputs one edge before the reset itself asserts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 8'd0;
      frame_done    <= 1'b0;
    end else begin
      frame_done <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
      if (port_clear) begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast  <= 1'b0;
        m_axis_tuser  <= 8'd0;
      end else begin
        if (load)
          m_axis_tvalid <= (count != 2'd0);
        if (pop)
          {m_axis_tuser, m_axis_tlast} <= entries[0][ENTRY-1:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear)
      m_axis_tdata <= 32'd0;
    else if (pop)
      m_axis_tdata <= entries[0][31:0];
  end

endmodule
