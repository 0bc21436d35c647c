module channel_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [59:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_abort,

  input  logic        test_valid,
  input  logic [59:0] test_data,
  input  logic        test_abort,
  input  logic        cfg_test_input,

  output logic        frame_ready,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic        rd_grant,
  output logic [59:0] rd_data,
  input  logic        frame_release,

  output logic        overflow
);

  localparam logic [7:0] LAST_WORD = 8'd230;

  logic        source_valid;
  logic [59:0] source_data;
  logic        source_abort;
  logic        test_input_q;
  logic        discard;
  logic        accept;

  logic [7:0]  word_count;
  logic        dropping;
  logic [1:0]  full_count;
  logic        read_slot;
  logic        write_slot;
  logic        first_word;
  logic        drop_start;
  logic        write_now;
  logic        last_word;
  logic        frame_commit;
  logic        release_now;

  logic        mem_en;
  logic [8:0]  mem_addr;
  // the top four bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] mem_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // source select
  assign source_valid = cfg_test_input ? test_valid : wr_valid;
  assign source_data  = cfg_test_input ? test_data : wr_data;
  assign source_abort = cfg_test_input ? test_abort : wr_abort;

  // a word that comes with an abort or a source change is dropped with the partial frame
  assign discard = source_abort | (cfg_test_input != test_input_q);

  // a frame of the frame sync starts only at its first word, so after a discard the rest of the
  // frame that it is writing is ignored
  assign first_word = (word_count == 8'd0) & ~dropping;
  assign accept     = source_valid & ~discard & (cfg_test_input | wr_first | ~first_word);

  // slot bookkeeping
  assign write_slot   = read_slot ^ full_count[0];
  assign drop_start   = accept & first_word & full_count[1];
  assign write_now    = accept & ~dropping & ~drop_start;
  assign last_word    = (word_count == LAST_WORD);
  assign frame_commit = write_now & last_word;
  assign release_now  = frame_release & (full_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_input_q <= 1'b0;
      word_count   <= 8'd0;
      dropping     <= 1'b0;
      full_count   <= 2'd0;
      read_slot    <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      test_input_q <= cfg_test_input;
      overflow     <= drop_start;

      if (discard) begin
        word_count <= 8'd0;
        dropping   <= 1'b0;
      end else if (accept) begin
        if (last_word) begin
          word_count <= 8'd0;
          dropping   <= 1'b0;
        end else begin
          word_count <= word_count + 8'd1;
          dropping   <= dropping | drop_start;
        end
      end

      if (frame_commit & ~release_now)
        full_count <= full_count + 2'd1;
      else if (release_now & ~frame_commit)
        full_count <= full_count - 2'd1;

      if (release_now)
        read_slot <= ~read_slot;
    end
  end

  assign frame_ready = (full_count != 2'd0);

  // only the frame sync's words are checked, because test words are not clamped and may hold -32
  for (genvar index = 0; index < 10; index++) begin : range_checks
    always @(posedge clk) begin
      if (rst_n) begin
        llr_range: assert (!wr_valid || (wr_data[6*index +: 6] != 6'h20));
      end
    end
  end

  // port arbitration
  assign rd_grant = ~write_now;
  assign mem_en   = write_now | rd_en;
  assign mem_addr = write_now ? {write_slot, word_count} : {read_slot, rd_addr};

  sram_1p_512x64 u_mem (
    .clk  (clk),
    .en   (mem_en),
    .we   (write_now),
    .addr (mem_addr),
    .wdata({4'd0, source_data}),
    .rdata(mem_rdata)
  );

  assign rd_data = mem_rdata[59:0];

endmodule
