module ldpc_load #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 start,
  output logic                 first_read,
  output logic                 done,

  output logic                 rd_en,
  output logic [7:0]           rd_addr,
  input  logic                 rd_grant,
  input  logic [59:0]          rd_data,
  output logic                 frame_release,

  output logic                 app_wr_en,
  output logic [7:0]           app_wr_addr,
  output logic [LANES*8-1:0]   app_wr_data
);

  localparam logic [7:0] LAST_WORD = 8'd230;
  localparam int BUFFER = 106;

  // read issue
  logic       issuing;
  logic [2:0] pause;
  logic [7:0] word;
  logic [7:0] column_end;
  logic [2:0] issue_phase;
  logic       granted;
  logic       column_read;

  assign rd_en       = issuing && (pause == 3'd0);
  assign rd_addr     = word;
  assign granted     = rd_en && rd_grant;
  assign column_read = granted && (word == column_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing       <= 1'b0;
      pause         <= 3'd0;
      word          <= 8'd0;
      column_end    <= 8'd0;
      issue_phase   <= 3'd0;
      first_read    <= 1'b0;
      frame_release <= 1'b0;
    end else begin
      first_read    <= 1'b0;
      frame_release <= 1'b0;
      if (start) begin
        issuing     <= 1'b1;
        pause       <= 3'd0;
        word        <= 8'd0;
        column_end  <= 8'd9;
        issue_phase <= 3'd0;
        first_read  <= 1'b1;
      end else if (pause != 3'd0) begin
        pause <= pause - 3'd1;
      end else if (granted) begin
        word <= word + 8'd1;
        if (word == LAST_WORD) begin
          issuing       <= 1'b0;
          frame_release <= 1'b1;
        end
        // pause after a column's last word, so the shift register holds the column while its
        // eight APP words are written
        if (column_read) begin
          pause       <= 3'd7;
          column_end  <= column_end + ((issue_phase == 3'd0 || issue_phase == 3'd2 || issue_phase == 3'd4) ? 8'd10 : 8'd9);
          issue_phase <= (issue_phase == 3'd4) ? 3'd0 : issue_phase + 3'd1;
        end
      end
    end
  end

  // read data arrives two cycles after its grant
  logic [1:0] arrive;
  logic [1:0] arrive_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive        <= 2'b00;
      arrive_column <= 2'b00;
    end else begin
      arrive        <= {arrive[0], granted};
      arrive_column <= {arrive_column[0], column_read};
    end
  end

  // LLR stream, ten a word, shifted in at the top
  logic       shift_clk;
  logic [5:0] llrs [BUFFER];

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (arrive[1]),
    .test_en  (test_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int index = 0; index < BUFFER - 10; index++) begin
      llrs[index] <= llrs[index+10];
    end
    for (int index = 0; index < 10; index++) begin
      llrs[BUFFER-10+index] <= rd_data[6*index +: 6];
    end
  end

  // eight APP words of each complete block column
  logic       extracting;
  logic [2:0] extract_word;
  logic [4:0] extract_column;
  logic [2:0] extract_phase;
  logic [4:0] offset;
  logic [4:0] base_offset;

  // variable 96c of a block column sits just above the last LLR of the word that ends it
  always_comb begin
    case (extract_phase)
      3'd0: base_offset = 5'd6;
      3'd1: base_offset = 5'd2;
      3'd2: base_offset = 5'd8;
      3'd3: base_offset = 5'd4;
      default: base_offset = 5'd10;
    endcase
  end

  assign offset = base_offset + 5'(extract_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extracting     <= 1'b0;
      extract_word   <= 3'd0;
      extract_column <= 5'd0;
      extract_phase  <= 3'd0;
      app_wr_en      <= 1'b0;
      done           <= 1'b0;
    end else begin
      app_wr_en <= extracting;
      done      <= extracting && (extract_word == 3'd7) && (extract_column == 5'd23);
      if (start) begin
        extracting     <= 1'b0;
        extract_word   <= 3'd0;
        extract_column <= 5'd0;
        extract_phase  <= 3'd0;
      end else if (arrive_column[1]) begin
        extracting   <= 1'b1;
        extract_word <= 3'd0;
      end else if (extracting) begin
        extract_word <= extract_word + 3'd1;
        if (extract_word == 3'd7) begin
          extracting     <= 1'b0;
          extract_column <= extract_column + 5'd1;
          extract_phase  <= (extract_phase == 3'd4) ? 3'd0 : extract_phase + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    app_wr_addr <= {extract_column, extract_word};
    for (int lane = 0; lane < LANES; lane++) begin
      app_wr_data[8*lane +: 8] <= 8'(signed'(llrs[7'(offset) + 7'(8 * lane)]));
    end
  end

endmodule
