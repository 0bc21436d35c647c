module ldpc_decoder #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        cfg_decoder_en,
  input  logic        cfg_rate,
  input  logic [3:0]  cfg_iter_cap,
  input  logic        cfg_early_stop,

  input  logic        frame_ready,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic        rd_grant,
  input  logic [59:0] rd_data,
  output logic        frame_release,
  input  logic        frame_dropped,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready,
  input  logic        port_clear,

  output logic        decoder_busy,
  output logic        frame_done,
  output logic [3:0]  last_iterations,
  output logic        last_parity_ok,
  output logic        last_rate,
  output logic [15:0] decode_cycles
);

  /* verilator lint_off UNUSEDPARAM */
  `include "ldpc_schedule_rom.svh"
  /* verilator lint_on UNUSEDPARAM */

  localparam int APP_WIDTH = LANES * 8;
  localparam int MESSAGE_WIDTH = LANES * 6;
  localparam int QSTORE_WORDS = SCHEDULE_QSTORE_WORDS;
  localparam int QSTORE_WIDTH = APP_WIDTH + LANES;

  // frame control
  logic       load_start;
  logic       load_first_read;
  logic       load_done;
  logic       rate;
  logic       decode_start;
  logic       iteration_end;
  logic       parity_fail;
  logic       proceed;
  logic       write_first;
  logic       write_changed;
  logic       schedule_busy;
  logic       output_start;
  logic [3:0] iterations;
  logic       parity_ok;
  logic       output_done;

  ldpc_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_decoder_en (cfg_decoder_en),
    .cfg_rate       (cfg_rate),
    .cfg_iter_cap   (cfg_iter_cap),
    .cfg_early_stop (cfg_early_stop),
    .frame_ready    (frame_ready),
    .load_start     (load_start),
    .load_first_read(load_first_read),
    .load_done      (load_done),
    .rate           (rate),
    .decode_start   (decode_start),
    .iteration_end  (iteration_end),
    .parity_fail    (parity_fail),
    .proceed        (proceed),
    .write_first    (write_first),
    .write_changed  (write_changed),
    .schedule_busy  (schedule_busy),
    .output_start   (output_start),
    .iterations     (iterations),
    .parity_ok      (parity_ok),
    .output_done    (output_done),
    .decoder_busy   (decoder_busy),
    .frame_done     (frame_done),
    .last_iterations(last_iterations),
    .last_parity_ok (last_parity_ok),
    .last_rate      (last_rate),
    .decode_cycles  (decode_cycles)
  );

  // channel LLR load
  logic                 load_wr_en;
  logic [7:0]           load_wr_addr;
  logic [APP_WIDTH-1:0] load_wr_data;

  ldpc_load #(.LANES(LANES)) u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .start        (load_start),
    .first_read   (load_first_read),
    .done         (load_done),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .frame_release(frame_release),
    .app_wr_en    (load_wr_en),
    .app_wr_addr  (load_wr_addr),
    .app_wr_data  (load_wr_data)
  );

  // schedule
  logic       read_valid;
  logic [7:0] read_app_address;
  logic [9:0] read_message_address;
  logic [3:0] read_rotate;
  logic [6:0] read_slot;
  logic [2:0] read_group;
  logic [3:0] read_position;
  logic       read_first_column;
  logic       read_last_column;
  logic       read_first_iteration;
  logic       read_bank;
  logic       write_valid;
  logic [7:0] write_app_address;
  logic [9:0] write_message_address;
  logic [3:0] write_rotate;
  logic [6:0] write_slot;
  logic [3:0] write_position;
  logic [6:0] write_slot_early;
  logic [2:0] write_group_early;
  logic       write_bank_early;
  logic       write_iteration_first;

  ldpc_schedule u_schedule (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rate                 (rate),
    .start                (decode_start),
    .proceed              (proceed),
    .iteration_end        (iteration_end),
    .busy                 (schedule_busy),
    .read_valid           (read_valid),
    .read_app_address     (read_app_address),
    .read_message_address (read_message_address),
    .read_rotate          (read_rotate),
    .read_slot            (read_slot),
    .read_group           (read_group),
    .read_position        (read_position),
    .read_first_column    (read_first_column),
    .read_last_column     (read_last_column),
    .read_first_iteration (read_first_iteration),
    .read_bank            (read_bank),
    .write_valid          (write_valid),
    .write_app_address    (write_app_address),
    .write_message_address(write_message_address),
    .write_rotate         (write_rotate),
    .write_slot           (write_slot),
    .write_position       (write_position),
    .write_slot_early     (write_slot_early),
    .write_group_early    (write_group_early),
    .write_bank_early     (write_bank_early),
    .write_iteration_first(write_iteration_first)
  );

  // APP memory
  logic                 output_rd_en;
  logic [7:0]           output_rd_addr;
  logic                 app_rd_en;
  logic [7:0]           app_rd_addr;
  logic [APP_WIDTH-1:0] app_rdata;
  logic                 app_wr_en;
  logic [7:0]           app_wr_addr;
  logic [APP_WIDTH-1:0] app_wr_data;
  logic                 layer_wr_en;
  logic [7:0]           layer_wr_addr;
  logic [APP_WIDTH-1:0] layer_wr_data;

  assign app_rd_en   = read_valid || output_rd_en;
  assign app_rd_addr = read_valid ? read_app_address : output_rd_addr;
  assign app_wr_en   = layer_wr_en || load_wr_en;
  assign app_wr_addr = layer_wr_en ? layer_wr_addr : load_wr_addr;
  assign app_wr_data = layer_wr_en ? layer_wr_data : load_wr_data;

  sram_2p_256x32 u_app0 (
    .clk    (clk),
    .rd_en  (app_rd_en),
    .rd_addr(app_rd_addr),
    .rdata  (app_rdata[31:0]),
    .wr_en  (app_wr_en),
    .wr_addr(app_wr_addr),
    .wdata  (app_wr_data[31:0])
  );

  sram_2p_256x32 u_app1 (
    .clk    (clk),
    .rd_en  (app_rd_en),
    .rd_addr(app_rd_addr),
    .rdata  (app_rdata[63:32]),
    .wr_en  (app_wr_en),
    .wr_addr(app_wr_addr),
    .wdata  (app_wr_data[63:32])
  );

  sram_2p_256x32 u_app2 (
    .clk    (clk),
    .rd_en  (app_rd_en),
    .rd_addr(app_rd_addr),
    .rdata  (app_rdata[95:64]),
    .wr_en  (app_wr_en),
    .wr_addr(app_wr_addr),
    .wdata  (app_wr_data[95:64])
  );

  // message memory in two depth banks
  logic                     message_wr_en;
  logic [9:0]               message_wr_addr;
  logic [MESSAGE_WIDTH-1:0] message_wr_data;
  logic [MESSAGE_WIDTH-1:0] message_rdata [2];
  logic [1:0]               message_rd_en;
  logic [1:0]               message_bank_wr_en;
  logic [15:0]              message_high_rdata [2];

  assign message_rd_en[0]      = read_valid && !read_message_address[9];
  assign message_rd_en[1]      = read_valid && read_message_address[9];
  assign message_bank_wr_en[0] = message_wr_en && !message_wr_addr[9];
  assign message_bank_wr_en[1] = message_wr_en && message_wr_addr[9];

  sram_2p_512x32 u_msg0_0 (
    .clk    (clk),
    .rd_en  (message_rd_en[0]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_rdata[0][31:0]),
    .wr_en  (message_bank_wr_en[0]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  (message_wr_data[31:0])
  );

  sram_2p_512x32 u_msg0_1 (
    .clk    (clk),
    .rd_en  (message_rd_en[0]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_rdata[0][63:32]),
    .wr_en  (message_bank_wr_en[0]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  (message_wr_data[63:32])
  );

  sram_2p_512x16 u_msg0_2 (
    .clk    (clk),
    .rd_en  (message_rd_en[0]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_high_rdata[0]),
    .wr_en  (message_bank_wr_en[0]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  ({8'd0, message_wr_data[71:64]})
  );

  sram_2p_512x32 u_msg1_0 (
    .clk    (clk),
    .rd_en  (message_rd_en[1]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_rdata[1][31:0]),
    .wr_en  (message_bank_wr_en[1]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  (message_wr_data[31:0])
  );

  sram_2p_512x32 u_msg1_1 (
    .clk    (clk),
    .rd_en  (message_rd_en[1]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_rdata[1][63:32]),
    .wr_en  (message_bank_wr_en[1]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  (message_wr_data[63:32])
  );

  sram_2p_512x16 u_msg1_2 (
    .clk    (clk),
    .rd_en  (message_rd_en[1]),
    .rd_addr(read_message_address[8:0]),
    .rdata  (message_high_rdata[1]),
    .wr_en  (message_bank_wr_en[1]),
    .wr_addr(message_wr_addr[8:0]),
    .wdata  ({8'd0, message_wr_data[71:64]})
  );

  assign message_rdata[0][71:64] = message_high_rdata[0][7:0];
  assign message_rdata[1][71:64] = message_high_rdata[1][7:0];

  // read pipeline controls
  logic       read_valid_d [1:4];
  logic [3:0] read_rotate_d [1:2];
  logic       read_high_bank_d [1:2];
  logic       read_zero_d [1:2];
  logic [6:0] read_slot_d [1:4];
  logic [2:0] read_group_d [1:3];
  logic [3:0] read_position_d [1:4];
  logic       read_first_d [1:4];
  logic       read_last_d [1:4];
  logic       read_bank_d [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        read_valid_d[stage] <= 1'b0;
      end
    end else begin
      read_valid_d[1] <= read_valid;
      for (int stage = 2; stage <= 4; stage++) begin
        read_valid_d[stage] <= read_valid_d[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_rotate_d[1]    <= read_rotate;
    read_rotate_d[2]    <= read_rotate_d[1];
    read_high_bank_d[1] <= read_message_address[9];
    read_high_bank_d[2] <= read_high_bank_d[1];
    read_zero_d[1]      <= read_first_iteration;
    read_zero_d[2]      <= read_zero_d[1];
    read_slot_d[1]      <= read_slot;
    read_group_d[1]     <= read_group;
    read_position_d[1]  <= read_position;
    read_first_d[1]     <= read_first_column;
    read_last_d[1]      <= read_last_column;
    read_bank_d[1]      <= read_bank;
    for (int stage = 2; stage <= 4; stage++) begin
      read_slot_d[stage]     <= read_slot_d[stage-1];
      read_position_d[stage] <= read_position_d[stage-1];
      read_first_d[stage]    <= read_first_d[stage-1];
      read_last_d[stage]     <= read_last_d[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      read_group_d[stage] <= read_group_d[stage-1];
      read_bank_d[stage]  <= read_bank_d[stage-1];
    end
  end

  // circulant alignment and bank select
  logic [APP_WIDTH-1:0]     app_row;
  logic [MESSAGE_WIDTH-1:0] message_old;

  ldpc_rotate #(.LANES(LANES), .WIDTH(8), .RETURN(1'b0)) u_rotate_forward (
    .clk     (clk),
    .amount  (read_rotate_d[2]),
    .data_in (app_rdata),
    .data_out(app_row)
  );

  // the first iteration reads every message as zero, so the message memory is never cleared
  always_ff @(posedge clk) begin
    if (read_zero_d[2])
      message_old <= '0;
    else
      message_old <= read_high_bank_d[2] ? message_rdata[1] : message_rdata[0];
  end

  // lanes
  logic [APP_WIDTH-1:0]     q_row;
  logic [LANES-1:0]         hard_row;
  logic [LANES*16-1:0]      state_current;
  logic [LANES*16-1:0]      state_new;
  logic [LANES*16-1:0]      state_serve;
  logic [APP_WIDTH-1:0]     q_loaded;
  logic [LANES-1:0]         hard_loaded;
  logic [LANES-1:0]         hard_changed;
  logic [APP_WIDTH-1:0]     app_new;
  logic [MESSAGE_WIDTH-1:0] message_new;
  logic [LANES-1:0]         row_parity;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    ldpc_cnu u_cnu (
      .clk           (clk),
      .app_in        (app_row[8*lane +: 8]),
      .message_in    (message_old[6*lane +: 6]),
      .q_out         (q_row[8*lane +: 8]),
      .hard_out      (hard_row[lane]),
      .first_column  (read_first_d[4]),
      .position      (read_position_d[4]),
      .state_in      (state_current[16*lane +: 16]),
      .state_out     (state_new[16*lane +: 16]),
      .write_position(write_position),
      .write_state   (state_serve[16*lane +: 15]),
      .q_in          (q_loaded[8*lane +: 8]),
      .hard_in       (hard_loaded[lane]),
      .hard_changed  (hard_changed[lane]),
      .app_out       (app_new[8*lane +: 8]),
      .message_out   (message_new[6*lane +: 6])
    );

    assign row_parity[lane] = state_new[16*lane + 15];
  end

  assign parity_fail = read_valid_d[4] && read_last_d[4] && (|row_parity);

  ldpc_state #(.LANES(LANES)) u_state (
    .clk          (clk),
    .test_en      (test_en),
    .update_valid      (read_valid_d[4]),
    .update_bank_early (read_bank_d[3]),
    .update_group_early(read_group_d[3]),
    .update_state      (state_new),
    .current_state     (state_current),
    .serve_bank_early  (write_bank_early),
    .serve_group_early (write_group_early),
    .serve_state       (state_serve)
  );

  // each entry keeps the sign of the APP value that its Q came from, for the check at the write
  logic [QSTORE_WIDTH-1:0] qstore_loaded;

  ldpc_qstore #(.WORDS(QSTORE_WORDS), .WIDTH(QSTORE_WIDTH)) u_qstore (
    .clk            (clk),
    .test_en        (test_en),
    .store_valid    (read_valid_d[4]),
    .store_slot     (read_slot_d[4]),
    .store_data     ({hard_row, q_row}),
    .load_slot_early(write_slot_early),
    .load_data      (qstore_loaded)
  );

  assign q_loaded    = qstore_loaded[APP_WIDTH-1:0];
  assign hard_loaded = qstore_loaded[QSTORE_WIDTH-1:APP_WIDTH];

  // write pipeline controls
  logic       write_valid_d [1:3];
  logic [3:0] write_rotate_d [1:2];
  logic [7:0] write_app_address_d [1:3];
  logic [9:0] write_message_address_d [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        write_valid_d[stage] <= 1'b0;
      end
      write_first <= 1'b0;
    end else begin
      write_valid_d[1] <= write_valid;
      write_first      <= write_iteration_first;
      for (int stage = 2; stage <= 3; stage++) begin
        write_valid_d[stage] <= write_valid_d[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_rotate_d[1]          <= write_rotate;
    write_rotate_d[2]          <= write_rotate_d[1];
    write_app_address_d[1]     <= write_app_address;
    write_message_address_d[1] <= write_message_address;
    for (int stage = 2; stage <= 3; stage++) begin
      write_app_address_d[stage]     <= write_app_address_d[stage-1];
      write_message_address_d[stage] <= write_message_address_d[stage-1];
    end
  end

  // hard decision check
  assign write_changed = write_valid_d[1] && (|hard_changed);

  // return alignment
  ldpc_rotate #(.LANES(LANES), .WIDTH(8), .RETURN(1'b1)) u_rotate_return (
    .clk     (clk),
    .amount  (write_rotate_d[2]),
    .data_in (app_new),
    .data_out(layer_wr_data)
  );

  always_ff @(posedge clk) begin
    message_wr_data <= message_new;
  end

  assign layer_wr_en     = write_valid_d[3];
  assign layer_wr_addr   = write_app_address_d[3];
  assign message_wr_en   = write_valid_d[3];
  assign message_wr_addr = write_message_address_d[3];

  // hard decisions and stream
  ldpc_output #(.LANES(LANES)) u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (output_start),
    .rate         (rate),
    .parity_ok    (parity_ok),
    .iterations   (iterations),
    .frame_dropped(frame_dropped),
    .app_rd_en    (output_rd_en),
    .app_rd_addr  (output_rd_addr),
    .app_rdata    (app_rdata),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .port_clear   (port_clear),
    .frame_done   (output_done)
  );

  // schedule checks, kept out of synthesis
  logic [3:0]              round_trip;
  logic [191:0]            app_pending;
  logic [QSTORE_WORDS-1:0] slot_held;
  logic [QSTORE_WORDS-1:0] slot_held_next;
  logic                    layer_wr_en_previous;
  logic                    store_valid;
  logic [6:0]              store_slot;

  assign store_valid = read_valid_d[4];
  assign store_slot  = read_slot_d[4];

  always_comb begin
    slot_held_next = slot_held;
    if (write_valid)
      slot_held_next[write_slot] = 1'b0;
    if (store_valid)
      slot_held_next[store_slot] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_trip           <= 4'hf;
      app_pending          <= '0;
      slot_held            <= '0;
      layer_wr_en_previous <= 1'b0;
    end else begin
      layer_wr_en_previous <= layer_wr_en;
      if (read_valid && read_last_column && (read_group == 3'd7))
        round_trip <= 4'd1;
      else if (round_trip != 4'hf)
        round_trip <= round_trip + 4'd1;
      if (layer_wr_en)
        app_pending[layer_wr_addr] <= 1'b0;
      if (read_valid)
        app_pending[read_app_address] <= 1'b1;
      slot_held <= slot_held_next;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      round_trip_limit: assert (!(layer_wr_en && !layer_wr_en_previous) || (round_trip <= 4'd8));
      app_written_before_read: assert (!read_valid || !app_pending[read_app_address]);
      app_read_write_apart: assert (!(read_valid && layer_wr_en) || (read_app_address != layer_wr_addr));
      message_read_write_apart: assert (!(read_valid && message_wr_en) || (read_message_address != message_wr_addr));
      q_slot_free_at_store: assert (!store_valid || !slot_held[store_slot] || (write_valid && (write_slot == store_slot)));
      q_slot_held_at_load: assert (!write_valid || slot_held[write_slot]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : range_checks
    always @(posedge clk) begin
      if (rst_n) begin
        app_write_range: assert (!app_wr_en || (app_wr_data[8*lane +: 8] != 8'h80));
        app_read_range: assert (!read_valid_d[2] || (app_rdata[8*lane +: 8] != 8'h80));
        message_write_range: assert (!message_wr_en || (message_wr_data[6*lane +: 6] != 6'h20));
        message_read_range: assert (!read_valid_d[3] || (message_old[6*lane +: 6] != 6'h20));
      end
    end
  end

endmodule
