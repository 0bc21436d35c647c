module mdm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        core_reset_flag,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        irq_core,

  output logic        cfg_demod_en,
  output logic        cfg_decoder_en,
  output logic        cfg_rate,
  output logic        cfg_early_stop,
  output logic        cfg_test_input,
  output logic        cfg_tx_carrier_en,
  output logic        cfg_tx_range_en,
  output logic [3:0]  cfg_iter_cap,
  output logic [31:0] cfg_carrier_freq,
  output logic [31:0] cfg_carrier_gain,
  output logic [31:0] cfg_turnaround,
  output logic [23:0] cfg_code_poly,
  output logic [23:0] cfg_code_length,
  output logic [31:0] cfg_code_rate,
  output logic [31:0] cfg_code_gain,
  output logic [31:0] cfg_symbol_rate,
  output logic [31:0] cfg_symbol_gain,
  output logic [31:0] cfg_marker,
  output logic [31:0] cfg_sync_ctrl,

  output logic        test_valid,
  output logic [59:0] test_data,
  output logic        test_abort,

  input  logic        carrier_locked,
  input  logic        code_locked,
  input  logic        symbol_locked,
  input  logic        frame_locked,
  input  logic        decoder_busy,
  input  logic [31:0] carrier_freq_now,
  input  logic        overflow,
  input  logic        frame_lost,
  input  logic        frame_done,
  input  logic [3:0]  last_iterations,
  input  logic        last_parity_ok,
  input  logic        last_rate,
  input  logic [15:0] decode_cycles
);

  // word addresses
  localparam logic [9:0] ADDR_ID             = 10'd0;
  localparam logic [9:0] ADDR_CTRL           = 10'd1;
  localparam logic [9:0] ADDR_ITER_CAP       = 10'd2;
  localparam logic [9:0] ADDR_STATUS         = 10'd3;
  localparam logic [9:0] ADDR_IRQ_STATUS     = 10'd4;
  localparam logic [9:0] ADDR_IRQ_ENABLE     = 10'd5;
  localparam logic [9:0] ADDR_CARRIER_NOW    = 10'd11;
  localparam logic [9:0] ADDR_FRAMES_OK      = 10'd24;
  localparam logic [9:0] ADDR_FRAMES_FAIL    = 10'd25;
  localparam logic [9:0] ADDR_FRAMES_DROPPED = 10'd26;
  localparam logic [9:0] ADDR_LAST_DECODE    = 10'd27;
  localparam logic [9:0] ADDR_TEST_LLR_LO    = 10'd28;
  localparam logic [9:0] ADDR_TEST_LLR_HI    = 10'd29;
  localparam logic [9:0] ADDR_TEST_ABORT     = 10'd30;

  localparam logic [31:0] ID_VALUE = 32'h574D_0100;

  // configuration words
  localparam int CONFIG_COUNT = 11;

  function automatic logic [9:0] config_address(input int index);
    case (index)
      0:       config_address = 10'd8;
      1:       config_address = 10'd9;
      2:       config_address = 10'd10;
      3:       config_address = 10'd12;
      4:       config_address = 10'd13;
      5:       config_address = 10'd14;
      6:       config_address = 10'd15;
      7:       config_address = 10'd16;
      8:       config_address = 10'd17;
      9:       config_address = 10'd20;
      default: config_address = 10'd21;
    endcase
  endfunction

  function automatic logic [31:0] config_reset(input int index);
    case (index)
      0:       config_reset = 32'h0000_0000;
      1:       config_reset = 32'h0009_060E;
      2:       config_reset = 32'h4000_0000;
      3:       config_reset = 32'h0000_0204;
      4:       config_reset = 32'h0000_03FF;
      5:       config_reset = 32'h0400_0000;
      6:       config_reset = 32'h0004_0003;
      7:       config_reset = 32'h01F7_7777;
      8:       config_reset = 32'h0006_0005;
      9:       config_reset = 32'h1ACF_FC1D;
      default: config_reset = 32'h0000_0112;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      1, 6, 8: config_mask = 32'h000F_1F1F;
      3, 4:    config_mask = 32'h00FF_FFFF;
      10:      config_mask = 32'h0000_0337;
      default: config_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  logic        request_sync;
  logic        reset_flag_sync;
  logic        seen;
  logic        execute;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [31:0] config_word [CONFIG_COUNT];

  logic [6:0]  ctrl;
  logic [3:0]  iter_cap;
  logic        cap_valid;
  logic        overflow_sticky;
  logic        cap_error;
  logic        frame_lost_sticky;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [31:0] frames_ok;
  logic [31:0] frames_fail;
  logic [31:0] frames_dropped;
  logic [32:0] dropped_sum;
  logic [21:0] last_decode;
  logic [29:0] test_low;
  logic [29:0] test_high;

  logic        write_ctrl;
  logic        write_iter_cap;
  logic        write_status;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_test_low;
  logic        write_test_high;
  logic        write_test_abort;
  logic        test_low_clk;
  logic        test_high_clk;
  logic        read_clk;

  // request detector
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // execution waits until the bridge clears its core reset flag. the bridge sees a core reset only
  // through its synchronizer and can raise a request in that time, which it then closes with an error.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_reset_flag_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_reset_flag),
    .q    (reset_flag_sync)
  );

  // seen leaves reset set, to avoid executing a request held across a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seen <= 1'b1;
    else if (!request_sync)
      seen <= 1'b0;
    else if (execute)
      seen <= 1'b1;
  end

  assign execute      = request_sync & ~seen & ~reset_flag_sync;
  assign write_strobe = execute & request_write;
  assign acknowledge  = seen;

  // write decode
  assign write_ctrl       = write_strobe & (request_addr == ADDR_CTRL);
  assign write_iter_cap   = write_strobe & (request_addr == ADDR_ITER_CAP);
  assign write_status     = write_strobe & (request_addr == ADDR_STATUS);
  assign write_irq_status = write_strobe & (request_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_strobe & (request_addr == ADDR_IRQ_ENABLE);
  assign write_test_low   = write_strobe & (request_addr == ADDR_TEST_LLR_LO);
  assign write_test_high  = write_strobe & (request_addr == ADDR_TEST_LLR_HI);
  assign write_test_abort = write_strobe & (request_addr == ADDR_TEST_ABORT);

  // gated configuration words
  for (genvar i = 0; i < CONFIG_COUNT; i++) begin : gen_config
    logic        load;
    logic        word_clk;
    logic [31:0] word;

    assign load = write_strobe & (request_addr == config_address(i));

    // the gate also opens during reset, to load the reset value when a simulation starts with reset low
    clock_gate u_gate (
      .clk      (clk),
      .enable   (load | ~rst_n),
      .test_en  (test_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        word <= config_reset(i);
      else
        word <= request_wdata & config_mask(i);
    end

    assign config_word[i] = word;
  end

  assign cfg_carrier_freq = config_word[0];
  assign cfg_carrier_gain = config_word[1];
  assign cfg_turnaround   = config_word[2];
  assign cfg_code_poly    = config_word[3][23:0];
  assign cfg_code_length  = config_word[4][23:0];
  assign cfg_code_rate    = config_word[5];
  assign cfg_code_gain    = config_word[6];
  assign cfg_symbol_rate  = config_word[7];
  assign cfg_symbol_gain  = config_word[8];
  assign cfg_marker       = config_word[9];
  assign cfg_sync_ctrl    = config_word[10];

  // control and iteration cap
  assign cap_valid = (request_wdata[3:0] >= 4'd1) & (request_wdata[3:0] <= 4'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl       <= 7'd0;
      iter_cap   <= 4'd10;
      irq_enable <= 4'd0;
    end else begin
      if (write_ctrl)
        ctrl <= request_wdata[6:0];
      if (write_iter_cap & cap_valid)
        iter_cap <= request_wdata[3:0];
      if (write_irq_enable)
        irq_enable <= request_wdata[3:0];
    end
  end

  assign cfg_demod_en      = ctrl[0];
  assign cfg_decoder_en    = ctrl[1];
  assign cfg_rate          = ctrl[2];
  assign cfg_early_stop    = ctrl[3];
  assign cfg_test_input    = ctrl[4];
  assign cfg_tx_carrier_en = ctrl[5];
  assign cfg_tx_range_en   = ctrl[6];
  assign cfg_iter_cap      = iter_cap;

  // sticky status and interrupts, set wins over clear
  assign irq_set = {frame_lost, overflow, frame_done & ~last_parity_ok, frame_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_sticky   <= 1'b0;
      cap_error         <= 1'b0;
      frame_lost_sticky <= 1'b0;
      irq_status        <= 4'd0;
      irq_core          <= 1'b0;
    end else begin
      overflow_sticky   <= overflow | (overflow_sticky & ~(write_status & request_wdata[8]));
      cap_error         <= (write_iter_cap & ~cap_valid) | (cap_error & ~(write_status & request_wdata[9]));
      frame_lost_sticky <= frame_lost | (frame_lost_sticky & ~(write_status & request_wdata[10]));
      irq_status        <= irq_set | (irq_status & ~({4{write_irq_status}} & request_wdata[3:0]));
      irq_core          <= |(irq_status & irq_enable);
    end
  end

  // frame counters
  assign dropped_sum = {1'b0, frames_dropped} + {32'd0, overflow} + {32'd0, frame_lost};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_ok      <= 32'd0;
      frames_fail    <= 32'd0;
      frames_dropped <= 32'd0;
      last_decode    <= 22'd0;
    end else begin
      if (frame_done & last_parity_ok & (frames_ok != 32'hFFFF_FFFF))
        frames_ok <= frames_ok + 32'd1;
      if (frame_done & ~last_parity_ok & (frames_fail != 32'hFFFF_FFFF))
        frames_fail <= frames_fail + 32'd1;
      if (dropped_sum[32])
        frames_dropped <= 32'hFFFF_FFFF;
      else
        frames_dropped <= dropped_sum[31:0];
      if (frame_done)
        last_decode <= {decode_cycles, last_rate, last_parity_ok, last_iterations};
    end
  end

  // test input
  clock_gate u_test_low_gate (
    .clk      (clk),
    .enable   (write_test_low),
    .test_en  (test_en),
    .gated_clk(test_low_clk)
  );

  clock_gate u_test_high_gate (
    .clk      (clk),
    .enable   (write_test_high),
    .test_en  (test_en),
    .gated_clk(test_high_clk)
  );

  always_ff @(posedge test_low_clk) begin
    test_low <= request_wdata[29:0];
  end

  always_ff @(posedge test_high_clk) begin
    test_high <= request_wdata[29:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_abort <= 1'b0;
    end else begin
      test_valid <= write_test_high;
      test_abort <= write_test_abort;
    end
  end

  assign test_data = {test_high, test_low};

  // read selection
  always_comb begin
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {25'd0, ctrl};
      ADDR_ITER_CAP:       read_value = {28'd0, iter_cap};
      ADDR_STATUS:         read_value = {21'd0, frame_lost_sticky, cap_error, overflow_sticky, 3'd0,
                                         decoder_busy, frame_locked, symbol_locked, code_locked, carrier_locked};
      ADDR_IRQ_STATUS:     read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:     read_value = {28'd0, irq_enable};
      ADDR_CARRIER_NOW:    read_value = carrier_freq_now;
      ADDR_FRAMES_OK:      read_value = frames_ok;
      ADDR_FRAMES_FAIL:    read_value = frames_fail;
      ADDR_FRAMES_DROPPED: read_value = frames_dropped;
      ADDR_LAST_DECODE:    read_value = {last_decode[21:6], 10'd0, last_decode[5:0]};
      default:             read_value = 32'd0;
    endcase
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      if (request_addr == config_address(i))
        read_value = config_word[i];
    end
  end

  // read data, held while acknowledge is high
  clock_gate u_read_gate (
    .clk      (clk),
    .enable   (execute),
    .test_en  (test_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
