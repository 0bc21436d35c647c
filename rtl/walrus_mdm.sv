module walrus_mdm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out,

  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  output logic [31:0] tx_nco_word,
  output logic        tx_range_chip,
  output logic        tx_carrier_en,
  output logic        tx_range_en,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic [11:0] s_apb_paddr,
  input  logic        s_apb_psel,
  input  logic        s_apb_penable,
  input  logic        s_apb_pwrite,
  input  logic [31:0] s_apb_pwdata,
  output logic [31:0] s_apb_prdata,
  output logic        s_apb_pready,
  output logic        s_apb_pslverr,
  output logic        irq
);

  logic        core_rst_caught_n;
  logic        core_rst_n;
  logic        east_port_clear;
  logic        apb_rst_n;

  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [11:0] base_i;
  logic signed [11:0] base_q;
  logic        carrier_locked;
  logic [31:0] carrier_freq_now;
  logic        code_locked;
  logic        sym_valid;
  logic signed [5:0]  sym_i;
  logic signed [5:0]  sym_q;
  logic        symbol_locked;

  logic        wr_valid;
  logic [59:0] wr_data;
  logic        wr_first;
  logic        wr_abort;
  logic        frame_locked;
  logic        frame_lost;

  logic        frame_ready;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        rd_grant;
  logic [59:0] rd_data;
  logic        frame_release;
  logic        overflow;
  logic        frame_dropped;

  logic        decoder_busy;
  logic        frame_done;
  logic [3:0]  last_iterations;
  logic        last_parity_ok;
  logic        last_rate;
  logic [15:0] decode_cycles;

  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        core_reset_flag;
  logic [31:0] read_data;
  logic        irq_core;

  logic        cfg_demod_en;
  logic        cfg_decoder_en;
  logic        cfg_rate;
  logic        cfg_early_stop;
  logic        cfg_test_input;
  logic        cfg_tx_carrier_en;
  logic        cfg_tx_range_en;
  logic [3:0]  cfg_iter_cap;
  logic [31:0] cfg_carrier_freq;
  logic [31:0] cfg_carrier_gain;
  logic [31:0] cfg_turnaround;
  logic [23:0] cfg_code_poly;
  logic [23:0] cfg_code_length;
  logic [31:0] cfg_code_rate;
  logic [31:0] cfg_code_gain;
  logic [31:0] cfg_symbol_rate;
  logic [31:0] cfg_symbol_gain;
  logic [31:0] cfg_marker;
  logic [31:0] cfg_sync_ctrl;
  logic        test_valid;
  logic [59:0] test_data;
  logic        test_abort;

  assign scan_out = 21'd0;

  // resets
  // a fall of rst_n reaches the core only at clk edges, with the east port cleared one edge
  // before the core reset asserts, so the sink never sees the port change between edges
  sync_reset u_rst_core (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_caught_n)
  );

  reset_sequence u_rst_sequence (
    .clk         (clk),
    .rst_caught_n(core_rst_caught_n),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .port_clear  (east_port_clear),
    .rst_out_n   (core_rst_n)
  );

  sync_reset u_rst_apb (
    .clk      (pclk),
    .rst_in_n (presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  // demodulator
  // the phase and marker events of frame_sync have no register
  adc_capture u_adc (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .adc_i   (adc_i),
    .adc_q   (adc_q),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  carrier_loop u_carrier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .cfg_enable       (cfg_demod_en),
    .cfg_carrier_freq (cfg_carrier_freq),
    .cfg_carrier_gain (cfg_carrier_gain),
    .cfg_turnaround   (cfg_turnaround),
    .cfg_tx_carrier_en(cfg_tx_carrier_en),
    .base_i           (base_i),
    .base_q           (base_q),
    .carrier_locked   (carrier_locked),
    .carrier_freq_now (carrier_freq_now),
    .tx_nco_word      (tx_nco_word),
    .tx_carrier_en    (tx_carrier_en)
  );

  code_dll u_dll (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .base_i         (base_i),
    .base_q         (base_q),
    .cfg_enable     (cfg_demod_en),
    .cfg_code_poly  (cfg_code_poly),
    .cfg_code_length(cfg_code_length),
    .cfg_code_rate  (cfg_code_rate),
    .cfg_code_gain  (cfg_code_gain),
    .cfg_tx_range_en(cfg_tx_range_en),
    .tx_range_chip  (tx_range_chip),
    .tx_range_en    (tx_range_en),
    .code_locked    (code_locked)
  );

  data_demod u_demod (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .base_i         (base_i),
    .base_q         (base_q),
    .cfg_enable     (cfg_demod_en),
    .cfg_symbol_rate(cfg_symbol_rate),
    .cfg_symbol_gain(cfg_symbol_gain),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .symbol_locked  (symbol_locked)
  );

  frame_sync u_sync (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .cfg_enable    (cfg_demod_en),
    .carrier_locked(carrier_locked),
    .cfg_marker    (cfg_marker),
    .cfg_sync_ctrl (cfg_sync_ctrl),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_abort      (wr_abort),
    .frame_locked  (frame_locked),
    /* verilator lint_off PINCONNECTEMPTY */
    .phase         (),
    .marker_found  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .frame_lost    (frame_lost)
  );

  // channel buffer and decoder
  channel_buffer u_chbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_first      (wr_first),
    .wr_abort      (wr_abort),
    .test_valid    (test_valid),
    .test_data     (test_data),
    .test_abort    (test_abort),
    .cfg_test_input(cfg_test_input),
    .frame_ready   (frame_ready),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data       (rd_data),
    .frame_release (frame_release),
    .overflow      (overflow)
  );

  assign frame_dropped = overflow | frame_lost;

  ldpc_decoder u_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .cfg_decoder_en (cfg_decoder_en),
    .cfg_rate       (cfg_rate),
    .cfg_iter_cap   (cfg_iter_cap),
    .cfg_early_stop (cfg_early_stop),
    .frame_ready    (frame_ready),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_data        (rd_data),
    .frame_release  (frame_release),
    .frame_dropped  (frame_dropped),
    .m_axis_tready  (m_axis_tready),
    .port_clear     (east_port_clear),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .decoder_busy   (decoder_busy),
    .frame_done     (frame_done),
    .last_iterations(last_iterations),
    .last_parity_ok (last_parity_ok),
    .last_rate      (last_rate),
    .decode_cycles  (decode_cycles)
  );

  // registers and bus
  mdm_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .core_reset_flag  (core_reset_flag),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .irq_core         (irq_core),
    .cfg_demod_en     (cfg_demod_en),
    .cfg_decoder_en   (cfg_decoder_en),
    .cfg_rate         (cfg_rate),
    .cfg_early_stop   (cfg_early_stop),
    .cfg_test_input   (cfg_test_input),
    .cfg_tx_carrier_en(cfg_tx_carrier_en),
    .cfg_tx_range_en  (cfg_tx_range_en),
    .cfg_iter_cap     (cfg_iter_cap),
    .cfg_carrier_freq (cfg_carrier_freq),
    .cfg_carrier_gain (cfg_carrier_gain),
    .cfg_turnaround   (cfg_turnaround),
    .cfg_code_poly    (cfg_code_poly),
    .cfg_code_length  (cfg_code_length),
    .cfg_code_rate    (cfg_code_rate),
    .cfg_code_gain    (cfg_code_gain),
    .cfg_symbol_rate  (cfg_symbol_rate),
    .cfg_symbol_gain  (cfg_symbol_gain),
    .cfg_marker       (cfg_marker),
    .cfg_sync_ctrl    (cfg_sync_ctrl),
    .test_valid       (test_valid),
    .test_data        (test_data),
    .test_abort       (test_abort),
    .carrier_locked   (carrier_locked),
    .code_locked      (code_locked),
    .symbol_locked    (symbol_locked),
    .frame_locked     (frame_locked),
    .decoder_busy     (decoder_busy),
    .carrier_freq_now (carrier_freq_now),
    .overflow         (overflow),
    .frame_lost       (frame_lost),
    .frame_done       (frame_done),
    .last_iterations  (last_iterations),
    .last_parity_ok   (last_parity_ok),
    .last_rate        (last_rate),
    .decode_cycles    (decode_cycles)
  );

  apb_bridge u_bridge (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .test_en        (scan_en),
    .s_apb_paddr    (s_apb_paddr),
    .s_apb_psel     (s_apb_psel),
    .s_apb_penable  (s_apb_penable),
    .s_apb_pwrite   (s_apb_pwrite),
    .s_apb_pwdata   (s_apb_pwdata),
    .s_apb_prdata   (s_apb_prdata),
    .s_apb_pready   (s_apb_pready),
    .s_apb_pslverr  (s_apb_pslverr),
    .irq            (irq),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .core_reset_flag(core_reset_flag),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .irq_core       (irq_core)
  );

endmodule
