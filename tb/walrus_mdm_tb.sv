module walrus_mdm_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] ITER_CAP = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] CARRIER_FREQ = 12'h020;
  localparam logic [11:0] CARRIER_GAIN = 12'h024;
  localparam logic [11:0] TURNAROUND = 12'h028;
  localparam logic [11:0] CARRIER_NOW = 12'h02C;
  localparam logic [11:0] CODE_POLY = 12'h030;
  localparam logic [11:0] CODE_LENGTH = 12'h034;
  localparam logic [11:0] CODE_RATE = 12'h038;
  localparam logic [11:0] CODE_GAIN = 12'h03C;
  localparam logic [11:0] SYMBOL_RATE = 12'h040;
  localparam logic [11:0] SYMBOL_GAIN = 12'h044;
  localparam logic [11:0] MARKER = 12'h050;
  localparam logic [11:0] SYNC_CTRL = 12'h054;
  localparam logic [11:0] FRAMES_OK = 12'h060;
  localparam logic [11:0] FRAMES_FAIL = 12'h064;
  localparam logic [11:0] FRAMES_DROPPED = 12'h068;
  localparam logic [11:0] LAST_DECODE = 12'h06C;
  localparam logic [11:0] TEST_LLR_LO = 12'h070;
  localparam logic [11:0] TEST_LLR_HI = 12'h074;
  localparam logic [11:0] TEST_ABORT = 12'h078;

  localparam logic [31:0] ID_VALUE = 32'h574D_0100;
  localparam logic [31:0] MARKER_DEFAULT = 32'h1ACF_FC1D;

  // CTRL fields
  localparam logic [31:0] DEMOD_EN = 32'h01;
  localparam logic [31:0] DECODER_EN = 32'h02;
  localparam logic [31:0] RATE_2_3 = 32'h04;
  localparam logic [31:0] EARLY_STOP = 32'h08;
  localparam logic [31:0] TEST_INPUT = 32'h10;
  localparam logic [31:0] TX_CARRIER_EN = 32'h20;
  localparam logic [31:0] TX_RANGE_EN = 32'h40;

  localparam int CHANNEL_WORDS = 231;
  localparam int AIR_FRAMES_MAX = 16;

  // clocks and resets
  real clk_period = 8.474;
  real pclk_period = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  longint clk_cycles = 0;
  realtime last_clk_edge = 0.0;
  int errors = 0;
  string test_name;

  // ports
  logic [20:0] scan_out;
  logic [9:0] adc_i;
  logic [9:0] adc_q;
  logic [31:0] tx_nco_word;
  logic tx_range_chip;
  logic tx_carrier_en;
  logic tx_range_en;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [7:0] m_axis_tuser;
  logic m_axis_tready;
  logic [11:0] s_apb_paddr;
  logic s_apb_psel;
  logic s_apb_penable;
  logic s_apb_pwrite;
  logic [31:0] s_apb_pwdata;
  logic [31:0] s_apb_prdata;
  logic s_apb_pready;
  logic s_apb_pslverr;
  logic irq;

  walrus_mdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(21'h0),
    .scan_out(scan_out),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .tx_nco_word(tx_nco_word),
    .tx_range_chip(tx_range_chip),
    .tx_carrier_en(tx_carrier_en),
    .tx_range_en(tx_range_en),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .s_apb_paddr(s_apb_paddr),
    .s_apb_psel(s_apb_psel),
    .s_apb_penable(s_apb_penable),
    .s_apb_pwrite(s_apb_pwrite),
    .s_apb_pwdata(s_apb_pwdata),
    .s_apb_prdata(s_apb_prdata),
    .s_apb_pready(s_apb_pready),
    .s_apb_pslverr(s_apb_pslverr),
    .irq(irq)
  );

  apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(s_apb_paddr),
    .psel(s_apb_psel),
    .penable(s_apb_penable),
    .pwrite(s_apb_pwrite),
    .pwdata(s_apb_pwdata),
    .prdata(s_apb_prdata),
    .pready(s_apb_pready),
    .pslverr(s_apb_pslverr)
  );

  axis_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser),
    .tready(m_axis_tready)
  );

  adc_source u_adc (
    .clk(clk),
    .adc_i(adc_i),
    .adc_q(adc_q)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk starts out of phase so that its edges never meet those of clk early on;
  // a run may choose another start to move every meeting of the two clocks
  initial begin
    real pclk_start;

    pclk_start = 3.3;
    void'($value$plusargs("pclk_start_ns=%f", pclk_start));
    #(pclk_start);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // clk edge times, kept to count cycles between events of either clock
  realtime clk_edge_times[$];

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    last_clk_edge = $realtime;
    clk_edge_times.push_back($realtime);
    if (clk_edge_times.size() > 4096)
      void'(clk_edge_times.pop_front());
  end

  // value of clk_cycles seen by a process woken at the given time
  function automatic longint cycle_at(input realtime moment);
    longint count;

    count = clk_cycles;
    for (int i = clk_edge_times.size() - 1; i >= 0 && clk_edge_times[i] > moment; i--)
      count--;
    return count;
  endfunction

  // core reset sequence. The fall of rst_n is caught at once and passes two more flops, the east port
  // clears at the third clk edge after the fall, and the internal core reset asserts at the fourth.
  // It is released at the fifth edge after the rise. The count starts four edges late at power-up, because rst_n is
  // low from time 0 without a falling edge.
  int edges_after_fall = -4;
  int edges_after_rise = 1000;
  realtime core_reset_assert = -1.0e9;

  always @(negedge rst_n)
    edges_after_fall = 0;

  always @(posedge rst_n)
    edges_after_rise = 0;

  // outputs in reset
  always @(posedge clk) begin
    if (edges_after_fall < 1000)
      edges_after_fall++;
    if (edges_after_rise < 1000)
      edges_after_rise++;
    if (edges_after_fall == 4)
      core_reset_assert = $realtime;
    if (edges_after_fall >= 5 && !rst_n && (tx_nco_word != 32'h0 || tx_range_chip || tx_carrier_en || tx_range_en))
      error("transmit outputs not 0 while the core is in reset");
  end

  // every clk output changes at a rising edge of clk and never between edges
  bit outputs_watched = 1'b0;

  function automatic bit at_clk_rise(input realtime moment);
    real half;
    longint count;

    half = clk_period / 2.0;
    count = longint'(moment / half);
    return clk === 1'b1 && count % 2 == 1 && moment - count * half < 0.001 && count * half - moment < 0.001;
  endfunction

  // only the first few of these are printed, so that the other errors of a reset sweep stay readable
  int changes_between_edges = 0;

  function automatic void edge_fault(input string text);
    changes_between_edges++;
    if (changes_between_edges <= 10)
      error(text);
    else
      errors++;
  endfunction

  always @(m_axis_tvalid or m_axis_tlast or m_axis_tuser or m_axis_tdata) begin
    if (outputs_watched && !at_clk_rise($realtime))
      edge_fault($sformatf("m_axis outputs changed between clk edges, to tvalid %0d tlast %0d tuser 0x%02h tdata 0x%08h, rst_n %0d",
                           m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, rst_n));
  end

  always @(tx_nco_word or tx_range_chip or tx_carrier_en or tx_range_en) begin
    if (outputs_watched && !at_clk_rise($realtime))
      edge_fault($sformatf("transmit outputs changed between clk edges, rst_n %0d", rst_n));
  end

  // the interrupt status is cleared by the internal core reset, and irq follows through two
  // synchronizer stages and its own flop
  int pclk_since_core_reset = 100;
  realtime core_reset_counted = -1.0e9;
  bit presetn_applied = 1'b0;

  always @(posedge pclk) begin
    if (core_reset_assert > core_reset_counted) begin
      core_reset_counted = core_reset_assert;
      pclk_since_core_reset = 1;
    end else if (pclk_since_core_reset < 100) begin
      pclk_since_core_reset++;
    end

    // judged from the second edge in reset, since the first only applies it to a random start
    if (!presetn && irq && presetn_applied)
      error("irq high while presetn is low");
    if (!presetn)
      presetn_applied = 1'b1;
    if (presetn && pclk_since_core_reset == 4 && irq)
      error("irq still high three pclk cycles after the internal core reset");
  end

  // common helpers
  function automatic void error(input string text);
    errors++;
    if (errors <= 100)
      $display("ERROR %s (cycle %0d, %0.3f ns)", text, clk_cycles, $realtime);
  endfunction

  function automatic int total_errors();
    return errors + u_apb.errors + u_sink.errors;
  endfunction

  task automatic finish_run();
    int total;

    total = total_errors();
    if (changes_between_edges > 0)
      $display("ERROR %0d changes of clk outputs between clk edges in all", changes_between_edges);
    $display("run %s: %0d clk cycles, %0d APB transfers with up to %0d wait states, %0d frames, %0d beats, %0d frames cut, %0d errors",
             test_name, clk_cycles, u_apb.transfers, u_apb.max_waits, u_sink.frames_received, u_sink.beats_taken,
             u_sink.frames_cut, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    u_apb.write(address, value);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    u_apb.read(address, value);
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                       input string what);
    u_apb.check(address, mask, expected, what);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_frames(input int count, input int timeout_cycles, input string what);
    longint start;

    start = clk_cycles;
    while (u_sink.frames_received < count) begin
      @(posedge clk);
      if (clk_cycles - start > timeout_cycles) begin
        error($sformatf("%s: %0d of %0d frames after %0d cycles", what, u_sink.frames_received, count,
                        timeout_cycles));
        break;
      end
    end
  endtask

  // reset at power-up, both domains; rst_n is released away from a clk edge
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(4);
    #(5.0);
    presetn = 1'b1;
    wait_clk(12);
    #(clk_period / 3.0);
    rst_n = 1'b1;
    wait_pclk(14);
    outputs_watched = 1'b1;
  endtask

  // decoder cases: 231 channel words; a settings line, a status line and the beats
  logic [59:0] case_llr [0:CHANNEL_WORDS-1];
  logic [31:0] case_out [0:49];
  bit case_rate;
  bit case_early;
  int case_cap;
  bit case_parity;
  int case_iterations;
  int case_beats;
  logic [31:0] case_words [];

  task automatic load_case(input string name, output bit ok);
    for (int i = 0; i < CHANNEL_WORDS; i++)
      case_llr[i] = {60{1'b1}};
    for (int i = 0; i < 50; i++)
      case_out[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s.llr", name), case_llr);
    $readmemh($sformatf("tests/cases/%s.out", name), case_out);
    ok = case_llr[CHANNEL_WORDS-1] != {60{1'b1}} && case_out[0] != 32'hFFFF_FFFF;
    if (!ok) begin
      error($sformatf("test case %s is missing or short", name));
      return;
    end
    case_rate = case_out[0][0];
    case_early = case_out[0][4];
    case_cap = int'(case_out[0][11:8]);
    case_iterations = int'(case_out[1][3:0]);
    case_parity = case_out[1][4];
    case_beats = case_rate ? 48 : 36;
    case_words = new[48];
    for (int i = 0; i < 48; i++)
      case_words[i] = (i < case_beats) ? case_out[2 + i] : 32'h0;
  endtask

  function automatic logic [31:0] case_ctrl(input logic [31:0] base);
    return base | DECODER_EN | TEST_INPUT | (case_rate ? RATE_2_3 : 32'h0) | (case_early ? EARLY_STOP : 32'h0);
  endfunction

  function automatic logic [7:0] case_user();
    return {4'(case_iterations), 1'b0, case_parity, case_rate, 1'b1};
  endfunction

  task automatic send_words(input int first, input int last);
    for (int w = first; w <= last; w++) begin
      write(TEST_LLR_LO, {2'b00, case_llr[w][29:0]});
      write(TEST_LLR_HI, {2'b00, case_llr[w][59:30]});
    end
  endtask

  // the commit write starts on a pclk edge whose phase against clk lies in a
  // narrow window, so that the count of clk edges from it to the frame's tlast
  // does not depend on where the two clocks happen to meet.
  real commit_phase = 0.0;

  function automatic real next_phase(input real phase);
    real value;

    value = phase + pclk_period;
    while (value >= clk_period)
      value -= clk_period;
    return value;
  endfunction

  task automatic choose_commit_phase();
    real best_margin;
    real phase;
    real margin;
    real edge_phase;

    best_margin = -1.0;
    for (int step = 0; step < 200; step++) begin
      phase = clk_period * step / 200.0;
      margin = clk_period;
      edge_phase = phase;
      for (int n = 0; n < 24; n++) begin
        if (edge_phase < margin)
          margin = edge_phase;
        if (clk_period - edge_phase < margin)
          margin = clk_period - edge_phase;
        edge_phase = next_phase(edge_phase);
      end
      if (margin > best_margin) begin
        best_margin = margin;
        commit_phase = phase;
      end
    end
  endtask

  task automatic commit_aligned(output longint setup_cycle);
    real phase;
    logic [31:0] unused;
    bit error_flag;
    bit aborted;
    realtime setup_time;
    realtime done_time;

    forever begin
      @(posedge pclk);
      phase = next_phase($realtime - last_clk_edge);
      if (phase >= commit_phase && phase < commit_phase + 0.1)
        break;
    end
    u_apb.transfer(1'b1, TEST_LLR_HI, {2'b00, case_llr[CHANNEL_WORDS-1][59:30]}, unused, error_flag, aborted,
                   setup_time, done_time);
    setup_cycle = cycle_at(setup_time);
    if (error_flag || aborted)
      error("commit write failed");
  endtask

  task automatic wait_decoder_idle();
    logic [31:0] status;

    for (int i = 0; i < 1000; i++) begin
      read(STATUS, status);
      if (!status[4])
        return;
    end
    error("decoder stays busy");
  endtask

  // one case through the test input with its beats checked by the sink;
  // the returned cycles run from the commit write's setup edge to tlast
  task automatic decode_case(input string name, input logic [31:0] ctrl_base, input logic [7:0] user_mask,
                             output logic [31:0] last_decode, output longint port_cycles);
    bit ok;
    int frames_before;
    longint setup_cycle;
    logic [31:0] ctrl_value;

    last_decode = '0;
    port_cycles = 0;
    load_case(name, ok);
    if (!ok)
      return;

    // the test registers reach the channel buffer only while CTRL.test_input is set
    read(CTRL, ctrl_value);
    if (!ctrl_value[4])
      write(CTRL, ctrl_value | TEST_INPUT);

    frames_before = u_sink.frames_received;
    send_words(0, CHANNEL_WORDS - 2);
    write(TEST_LLR_LO, {2'b00, case_llr[CHANNEL_WORDS-1][29:0]});
    wait_decoder_idle();
    write(CTRL, case_ctrl(ctrl_base));
    write(ITER_CAP, 32'(case_cap));

    u_sink.check_data = 1'b1;
    u_sink.expect_frame(case_words, case_beats, case_user(), user_mask);
    commit_aligned(setup_cycle);
    wait_frames(frames_before + 1, 40000, name);
    if (u_sink.received_last_cycle.size() > 0)
      port_cycles = u_sink.received_last_cycle[$] - setup_cycle;
    read(LAST_DECODE, last_decode);
    check_decode(name, last_decode, case_iterations, case_parity, case_rate);
  endtask

  // sends a whole case without waiting, for frames that queue behind each other;
  // the settings must equal those of every frame still queued
  task automatic queue_case(input string name, input logic [31:0] ctrl_base, input logic [7:0] user_mask);
    bit ok;

    load_case(name, ok);
    if (!ok)
      return;
    write(CTRL, case_ctrl(ctrl_base));
    write(ITER_CAP, 32'(case_cap));
    u_sink.check_data = 1'b1;
    u_sink.expect_frame(case_words, case_beats, case_user(), user_mask);
    send_words(0, CHANNEL_WORDS - 1);
  endtask

  task automatic check_decode(input string name, input logic [31:0] last_decode, input int iterations,
                              input bit parity, input bit rate);
    if (last_decode[3:0] != 4'(iterations) || last_decode[4] != parity || last_decode[5] != rate)
      error($sformatf("%s: LAST_DECODE 0x%08h, expected iterations %0d, parity_ok %0d, rate %0d",
                      name, last_decode, iterations, parity, rate));
  endtask

  // converter streams: samples, register settings, and the bits of every frame on the air
  logic [31:0] air_cfg [0:13];
  logic [31:0] air_bits [0:AIR_FRAMES_MAX*48-1];
  logic [31:0] air_must [0:AIR_FRAMES_MAX-1];
  int air_frames = 0;
  bit air_rate = 1'b0;
  int air_beats = 36;
  int air_next = 0;
  int air_decoded = 0;

  // expected output of a frame that fails to decode: start delay, status and beats
  logic [31:0] air_fail [0:49];
  bit air_fail_pending = 1'b0;
  int air_start_delay = -1;

  task automatic air_load(input string name, output bit ok);
    for (int i = 0; i < 14; i++)
      air_cfg[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < AIR_FRAMES_MAX; i++)
      air_must[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s.cfg", name), air_cfg);
    ok = air_cfg[13] != 32'hFFFF_FFFF && air_cfg[12] <= AIR_FRAMES_MAX;
    if (!ok) begin
      error($sformatf("stream %s is missing or short", name));
      return;
    end
    air_rate = air_cfg[11][0];
    air_beats = air_rate ? 48 : 36;
    air_frames = int'(air_cfg[12]);
    $readmemh($sformatf("tests/cases/%s.frames", name), air_must);
    $readmemh($sformatf("tests/cases/%s.bits", name), air_bits, 0, air_frames * air_beats - 1);
    u_adc.load($sformatf("tests/cases/%s.adc", name));
    if (u_adc.length < 1000 || air_must[air_frames-1] == 32'hFFFF_FFFF) begin
      error($sformatf("stream %s has %0d samples", name, u_adc.length));
      ok = 1'b0;
    end
    air_next = 0;
    air_decoded = 0;
    air_previous_first = -1;
    air_fail_pending = 1'b0;
  endtask

  task automatic air_load_fail(input string name);
    for (int i = 0; i < 50; i++)
      air_fail[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s.fail", name), air_fail);
    if (air_fail[air_beats + 1] == 32'hFFFF_FFFF) begin
      error($sformatf("expected failed frame of %s is missing or short", name));
      return;
    end
    air_fail_pending = 1'b1;
  endtask

  // the frame is judged only for the start delay that the file was made for
  task automatic check_failed_frame(input string what, input logic [31:0] words[48], input logic [7:0] user);
    int wrong;

    air_fail_pending = 1'b0;
    if (air_start_delay != int'(air_fail[0])) begin
      error($sformatf("%s: first sample taken %0d edges after CTRL.demod_en, the failed frame is expected for %0d",
                      what, air_start_delay, air_fail[0]));
      return;
    end
    if (user[7:4] != air_fail[1][3:0] || user[2] != air_fail[1][4])
      error($sformatf("%s: failed frame with tuser 0x%02h, expected %0d iterations and parity_ok %0d",
                      what, user, air_fail[1][3:0], air_fail[1][4]));
    wrong = 0;
    for (int i = 0; i < air_beats; i++)
      wrong += $countones(words[i] ^ air_fail[i + 2]);
    if (wrong != 0)
      error($sformatf("%s: failed frame differs from its expected output in %0d bits", what, wrong));
  endtask

  task automatic air_configure(input int cap);
    write(CTRL, 32'h0);
    write(CARRIER_FREQ, air_cfg[0]);
    write(CARRIER_GAIN, air_cfg[1]);
    write(TURNAROUND, air_cfg[2]);
    write(CODE_POLY, air_cfg[3]);
    write(CODE_LENGTH, air_cfg[4]);
    write(CODE_RATE, air_cfg[5]);
    write(CODE_GAIN, air_cfg[6]);
    write(SYMBOL_RATE, air_cfg[7]);
    write(SYMBOL_GAIN, air_cfg[8]);
    write(MARKER, air_cfg[9]);
    write(SYNC_CTRL, air_cfg[10]);
    write(ITER_CAP, 32'(cap));
  endtask

  // the stream starts as the write that sets demod_en completes. The bridge raises its request at the
  // third pclk edge after the setup edge and the core takes the write at the third clk edge after
  // that, so the start delay is counted from there to the edge that takes the first sample.
  longint air_enable_edge = -1;

  task automatic air_start(input logic [31:0] ctrl_value);
    logic [31:0] unused;
    bit failed;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    realtime request_time;
    longint enable_edge;

    read(FRAMES_DROPPED, drops_seen);
    drop_from.delete();
    drop_to.delete();
    u_apb.transfer(1'b1, CTRL, ctrl_value, unused, failed, aborted, setup_time, done_time);
    if (failed || aborted)
      error($sformatf("CTRL write 0x%08h ended with pslverr %0d, aborted %0d", ctrl_value, failed, aborted));
    drops_polled = clk_cycles;
    u_sink.check_data = 1'b0;
    u_adc.start();

    request_time = setup_time + 3.0 * pclk_period;
    enable_edge = cycle_at(request_time) + 3;
    air_enable_edge = enable_edge;
    air_start_delay = int'(cycle_at($realtime) + 2 - enable_edge);
    if (cycle_at(request_time - 0.2) != cycle_at(request_time + 0.2))
      air_start_delay = -1;
  endtask

  // drops are seen by polling FRAMES_DROPPED, each as the interval of cycles
  // between two reads. The frame sync loses lock at the end of every stream, which
  // counts as a drop, so the drop count and status are also kept from 1,500 cycles
  // before the end.
  longint drop_from[$];
  longint drop_to[$];
  logic [31:0] drops_seen;
  longint drops_polled;
  logic [31:0] air_dropped_before_end;
  logic [31:0] air_status_before_end;
  logic [31:0] air_irq_before_end;

  task automatic poll_drops();
    logic [31:0] value;
    longint start;

    start = clk_cycles;
    read(FRAMES_DROPPED, value);
    while (drops_seen < value) begin
      drop_from.push_back(drops_polled);
      drop_to.push_back(clk_cycles);
      drops_seen++;
    end
    drops_polled = start;
  endtask

  task automatic air_wait();
    logic [31:0] status;
    longint start;

    while (u_adc.running && u_adc.index < u_adc.length - 1500)
      poll_drops();
    air_dropped_before_end = drops_seen;
    read(STATUS, air_status_before_end);
    read(IRQ_STATUS, air_irq_before_end);
    while (u_adc.running)
      poll_drops();

    // the last frame commits shortly after the samples end
    start = clk_cycles;
    while (clk_cycles - start < 1000)
      poll_drops();
    for (int i = 0; i < 800; i++) begin
      read(STATUS, status);
      poll_drops();
      if (!status[4])
        break;
    end
    if (status[4])
      error("decoder still busy long after the stream ended");
  endtask

  // tuser[3] must be set when a drop fell wholly between the first beats of the
  // previous frame and this one, and clear when none came near; the first frame
  // of a stream is not judged, since a drop before the stream may be pending
  localparam longint DROP_MARGIN = 300;
  longint air_previous_first = -1;

  task automatic check_drop_flag(input string what, input int frame, input logic [7:0] user,
                                 input longint first_cycle);
    bit between;
    bit near;

    between = 1'b0;
    near = 1'b0;
    foreach (drop_from[i]) begin
      if (drop_from[i] > air_previous_first + DROP_MARGIN && drop_to[i] < first_cycle - DROP_MARGIN)
        between = 1'b1;
      else if (drop_to[i] >= air_previous_first - DROP_MARGIN && drop_from[i] <= first_cycle + DROP_MARGIN)
        near = 1'b1;
    end
    if (air_previous_first >= 0) begin
      if (between && !user[3])
        error($sformatf("%s: air frame %0d has no tuser[3] after a drop", what, frame));
      if (!between && !near && user[3])
        error($sformatf("%s: air frame %0d has tuser[3] without a drop", what, frame));
    end
    air_previous_first = first_cycle;
  endtask

  // frames that come out keep air order; a frame with parity_ok must equal the
  // next air frame that it agree, with only frames that may be lost skipped
  // on the way. A failed frame stands for one frame that may be lost.
  task automatic air_check(input string what, input bit final_check);
    logic [31:0] words[48];
    int beats;
    logic [7:0] user;
    longint first_cycle;
    longint last_cycle;
    int found;
    int wrong;
    int best;

    while (u_sink.frames_waiting() > 0) begin
      u_sink.pop_frame(words, beats, user, first_cycle, last_cycle);
      if (beats != air_beats || user[1] != air_rate) begin
        error($sformatf("%s: frame with %0d beats and tuser 0x%02h", what, beats, user));
        continue;
      end
      found = -1;
      best = 1 << 30;
      if (user[2]) begin
        for (int f = air_next; f < air_frames && found < 0; f++) begin
          wrong = 0;
          for (int i = 0; i < air_beats; i++)
            wrong += $countones(words[i] ^ air_bits[f * air_beats + i]);
          if (wrong < best)
            best = wrong;
          if (wrong == 0)
            found = f;
        end
        if (found < 0) begin
          error($sformatf("%s: a frame with parity_ok, ending at cycle %0d, agree no air frame from %0d on (%0d bits differ at best)",
                          what, last_cycle, air_next, best));
          continue;
        end
        air_decoded++;
      end else begin
        for (int f = air_next; f < air_frames && found < 0; f++)
          if (!air_must[f][0])
            found = f;
        if (found < 0) begin
          error($sformatf("%s: a failed frame, ending at cycle %0d, where every remaining frame must decode",
                          what, last_cycle));
          continue;
        end
        if (air_fail_pending)
          check_failed_frame(what, words, user);
      end
      $display("%s: air frame %0d out at cycle %0d, tuser 0x%02h", what, found, last_cycle, user);
      for (int f = air_next; f < found; f++)
        if (air_must[f][0])
          error($sformatf("%s: air frame %0d is missing", what, f));
      check_drop_flag(what, found, user, first_cycle);
      air_next = found + 1;
    end
    if (final_check)
      for (int f = air_next; f < air_frames; f++)
        if (air_must[f][0])
          error($sformatf("%s: air frame %0d is missing at the end", what, f));
  endtask

  // nothing is dropped before the stream ends, and at most the loss of lock at its end after it
  task automatic check_clean_stream(input string what, input logic [31:0] dropped_at_start);
    logic [31:0] value;

    if (air_dropped_before_end != dropped_at_start || air_status_before_end[10:8] != 3'b000)
      error($sformatf("%s: FRAMES_DROPPED %0d and STATUS 0x%08h before the end of the stream",
                      what, air_dropped_before_end, air_status_before_end));
    read(FRAMES_DROPPED, value);
    if (value > air_dropped_before_end + 1)
      error($sformatf("%s: FRAMES_DROPPED %0d after the end of the stream", what, value));
    read(STATUS, value);
    if (value[8])
      error($sformatf("%s: STATUS.overflow set", what));
  endtask

  // with the loop integrator holding CARRIER_FREQ, tx_nco_word must advance in n cycles by
  // n x frequency x ratio / 2^30 modulo 2^32, to within one LSB at every n. The deviation is kept
  // in units of 2^-30 LSB, modulo the 62-bit accumulator.
  task automatic check_transmit_phase(input logic [31:0] frequency, input logic [31:0] ratio,
                                      input logic [31:0] ctrl_value, input int cycles);
    logic signed [95:0] step;
    logic signed [95:0] deviation;
    logic signed [61:0] wrapped;
    logic [31:0] start;
    logic [31:0] advance;
    real worst;
    real lsb;
    int first_wrong;
    int wrong;

    write(CTRL, 32'h0);
    write(CARRIER_FREQ, frequency);
    write(TURNAROUND, ratio);
    write(CTRL, ctrl_value);
    step = 96'(signed'(frequency)) * 96'({1'b0, ratio});

    // the step follows the frequency word 33 to 66 cycles late, and two lock windows must pass
    wait_clk(1200);
    if (tx_carrier_en || tx_range_en)
      error("transmit enables high without lock");

    @(posedge clk);
    start = tx_nco_word;
    worst = 0.0;
    first_wrong = -1;
    wrong = 0;
    for (int n = 1; n <= cycles; n++) begin
      @(posedge clk);
      advance = tx_nco_word - start;
      deviation = (96'(advance) <<< 30) - 96'(n) * step;
      wrapped = deviation[61:0];
      lsb = real'(wrapped) / 1073741824.0;
      if (lsb < 0.0)
        lsb = -lsb;
      if (lsb > worst)
        worst = lsb;
      if (wrapped <= -62'sd1073741824 || wrapped >= 62'sd1073741824) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = n;
      end
    end
    $display("transmit phase for frequency 0x%08h and ratio 0x%08h: largest deviation %0.3f LSB in %0d cycles",
             frequency, ratio, worst, cycles);
    if (wrong > 0)
      error($sformatf("tx_nco_word off by more than one LSB in %0d of %0d cycles, first after %0d, up to %0.3f LSB, for frequency 0x%08h and ratio 0x%08h",
                      wrong, cycles, first_wrong, worst, frequency, ratio));
    write(CTRL, 32'h0);
  endtask

  // carrier loop on a clean tone at its start frequency. With a proportional shift of 10 and an
  // integral shift of 0 the loop settles in about 10,000 cycles, and the integrator then carries only
  // the ripple of the sine table's phase steps, which averages out. The mean of 160 reads of
  // CARRIER_NOW must therefore equal the tone's frequency word within 40.
  localparam logic [31:0] TONE_GAIN = 32'h0009_000A;
  localparam int TONE_TOLERANCE = 40;

  task automatic check_carrier_tone(input logic [31:0] frequency);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    longint locked_at;
    longint sum;
    longint deviation;
    int lowest;
    int highest;
    int reads;
    longint gap_end;
    int low_edges;

    write(CTRL, 32'h0);
    write(CARRIER_FREQ, frequency);
    write(CARRIER_GAIN, TONE_GAIN);
    write(TURNAROUND, 32'h4000_0000);
    // the tone starts turned back by about the 40 cycles of the enable write, so that it meets the
    // receive NCO near 45 degrees and the loop needs no long pull-in
    u_adc.tone(frequency, 32'h2000_0000 - frequency * 40, 200.0);
    write(CTRL, DEMOD_EN | TX_CARRIER_EN);
    start = clk_cycles;

    // two passing windows of 512 cycles
    locked_at = -1;
    while (locked_at < 0 && clk_cycles - start < 4000) begin
      read(STATUS, status);
      if (status[0])
        locked_at = clk_cycles - start;
    end
    if (locked_at < 0)
      error("tone: STATUS.carrier_locked not set within 4,000 cycles");
    wait_clk(2);
    if (!tx_carrier_en)
      error("tone: tx_carrier_en low with the carrier locked");

    while (clk_cycles - start < 24000) begin
      read(STATUS, status);
      if (!status[0] || !tx_carrier_en)
        error("tone: carrier lock lost on a clean tone");
    end

    sum = 0;
    lowest = 1 << 30;
    highest = -(1 << 30);
    reads = 0;
    for (int i = 0; i < 160; i++) begin
      read(CARRIER_NOW, value);
      deviation = longint'($signed(value - frequency));
      sum += deviation;
      if (deviation < lowest)
        lowest = int'(deviation);
      if (deviation > highest)
        highest = int'(deviation);
      reads++;
      if (!tx_carrier_en)
        error("tone: tx_carrier_en fell with the carrier locked");
    end
    $display("tone 0x%08h: carrier_locked after %0d cycles, CARRIER_NOW - frequency mean %0.1f, range %0d to %0d",
             frequency, locked_at, real'(sum) / reads, lowest, highest);
    if (sum > TONE_TOLERANCE * reads || sum < -TONE_TOLERANCE * reads)
      error($sformatf("tone: CARRIER_NOW averages %0.1f away from the tone's frequency word 0x%08h",
                      real'(sum) / reads, frequency));

    // the tone is silenced for 1,200 cycles while its phase runs on. A lock window wholly inside
    // the gap sums d and a to 0, so it neither passes nor fails, and the next windows pass
    // again, so the lock holds through the gap
    gap_end = clk_cycles + 1200;
    low_edges = 0;
    u_adc.muted = 1'b1;
    while (clk_cycles < gap_end + 3000) begin
      @(posedge clk);
      if (clk_cycles == gap_end)
        u_adc.muted = 1'b0;
      low_edges += int'(!tx_carrier_en);
    end
    read(STATUS, status);
    $display("tone: tx_carrier_en low for %0d edges around a gap of 1,200 cycles", low_edges);
    if (low_edges > 0 || !status[0])
      error($sformatf("tone: carrier lock lost for %0d edges around a gap of 1,200 cycles without signal, STATUS 0x%08h",
                      low_edges, status));
    u_adc.stop();
    write(CTRL, 32'h0);
    write(CARRIER_GAIN, 32'h0009_060E);
    write(CARRIER_FREQ, 32'h0);
  endtask

  // the ranging code of the spec: 24-bit Fibonacci register reloaded with ones at chip 0
  bit range_code [0:4095];

  function automatic void make_range_code(input logic [23:0] taps, input int length);
    logic [23:0] state;

    state = '1;
    for (int i = 0; i < length; i++) begin
      range_code[i] = state[0];
      state = {state[22:0], ^(state & taps)};
    end
  endfunction

  // samples tx_range_chip in the middle of 96 chips and finds them in the code;
  // returns the code index of the first chip and the cycle of its middle
  task automatic find_range_chips(input int length, input int chip_cycles, output int index,
                                  output longint middle);
    bit chips [0:95];
    bit previous;
    int agree;

    index = -1;
    previous = tx_range_chip;
    for (int i = 0; i < 20 * chip_cycles && tx_range_chip == previous; i++)
      @(posedge clk);
    wait_clk(chip_cycles / 2);
    middle = clk_cycles;
    for (int k = 0; k < 96; k++) begin
      chips[k] = tx_range_chip;
      wait_clk(chip_cycles);
    end
    for (int offset = 0; offset < length; offset++) begin
      agree = 0;
      for (int k = 0; k < 96; k++)
        agree += int'(chips[k] == range_code[(offset + k) % length]);
      if (agree == 96)
        index = offset;
    end
  endtask

  bit range_checked = 1'b0;

  // the regenerated code follows the received one at a fixed latency, so two
  // windows apart by many chips are apart by as many code positions
  task automatic check_range_code();
    int length;
    int chip_cycles;
    int first;
    int second;
    longint first_middle;
    longint second_middle;
    int advance;

    length = int'(air_cfg[4][23:0]);
    chip_cycles = int'(64'h1_0000_0000 / air_cfg[5]);
    if (length < 100 || length > 4096) begin
      error($sformatf("code length %0d outside the bench's range", length));
      return;
    end
    make_range_code(air_cfg[3][23:0], length);
    find_range_chips(length, chip_cycles, first, first_middle);
    wait_clk(20000);
    find_range_chips(length, chip_cycles, second, second_middle);
    if (first < 0 || second < 0) begin
      error($sformatf("tx_range_chip does not follow the ranging code (code positions %0d and %0d)", first, second));
      return;
    end
    advance = int'((second_middle - first_middle + chip_cycles / 2) / chip_cycles);
    if ((first + advance) % length != second)
      error($sformatf("tx_range_chip moved from code position %0d to %0d in %0d chips", first, second, advance));
    if (!tx_range_en || !tx_carrier_en)
      error($sformatf("transmit enables %0d and %0d with the loops locked", tx_carrier_en, tx_range_en));
    $display("tx_range_chip at code positions %0d and %0d, %0d chips apart", first, second, advance);
    range_checked = 1'b1;
  endtask

  // workload: the decoder is measured through the test input while the
  // demodulator runs, and then the whole chain decodes the air stream
  task automatic run_workload();
    bit ok;
    logic [31:0] decode_10;
    logic [31:0] decode_9;
    longint port_10;
    longint port_9;
    longint iteration;
    longint offset_10;
    longint offset_9;
    longint frame_cycles;
    logic [31:0] dropped;
    string rates[2];

    rates[0] = "rate1_2";
    rates[1] = "rate2_3";
    frame_cycles = 0;

    check_transmit_phase(32'h0016_3788, 32'h4000_0000, DEMOD_EN | TX_CARRIER_EN | TX_RANGE_EN, 500);
    check_transmit_phase(32'hFFE9_C878, 32'h457F_AF2A, DEMOD_EN | TX_CARRIER_EN | TX_RANGE_EN, 500);
    check_transmit_phase(32'h0123_4567, 32'h7FFF_FFFF, DEMOD_EN | TX_CARRIER_EN | TX_RANGE_EN, 500);
    check_carrier_tone(32'h0016_3740);

    air_load("stream_workload", ok);
    if (ok) begin
      air_configure(10);
      air_start(DEMOD_EN | DECODER_EN | TEST_INPUT);
    end

    // tuser[3] is not judged here, because the frame sync loses lock at the end of
    // its stream while the test input runs, and that counts as a drop
    for (int r = 0; r < 2; r++) begin
      decode_case($sformatf("decoder_%s_cap10", rates[r]), DEMOD_EN, 8'hF7, decode_10, port_10);
      decode_case($sformatf("decoder_%s_cap9", rates[r]), DEMOD_EN, 8'hF7, decode_9, port_9);
      iteration = port_10 - port_9;
      offset_10 = port_10 - longint'(decode_10[31:16]);
      offset_9 = port_9 - longint'(decode_9[31:16]);
      if (longint'(decode_10[31:16]) - longint'(decode_9[31:16]) != iteration)
        error($sformatf("%s: one iteration is %0d cycles at the ports and %0d by LAST_DECODE",
                        rates[r], iteration, longint'(decode_10[31:16]) - longint'(decode_9[31:16])));
      if (offset_10 != offset_9 || offset_10 < 1 || offset_10 > 200)
        error($sformatf("%s: commit to tlast takes %0d and %0d cycles against decode_cycles %0d and %0d",
                        rates[r], port_10, port_9, decode_10[31:16], decode_9[31:16]));
      $display("FIGURE iteration_cycles_%s %0d", rates[r], iteration);
      $display("%s: decode_cycles %0d at cap 10 and %0d at cap 9, commit write to tlast %0d and %0d",
               rates[r], decode_10[31:16], decode_9[31:16], port_10, port_9);
      if (longint'(decode_10[31:16]) > frame_cycles)
        frame_cycles = longint'(decode_10[31:16]);
    end
    $display("FIGURE frame_cycles %0d", frame_cycles);

    if (!ok)
      return;

    // the sustained stream, ten iterations a frame
    write(CTRL, 32'h0);
    write(STATUS, 32'h700);
    write(IRQ_STATUS, 32'hF);
    write(ITER_CAP, 32'd10);
    read(FRAMES_DROPPED, dropped);
    u_sink.clear_received();
    $display("FIGURE air_start_ns %0.0f", $realtime);
    air_start(DEMOD_EN | DECODER_EN | TX_CARRIER_EN | TX_RANGE_EN | (air_rate ? RATE_2_3 : 32'h0));
    fork
      begin
        wait_clk(25000);
        check_range_code();
      end
    join_none
    air_wait();
    $display("FIGURE air_end_ns %0.0f", $realtime);
    if (!range_checked)
      error("the ranging code check did not finish within the stream");
    air_check("workload", 1'b1);
    check_clean_stream("workload", dropped);
    $display("workload: %0d air frames decoded and equal to the air frames", air_decoded);
  endtask

  // ranging code streams at the register settings of reset: start delay, code present, taps,
  // length, the received chip period in units of 2^-16 samples, the edges kept after the stream,
  // and where given the start of chip 0 after the sample of the edge that sets CTRL.demod_en, in
  // units of 2^-16 samples. Without that line chip 0 starts with this sample. Two more lines can
  // give an edge after the one that sets CTRL.demod_en and the delay, in units of 2^-16 samples,
  // by which the received code moves from the sample of that edge on, both 0 for a code that does
  // not move. A tenth line can give CARRIER_FREQ, written before CTRL, and is 0 where absent.
  // tx_range_chip and tx_range_en are kept at every edge from the one that sets CTRL.demod_en.
  localparam int RANGE_DEPTH = 1 << 18;
  localparam logic [31:0] RANGE_NO_START = 32'h8000_0000;

  logic [31:0] range_file [0:9];
  bit range_chip_trace [0:RANGE_DEPTH-1];
  bit range_enable_trace [0:RANGE_DEPTH-1];
  bit range_recording = 1'b0;
  longint range_enable_edge = 0;
  longint range_read_edges[$];
  bit range_read_locked[$];

  always @(posedge clk) begin
    longint position;

    position = clk_cycles - range_enable_edge;
    if (range_recording && position >= 0 && position < RANGE_DEPTH) begin
      range_chip_trace[position] = tx_range_chip;
      range_enable_trace[position] = tx_range_en;
    end
  end

  // STATUS every 1,000 cycles to the given edge, with the edge whose register state it returns
  task automatic range_poll(input longint stop_edge);
    logic [31:0] value;
    bit failed;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    longint next;

    range_read_edges.delete();
    range_read_locked.delete();
    next = range_enable_edge + 1000;
    while (next < range_enable_edge + stop_edge) begin
      wait_until_cycle(next);
      u_apb.transfer(1'b0, STATUS, 32'h0, value, failed, aborted, setup_time, done_time);
      if (failed || aborted)
        error("STATUS read failed during a ranging code stream");
      range_read_edges.push_back(cycle_at(setup_time + 3.0 * pclk_period) + 2 - range_enable_edge);
      range_read_locked.push_back(value[1]);
      next += 1000;
    end
    wait_until_cycle(range_enable_edge + stop_edge);
  endtask

  // With the code present, tx_range_en and STATUS.code_locked must rise by the specification's
  // lock time and hold to the end of the stream. The lock time is edge RANGE_LOCK_TIME for a
  // start within half a chip and edge RANGE_STEP_LOCK_TIME where the received code moves before
  // lock. The first is held as a bound, although the specification gives it as about 66 dumps
  // and allows some data sequences a later lock. The code alone is held to RANGE_LOCK_TIME too,
  // although the specification states it for the air format only. A lock less than RANGE_TAIL
  // before the end leaves too little of the stream to judge, which is reported as a fault of the
  // stream. While locked, every transition of tx_range_chip must come RANGE_LATENCY edges after a
  // transition of the received code into the same chip, within 1/25 chip (2.5 samples at 64 a
  // chip), and no received transition may go without one. Without the code, neither tx_range_en
  // nor STATUS.code_locked may ever be set. A move of the received code before the end of the
  // 26th dump, the earliest lock, comes before lock, and lock is judged on the code as moved. A
  // later move must come at least RANGE_TAIL after the lock and six dumps before the code stops,
  // and lock is judged up to the move.
  localparam int RANGE_LATENCY = 4;
  localparam longint RANGE_DUMP = 1024;
  localparam longint RANGE_LOCK_TIME = 68000;
  localparam longint RANGE_STEP_LOCK_TIME = 123000;
  localparam longint RANGE_TAIL = 16 * RANGE_DUMP;

  // edge whose sample is the first of received chip b, with b counted on across periods from the
  // chip 0 that starts within half a chip of edge 0
  function automatic longint chip_start(input longint b, input real period, input real start);
    return longint'($ceil(real'(b) * period + start));
  endfunction

  function automatic longint code_chip(input longint b, input int length);
    return ((b % length) + length) % length;
  endfunction

  task automatic range_case(input string name);
    bit ok;
    bit present;
    int delay;
    int length;
    real period;
    real start;
    int hold;
    longint last;
    longint lock_edge;
    longint loss_edge;
    longint first_locked_read;
    longint first_unlocked_read;
    int unlocked_reads;
    int locked_edges;
    longint chip;
    longint boundary;
    longint offset;
    int lowest;
    int highest;
    int judged;
    int wrong;
    int missing;
    longint first_wrong;
    longint first_missing;
    bit matched [longint];
    bit steady;
    real moved;
    bit late_move;
    longint lock_time;
    longint judge_end;

    pulse_core_reset(3.0, 4);
    wait_pclk(30);
    for (int i = 0; i < 6; i++)
      range_file[i] = 32'hFFFF_FFFF;
    range_file[6] = RANGE_NO_START;
    range_file[7] = 32'h0;
    range_file[8] = 32'h0;
    range_file[9] = 32'h0;
    $readmemh($sformatf("tests/cases/%s.range", name), range_file);
    u_adc.load($sformatf("tests/cases/%s.adc", name));
    if (range_file[5] == 32'hFFFF_FFFF || range_file[3] > 4096 || u_adc.length < 10000
        || longint'(range_file[0]) + u_adc.length + longint'(range_file[5]) > RANGE_DEPTH) begin
      error($sformatf("%s is missing, short or too long", name));
      return;
    end
    if (range_file[6] == RANGE_NO_START)
      range_file[6] = 32'h0;
    late_move = range_file[8] != 32'h0 && longint'(range_file[7]) >= 26 * RANGE_DUMP;

    // received code start, within half a chip and only with the code
    if ((range_file[1] != 32'h1 && range_file[6] != 32'h0)
        || 2 * longint'(signed'(range_file[6])) > longint'(range_file[4])
        || -2 * longint'(signed'(range_file[6])) > longint'(range_file[4])
        || late_move && (range_file[5] == 32'h0
                         || longint'(range_file[7]) + 6 * RANGE_DUMP > longint'(range_file[0]) + u_adc.length)
        || (range_file[1] != 32'h1 && range_file[8] != 32'h0)) begin
      error($sformatf("%s: received code start 0x%08h, beyond half a chip of period 0x%08h, or moved by 0x%08h at edge %0d",
                      name, range_file[6], range_file[4], range_file[8], range_file[7]));
      return;
    end
    delay = int'(range_file[0]);
    present = range_file[1][0];
    length = int'(range_file[3]);
    period = real'(range_file[4]) / 65536.0;
    start = real'(signed'(range_file[6])) / 65536.0;
    moved = real'(signed'(range_file[8])) / 65536.0;
    hold = int'(range_file[5]);
    lock_time = range_file[8] != 32'h0 && !late_move ? RANGE_STEP_LOCK_TIME : RANGE_LOCK_TIME;
    make_range_code(range_file[2][23:0], length);
    for (int i = 0; i < RANGE_DEPTH; i++) begin
      range_chip_trace[i] = 1'b0;
      range_enable_trace[i] = 1'b0;
    end
    u_sink.clear_received();
    write(CARRIER_FREQ, range_file[9]);
    check(CARRIER_FREQ, 32'hFFFF_FFFF, range_file[9], $sformatf("%s: CARRIER_FREQ", name));

    // the enable's request is raised away from a clk edge, so that its edge is known
    range_enable_edge = clk_cycles + 1000000;
    range_recording = 1'b1;
    wait_pclk_phase(4, clk_period / 2.0);
    start_delayed(name, DEMOD_EN | DECODER_EN | TX_CARRIER_EN | TX_RANGE_EN, delay, range_enable_edge, ok);
    if (!ok) begin
      range_recording = 1'b0;
      return;
    end
    last = delay + u_adc.length;
    range_poll(last + hold);
    range_recording = 1'b0;
    write(CTRL, 32'h0);
    u_adc.stop();
    u_sink.clear_received();

    lock_edge = -1;
    loss_edge = -1;
    for (longint e = 0; e < last; e++) begin
      if (range_enable_trace[e] && lock_edge < 0)
        lock_edge = e;
      if (!range_enable_trace[e] && lock_edge >= 0 && loss_edge < 0)
        loss_edge = e;
    end

    // STATUS.code_locked against tx_range_en where that holds still around the read
    first_locked_read = -1;
    unlocked_reads = 0;
    first_unlocked_read = -1;
    foreach (range_read_edges[r]) begin
      if (range_read_edges[r] < 8 || range_read_edges[r] + 8 >= last)
        continue;
      steady = 1'b1;
      for (longint e = range_read_edges[r] - 8; e <= range_read_edges[r] + 8; e++)
        if (range_enable_trace[e] != range_enable_trace[range_read_edges[r]])
          steady = 1'b0;
      if (steady && range_read_locked[r] != range_enable_trace[range_read_edges[r]])
        error($sformatf("%s: STATUS.code_locked %0d after edge %0d, with tx_range_en %0d around it",
                        name, range_read_locked[r], range_read_edges[r], range_enable_trace[range_read_edges[r]]));
      if (range_read_locked[r] && first_locked_read < 0)
        first_locked_read = range_read_edges[r];
      if (first_locked_read >= 0 && !range_read_locked[r]) begin
        unlocked_reads++;
        if (first_unlocked_read < 0)
          first_unlocked_read = range_read_edges[r];
      end
    end
    locked_edges = 0;
    for (longint e = 0; e < last; e++)
      locked_edges += int'(range_enable_trace[e]);

    if (!present) begin
      if (first_locked_read >= 0 || lock_edge >= 0)
        error($sformatf("%s: without a ranging code, STATUS.code_locked set after edge %0d and tx_range_en high for %0d of %0d edges from edge %0d",
                        name, first_locked_read, locked_edges, last, lock_edge));
      $display("%s: tx_range_en high for %0d of %0d edges without the ranging code", name, locked_edges, last);
      return;
    end
    if (unlocked_reads > 0)
      error($sformatf("%s: STATUS.code_locked clear at %0d reads from edge %0d on, once set after edge %0d",
                      name, unlocked_reads, first_unlocked_read, first_locked_read));
    if (lock_edge > lock_time || lock_edge < 0 && last >= lock_time) begin
      error($sformatf("%s: tx_range_en high from edge %0d and STATUS.code_locked from edge %0d, expected both by edge %0d",
                      name, lock_edge, first_locked_read, lock_time));
      return;
    end
    judge_end = late_move ? longint'(range_file[7]) : last;
    if (lock_edge < 0 || lock_edge + RANGE_TAIL > judge_end) begin
      error($sformatf("%s: the stream is too short, it ends at edge %0d and the lock from edge %0d needs %0d edges after it",
                      name, judge_end, lock_edge, RANGE_TAIL));
      return;
    end
    if (first_locked_read < 0) begin
      error($sformatf("%s: tx_range_en high from edge %0d and STATUS.code_locked never set",
                      name, lock_edge));
      return;
    end
    if (loss_edge >= 0) begin
      error($sformatf("%s: tx_range_en fell at edge %0d, locked from edge %0d, and was high for %0d of %0d edges",
                      name, loss_edge, lock_edge, locked_edges, last));
      last = loss_edge;
      if (loss_edge < judge_end)
        judge_end = loss_edge;
    end
    if (!late_move)
      start += moved;

    lowest = 1 << 30;
    highest = -(1 << 30);
    judged = 0;
    wrong = 0;
    first_wrong = -1;
    for (longint e = lock_edge + 1; e < judge_end; e++) begin
      if (range_chip_trace[e] == range_chip_trace[e - 1])
        continue;
      boundary = longint'($floor((real'(e - RANGE_LATENCY) - start) / period + 0.5));
      offset = e - chip_start(boundary, period, start);
      chip = code_chip(boundary, length);
      if (range_code[chip] == range_code[(chip + length - 1) % length] || range_chip_trace[e] != range_code[chip]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = e;
        continue;
      end
      matched[boundary] = 1'b1;
      judged++;
      if (offset < lowest)
        lowest = int'(offset);
      if (offset > highest)
        highest = int'(offset);
    end
    missing = 0;
    first_missing = -1;
    for (longint b = longint'($ceil((real'(lock_edge + 96) - start) / period)); chip_start(b, period, start) + 32 < judge_end; b++) begin
      chip = code_chip(b, length);
      if (range_code[chip] != range_code[(chip + length - 1) % length] && !matched.exists(b)) begin
        missing++;
        if (first_missing < 0)
          first_missing = chip_start(b, period, start);
      end
    end
    if (judged > 0)
      $display("%s: code locked from edge %0d (STATUS from edge %0d), %0d transitions of tx_range_chip at %0d to %0d edges after the received code's",
               name, lock_edge, first_locked_read, judged, lowest, highest);
    if (wrong > 0)
      error($sformatf("%s: %0d transitions of tx_range_chip match no received transition, the first at edge %0d",
                      name, wrong, first_wrong));
    if (missing > 0)
      error($sformatf("%s: %0d transitions of the received code have none of tx_range_chip, the first at edge %0d",
                      name, missing, first_missing));
    if (judged > 0 && (2 * (highest - RANGE_LATENCY) > 5 || 2 * (RANGE_LATENCY - lowest) > 5))
      error($sformatf("%s: tx_range_chip follows the received code at %0d to %0d edges, more than 1/25 chip from %0d",
                      name, lowest, highest, RANGE_LATENCY));
    if (hold > 0)
      range_holdover(name, last, last + hold, period, late_move ? longint'(range_file[7]) : -1);
  endtask

  // When the received code stops, the arm powers and so the discriminator are 0, the proportional
  // term drops to 0 at the next dump, and the integrator keeps the rate that it has learned. The
  // local code then runs at that rate, which is judged from the drift of the transitions of
  // tx_range_chip against the half-chip grid of CODE_RATE (half a chip is exactly 32 edges at
  // reset). The learned rate must lie within half of the received code's offset from nominal,
  // since after some 60 dumps the loop has settled to about that.
  //
  // Every dump without the code fails the lock test, so the count falls from 15 and tx_range_en
  // with it at the end of the 15th such dump. While unlocked, eight dumps in a row that fail at a
  // count of 0 retard the local code by half a chip, which shows as a gap between two transitions
  // of an odd number of half chips. Dumps are 1,024 edges at reset, one half chip longer for a
  // slip.
  //
  // The count reaches 0 with the fall, or up to two dumps later where gear 3's test dropped lock
  // first, so the first slip comes 8 to 10 dumps after the fall. Gear 3's test also sends the code
  // to gear 0 at half gain, and as the prompt is never powered without the code, gear 0's dump 8
  // restarts the gears at the full gain. Where that restart comes ahead of the eighth vote, the
  // first slip comes 23 dumps after it, 32 after the fall. Gear 0 then stays at the full gain,
  // whose first 15 dumps do not vote, so every later slip comes 23 dumps and half a chip after
  // the one before.
  //
  // A move of the code after lock by more than the reach of gear 3's taps leaves the prompt
  // powered, so the count stays at 15, but no dump of gear 3 is aligned. Its test then drops lock
  // by the 18th dump after the move, which must come after the code stops. The count reaches 0 at
  // least three dumps later, so the restart at the full gain always comes first and the first
  // slip comes exactly 32 dumps after the fall.
  localparam longint RANGE_SLIP_SPACING = 23 * RANGE_DUMP + 32;

  task automatic range_holdover(input string name, input longint stream_end, input longint hold_end,
                                input real period, input longint move_edge);
    longint first;
    longint previous;
    longint gap;
    longint drift;
    real received;
    real learned;
    longint fall;
    longint earliest;
    longint latest;
    longint due;
    longint first_due;
    longint first_dumps;
    int slips;
    int expected;
    string allowed;

    allowed = move_edge < 0 ? "8 to 10 or 32" : "exactly 32";
    earliest = move_edge < 0 ? stream_end + 15 * RANGE_DUMP : stream_end;
    latest = move_edge < 0 ? stream_end + 17 * RANGE_DUMP + 64 : move_edge + 18 * RANGE_DUMP + 64;
    fall = -1;
    for (longint e = stream_end; e < hold_end && fall < 0; e++)
      if (!range_enable_trace[e])
        fall = e;
    if (fall < earliest || fall > latest)
      error($sformatf("%s: tx_range_en fell %0d edges after the code stopped, expected %0d to %0d",
                      name, fall < 0 ? -1 : fall - stream_end, earliest - stream_end, latest - stream_end));
    if (fall < 0)
      fall = hold_end;
    if (fall + 32 * RANGE_DUMP + RANGE_SLIP_SPACING + 2000 > hold_end)
      error($sformatf("%s: %0d edges after the loss of lock are too few to judge two slips",
                      name, hold_end - fall));

    first = -1;
    previous = -1;
    drift = 0;
    slips = 0;
    first_dumps = -1;
    first_due = fall + 32 * RANGE_DUMP;
    for (longint e = stream_end + 3 * RANGE_DUMP; e < hold_end; e++) begin
      if (range_chip_trace[e] == range_chip_trace[e - 1])
        continue;
      if (previous >= 0) begin
        gap = e - previous;
        drift += gap - 32 * ((gap + 16) / 32);
        if (((gap + 16) / 32) % 2 == 1) begin
          slips++;
          if (slips == 1) begin
            first_dumps = (previous - 128 - fall + RANGE_DUMP - 1) / RANGE_DUMP;
            if (first_dumps < 8)
              first_dumps = 8;
            first_due = fall + first_dumps * RANGE_DUMP;
            if (first_due > e || first_dumps != 32 && (first_dumps > 10 || move_edge >= 0))
              error($sformatf("%s: first slip of the local code between edges %0d and %0d, expected %0s dumps after the loss of lock at edge %0d",
                              name, previous, e, allowed, fall));
          end else begin
            due = first_due + (slips - 1) * RANGE_SLIP_SPACING;
            if (due > e || due + 128 < previous)
              error($sformatf("%s: slip %0d of the local code between edges %0d and %0d, expected at edge %0d",
                              name, slips, previous, e, due));
          end
        end
      end else begin
        first = e;
      end
      previous = e;
    end
    expected = 0;
    while (first_due + expected * RANGE_SLIP_SPACING + 2000 < hold_end)
      expected++;
    $display("%s: tx_range_en fell %0d edges after the code stopped, then %0d slips of half a chip%s",
             name, fall - stream_end, slips,
             slips > 0 ? $sformatf(", the first %0d dumps after the fall", first_dumps) : "");
    if (slips < expected || slips > expected + 1)
      error($sformatf("%s: %0d slips of half a chip in %0d edges after the loss of lock, expected %0d",
                      name, slips, hold_end - fall, expected));
    received = 64.0 / period - 1.0;
    learned = previous > first ? -real'(drift) / real'(previous - first) : 0.0;
    $display("%s: without the code the local code runs %0.1f ppm off CODE_RATE, %0d edges in %0d, the received code ran %0.1f ppm off",
             name, learned * 1.0e6, drift, previous - first, received * 1.0e6);
    if (previous - first < hold_end - stream_end - 6 * RANGE_DUMP || learned * received <= 0.0
        || (learned - received) * (learned - received) > 0.25 * received * received)
      error($sformatf("%s: the code DLL keeps %0.1f ppm after the code stops, where the received code ran %0.1f ppm off",
                      name, learned * 1.0e6, received * 1.0e6));
  endtask

  // turnaround: odd frequency words at a ratio of 1.5 lose half an LSB a cycle unless the whole
  // product is kept, and the others check the sign and an uneven ratio; then the code DLL on the
  // air format with the ranging code in step, late, early and moving before lock, and without it
  task automatic run_turnaround();
    check_transmit_phase(32'h0016_3789, 32'h6000_0000, 32'h0, 4096);
    check_transmit_phase(32'hFFE9_C877, 32'h6000_0000, 32'h0, 4096);
    check_transmit_phase(32'h7FFF_FFFF, 32'h6000_0000, 32'h0, 4096);
    check_transmit_phase(32'hFFE9_C879, 32'h457F_AF2A, 32'h0, 4096);
    range_case("range_tracking_0");
    range_case("range_tracking_1");
    range_case("range_late");
    range_case("range_early");
    range_case("range_moved");
    range_case("range_absent_0");
    range_case("range_absent_1");
    range_case("range_fast");
    range_case("range_slow");
    range_case("range_moved_locked");
    range_case("range_start_early");
    range_case("range_step_late");
    range_case("range_step_early");
    range_case("range_step_later");
    range_case("range_start_early_28_0");
    range_case("range_start_early_28_1");
    range_case("range_start_early_37");
    range_case("range_start_early_44");
    range_case("range_start_early_48");
    range_case("range_step_early_tuned");
  endtask

  // early_stop: in the last iteration of these frames every row reads with even parity, but a later
  // write of the same iteration changes a hard decision, so they stop early without parity_ok
  task automatic run_early_stop();
    logic [31:0] last_decode;
    longint port_cycles;

    decode_case("decoder_rate1_2_changed", 32'h0, 8'hFF, last_decode, port_cycles);
    decode_case("decoder_rate2_3_changed", 32'h0, 8'hFF, last_decode, port_cycles);
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'd0, "FRAMES_OK after the changed-decision frames");
    check(FRAMES_FAIL, 32'hFFFF_FFFF, 32'd2, "FRAMES_FAIL after the changed-decision frames");
  endtask

  // rates: every decoder case of both rates, rates alternating
  task automatic run_rates();
    string kinds[5];
    logic [31:0] last_decode;
    longint port_cycles;
    logic [31:0] status;
    string name;
    int passed;
    int failed;

    kinds = '{"early", "short_cap", "fail", "clipped", "coarse"};
    passed = 0;
    failed = 0;
    write(IRQ_ENABLE, 32'h3);
    foreach (kinds[k]) begin
      for (int r = 0; r < 2; r++) begin
        name = $sformatf("decoder_rate%s_%s", r ? "2_3" : "1_2", kinds[k]);
        decode_case(name, 32'h0, 8'hFF, last_decode, port_cycles);
        if (case_parity)
          passed++;
        else
          failed++;
        read(IRQ_STATUS, status);
        if (status[1:0] != {!case_parity, 1'b1})
          error($sformatf("%s: IRQ_STATUS 0x%08h after the frame", name, status));
        if (!irq)
          error($sformatf("%s: irq low with frame_done pending", name));
        write(IRQ_STATUS, 32'h3);
        #(1.0);
        if (irq)
          error($sformatf("%s: irq still high as the clearing write completes", name));
      end
    end
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'(passed), "FRAMES_OK");
    check(FRAMES_FAIL, 32'hFFFF_FFFF, 32'(failed), "FRAMES_FAIL");
    check(FRAMES_DROPPED, 32'hFFFF_FFFF, 32'h0, "FRAMES_DROPPED");
    check(IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing");
    check(STATUS, 32'h710, 32'h0, "STATUS after the cases");
  endtask

  // ready: random tready on single frames and on two frames back to back
  task automatic run_ready();
    logic [31:0] last_decode;
    longint port_cycles;
    int frames_before;

    u_sink.ready_mode = u_sink.READY_RANDOM;
    decode_case("decoder_rate1_2_cap9", 32'h0, 8'hFF, last_decode, port_cycles);
    decode_case("decoder_rate2_3_cap1", 32'h0, 8'hFF, last_decode, port_cycles);

    u_sink.ready_mode = u_sink.READY_LOW;
    frames_before = u_sink.frames_received;
    queue_case("decoder_rate2_3_cap1", 32'h0, 8'hFF);
    queue_case("decoder_rate2_3_cap1", 32'h0, 8'hFF);
    wait_clk(2000);
    u_sink.ready_mode = u_sink.READY_RANDOM;
    wait_frames(frames_before + 2, 40000, "two queued frames");
    u_sink.ready_mode = u_sink.READY_HIGH;
    check(FRAMES_DROPPED, 32'hFFFF_FFFF, 32'h0, "FRAMES_DROPPED");
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'd1, "FRAMES_OK");
    check(FRAMES_FAIL, 32'hFFFF_FFFF, 32'd3, "FRAMES_FAIL");
  endtask

  // stream: output stalls of 1,700 to 2,400 cycles in a continuous stream, and
  // one of 9,000, still short of the stall that fills both channel buffer slots;
  // then CTRL.test_input switched on and off while the frame sync is in lock
  task automatic run_stream();
    bit ok;
    int stalls[4];

    stalls = '{1700, 2050, 2400, 9000};
    air_load("stream_workload", ok);
    if (!ok)
      return;
    air_configure(10);
    air_start(DEMOD_EN | DECODER_EN | (air_rate ? RATE_2_3 : 32'h0));

    foreach (stalls[i]) begin
      wait_frames(u_sink.frames_received + 1, 30000, "frame before a stall");
      wait_clk(300 + 1500 * i);
      u_sink.ready_mode = u_sink.READY_LOW;
      wait_clk(stalls[i]);
      u_sink.ready_mode = u_sink.READY_HIGH;
    end

    air_wait();
    air_check("stream", 1'b1);
    check_clean_stream("stream", 32'h0);
    check(IRQ_STATUS, 32'h4, 32'h0, "stream overflow interrupt");
    $display("stream: %0d air frames decoded and equal to the air frames", air_decoded);
    test_input_switch();
  endtask

  // a write and the clk edge at which the core executes it, the third after the request's pclk edge
  task automatic timed_write(input logic [11:0] address, input logic [31:0] value, output longint core_edge);
    logic [31:0] unused;
    bit failed;
    bit aborted;
    realtime setup_time;
    realtime done_time;

    u_apb.transfer(1'b1, address, value, unused, failed, aborted, setup_time, done_time);
    if (failed || aborted)
      error($sformatf("write 0x%08h to 0x%03h ended with pslverr %0d, aborted %0d", value, address, failed, aborted));
    core_edge = cycle_at(setup_time + 3.0 * pclk_period) + 3;
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (clk_cycles < cycle)
      @(posedge clk);
  endtask

  // edges after CTRL.demod_en at which the frame sync takes data symbols 300 and 900 of each air
  // frame in lock, as air frame, first edge and last edge; the first line is the start delay that
  // they were made for
  logic [31:0] window_file [0:63];
  int window_count = 0;
  longint window_shift = 0;

  function automatic int window_frame(input int w);
    return int'(window_file[3 * w + 1]);
  endfunction

  function automatic longint window_start(input int w);
    return longint'(window_file[3 * w + 2]) + window_shift;
  endfunction

  function automatic longint window_end(input int w);
    return longint'(window_file[3 * w + 3]) + window_shift;
  endfunction

  // data symbol that the frame sync takes at an edge of window w
  function automatic int window_symbol(input int w, input longint cycle);
    return 300 + int'((cycle - window_start(w)) * 600 / (window_end(w) - window_start(w)));
  endfunction

  // CTRL.test_input is set in the middle of an air frame and cleared while the frame sync writes
  // data symbols 300 to 900 of a later one. The test frame must decode, and the frames after it must
  // be whole air frames from the one after the clear on. Neither change is a drop, so tuser[3] is
  // judged as in every stream.
  task automatic test_input_switch();
    string name;
    bit ok;
    logic [31:0] ctrl_value;
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] words[48];
    int beats;
    logic [7:0] user;
    longint first_cycle;
    longint last_cycle;
    longint set_edge;
    longint clear_edge;
    int set_frame;
    int clear_frame;
    int w;
    int found;
    int wrong;
    int best;
    int previous;
    int next;
    int frames_before;
    bit test_seen;

    name = "stream_test_switch";
    write(CTRL, 32'h0);
    write(STATUS, 32'h700);
    write(IRQ_STATUS, 32'hF);
    u_sink.clear_received();
    air_load(name, ok);
    if (!ok)
      return;
    for (int i = 0; i < 64; i++)
      window_file[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s.windows", name), window_file);
    window_count = 0;
    while (3 * window_count + 3 < 64 && window_file[3 * window_count + 3] != 32'hFFFF_FFFF)
      window_count++;
    load_case("decoder_rate1_2_cap1", ok);
    if (!ok || window_count < 4) begin
      error($sformatf("%s: %0d windows of the frame sync", name, window_count));
      return;
    end
    air_configure(1);
    read(FRAMES_DROPPED, dropped);
    ctrl_value = DEMOD_EN | DECODER_EN | TX_CARRIER_EN | TX_RANGE_EN;
    air_start(ctrl_value);
    window_shift = air_enable_edge + air_start_delay - longint'(window_file[0]);

    // frame sync in lock and one frame sent
    status = '0;
    frames_before = u_sink.frames_received;
    while (u_adc.running && !(status[3] && u_sink.frames_received > frames_before))
      read(STATUS, status);

    // test input on in the middle of the next air frame, then one whole test frame
    w = 0;
    while (w < window_count && (window_start(w) + window_end(w)) / 2 < clk_cycles + 100)
      w++;
    if (w == window_count) begin
      error($sformatf("%s: no air frame left to set CTRL.test_input in", name));
      return;
    end
    wait_until_cycle((window_start(w) + window_end(w)) / 2 - 40);
    timed_write(CTRL, ctrl_value | TEST_INPUT, set_edge);
    set_frame = window_frame(w);
    send_words(0, CHANNEL_WORDS - 1);

    // test input off near channel word 76 of the next air frame in reach
    while (w < window_count && window_start(w) + (window_end(w) - window_start(w)) * 80 / 600 < clk_cycles + 100)
      w++;
    if (w == window_count) begin
      error($sformatf("%s: no air frame left to clear CTRL.test_input in", name));
      return;
    end
    wait_until_cycle(window_start(w) + (window_end(w) - window_start(w)) * 80 / 600 - 40);
    timed_write(CTRL, ctrl_value, clear_edge);
    clear_frame = window_frame(w);
    if (clear_edge < window_start(w) || clear_edge > window_end(w))
      error($sformatf("%s: CTRL.test_input cleared at edge %0d, outside data symbols 300 to 900 of air frame %0d (edges %0d to %0d)",
                      name, clear_edge, clear_frame, window_start(w), window_end(w)));
    $display("%s: CTRL.test_input set in air frame %0d and cleared at its data symbol %0d in air frame %0d",
             name, set_frame, window_symbol(w, clear_edge), clear_frame);
    air_wait();
    check_clean_stream(name, dropped);

    // air frames before the set in order, the test frame, then every air frame after the clear
    test_seen = 1'b0;
    previous = -1;
    next = clear_frame + 1;
    while (u_sink.frames_waiting() > 0) begin
      u_sink.pop_frame(words, beats, user, first_cycle, last_cycle);
      wrong = 0;
      for (int i = 0; i < case_beats; i++)
        wrong += $countones(words[i] ^ case_words[i]);
      if (!test_seen && beats == case_beats && wrong == 0) begin
        test_seen = 1'b1;
        if (user[7:4] != 4'(case_iterations) || user[2] != case_parity || user[1])
          error($sformatf("%s: test frame with tuser 0x%02h, expected 0x%02h", name, user, case_user()));
        check_drop_flag(name, -1, user, first_cycle);
        $display("%s: test frame out at cycle %0d, tuser 0x%02h", name, last_cycle, user);
        continue;
      end
      found = -1;
      best = 1 << 30;
      for (int f = 0; f < air_frames && found < 0 && beats == air_beats; f++) begin
        wrong = 0;
        for (int i = 0; i < air_beats; i++)
          wrong += $countones(words[i] ^ air_bits[f * air_beats + i]);
        if (f == next && wrong < best)
          best = wrong;
        if (wrong == 0)
          found = f;
      end
      if (!test_seen) begin
        if (!user[2] || found <= previous || found >= set_frame)
          error($sformatf("%s: frame ending at cycle %0d before the test frame is air frame %0d with tuser 0x%02h, expected one of air frames %0d to %0d",
                          name, last_cycle, found, user, previous + 1, set_frame - 1));
        previous = found;
      end else begin
        if (!user[2] || found != next)
          error($sformatf("%s: frame ending at cycle %0d after the test frame has tuser 0x%02h and is air frame %0d, expected air frame %0d (%0d bits differ from it)",
                          name, last_cycle, user, found, next, best));
        next++;
      end
      check_drop_flag(name, found, user, first_cycle);
      $display("%s: air frame %0d out at cycle %0d, tuser 0x%02h", name, found, last_cycle, user);
    end
    if (!test_seen)
      error($sformatf("%s: the test frame did not come out", name));
    if (next < air_frames)
      error($sformatf("%s: %0d frames came out after the test frame, expected air frames %0d to %0d",
                      name, next - clear_frame - 1, clear_frame + 1, air_frames - 1));
  endtask

  // the test input is not clamped, so an LLR of -32 written there is decoded as it stands
  task automatic unclamped_test_frame();
    bit ok;
    int frames_before;
    logic [31:0] last_decode;

    pulse_core_reset(3.0, 4);
    wait_pclk(30);
    load_case("decoder_rate1_2_unclamped", ok);
    if (!ok)
      return;
    u_sink.clear_received();
    frames_before = u_sink.frames_received;
    write(ITER_CAP, 32'd10);
    write(CTRL, DECODER_EN | TEST_INPUT);
    u_sink.check_data = 1'b1;
    u_sink.expect_frame(case_words, case_beats, case_user(), 8'hFF);
    send_words(0, CHANNEL_WORDS - 1);
    wait_frames(frames_before + 1, 40000, "decoder_rate1_2_unclamped");
    read(LAST_DECODE, last_decode);
    check_decode("decoder_rate1_2_unclamped", last_decode, case_iterations, case_parity, case_rate);
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'(case_parity), "FRAMES_OK after the frame with an LLR of -32");
  endtask

  // clipped: high-level streams locking at each of the four phase ambiguities, then a test frame
  // holding an LLR of -32
  task automatic run_clipped();
    bit ok;
    string name;
    logic [31:0] dropped;

    for (int k = 0; k < 4; k++) begin
      name = $sformatf("stream_clipped_k%0d", k);
      write(CTRL, 32'h0);
      write(STATUS, 32'h700);
      write(IRQ_STATUS, 32'hF);
      read(FRAMES_DROPPED, dropped);
      u_sink.clear_received();
        air_load(name, ok);
      if (!ok)
        continue;
      air_configure(10);
      air_start(DEMOD_EN | DECODER_EN | EARLY_STOP | (air_rate ? RATE_2_3 : 32'h0));
      air_wait();
      air_check(name, 1'b1);
      check_clean_stream(name, dropped);
      $display("%s: %0d air frames decoded and equal to the air frames", name, air_decoded);
    end
    unclamped_test_frame();
  endtask

  // register file: reset values, field widths, read-only, write-only and unused addresses
  task automatic check_registers();
    logic [11:0] addresses[16];
    logic [31:0] resets[16];
    logic [31:0] fields[16];
    logic [11:0] unused[12];

    unused = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h058, 12'h05C, 12'h07C, 12'h080, 12'h100, 12'h454,
               12'h800, 12'hFFC};
    addresses = '{ID, CTRL, ITER_CAP, STATUS, IRQ_STATUS, IRQ_ENABLE, CARRIER_FREQ, CARRIER_GAIN,
                  TURNAROUND, CODE_POLY, CODE_LENGTH, CODE_RATE, CODE_GAIN, SYMBOL_RATE, SYMBOL_GAIN, SYNC_CTRL};
    resets = '{ID_VALUE, 32'h0, 32'hA, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0009_060E,
               32'h4000_0000, 32'h0000_0204, 32'h0000_03FF, 32'h0400_0000, 32'h0004_0003, 32'h01F7_7777,
               32'h0006_0005, 32'h0000_0112};
    fields = '{32'h0, 32'h7F, 32'h0, 32'h0, 32'h0, 32'hF, 32'hFFFF_FFFF, 32'h000F_1F1F,
               32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'hFFFF_FFFF, 32'h000F_1F1F, 32'hFFFF_FFFF,
               32'h000F_1F1F, 32'h0000_0337};

    foreach (addresses[i])
      check(addresses[i], 32'hFFFF_FFFF, resets[i], $sformatf("reset value of 0x%03h", addresses[i]));
    check(MARKER, 32'hFFFF_FFFF, MARKER_DEFAULT, "reset value of MARKER");

    // writable fields take all ones and read back masked; the others ignore the write
    foreach (addresses[i]) begin
      if (fields[i] == 32'h0 || addresses[i] == CTRL)
        continue;
      write(addresses[i], 32'hFFFF_FFFF);
      check(addresses[i], 32'hFFFF_FFFF, fields[i], $sformatf("0x%03h after writing all ones", addresses[i]));
      write(addresses[i], resets[i]);
    end
    write(CTRL, 32'hFFFF_FFA0);
    check(CTRL, 32'hFFFF_FFFF, 32'h20, "CTRL after writing 0xFFFFFFA0");
    write(CTRL, 32'h0);
    write(MARKER, 32'hFFFF_FFFF);
    check(MARKER, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "MARKER after writing all ones");

    // paddr[1:0] is ignored
    write(MARKER | 12'h3, 32'h8765_4321);
    check(MARKER | 12'h2, 32'hFFFF_FFFF, 32'h8765_4321, "MARKER through paddr[1:0] = 3 and 2");
    write(MARKER, MARKER_DEFAULT);

    // read-only, write-only and unused addresses
    write(ID, 32'h0);
    check(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write(CARRIER_NOW, 32'h5555_5555);
    check(CARRIER_NOW, 32'hFFFF_FFFF, 32'h0, "CARRIER_NOW after a write");
    write(FRAMES_OK, 32'h5555_5555);
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'h0, "FRAMES_OK after a write");
    write(LAST_DECODE, 32'h5555_5555);
    check(LAST_DECODE, 32'hFFFF_FFFF, 32'h0, "LAST_DECODE after a write");
    write(TEST_LLR_LO, 32'h3FFF_FFFF);
    check(TEST_LLR_LO, 32'hFFFF_FFFF, 32'h0, "TEST_LLR_LO read");
    check(TEST_LLR_HI, 32'hFFFF_FFFF, 32'h0, "TEST_LLR_HI read");
    check(TEST_ABORT, 32'hFFFF_FFFF, 32'h0, "TEST_ABORT read");
    foreach (unused[i]) begin
      write(unused[i], 32'hFFFF_FFFF);
      check(unused[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unused address 0x%03h", unused[i]));
    end
    check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes to unused addresses");
    check(ITER_CAP, 32'hFFFF_FFFF, 32'hA, "ITER_CAP after writes to unused addresses");
    check(MARKER, 32'hFFFF_FFFF, MARKER_DEFAULT, "MARKER after writes to unused addresses");
    check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the register checks");
  endtask

  // a partial test frame is discarded by TEST_ABORT and by a change of CTRL.test_input,
  // and a frame waits while CTRL.decoder_en is clear
  task automatic check_partial_frames();
    logic [31:0] value;
    bit ok;
    int frames_before;

    load_case("decoder_rate2_3_cap1", ok);
    if (!ok)
      return;
    frames_before = u_sink.frames_received;
    write(ITER_CAP, 32'(case_cap));
    write(CTRL, TEST_INPUT | RATE_2_3);
    send_words(0, 99);
    write(TEST_ABORT, 32'h1);
    send_words(0, 49);
    write(CTRL, RATE_2_3);
    send_words(50, 59);
    write(CTRL, TEST_INPUT | RATE_2_3);
    send_words(0, 139);
    write(CTRL, RATE_2_3);
    write(CTRL, TEST_INPUT | RATE_2_3);
    u_sink.check_data = 1'b1;
    u_sink.expect_frame(case_words, case_beats, case_user(), 8'hFF);
    send_words(0, CHANNEL_WORDS - 1);
    wait_clk(3000);
    if (u_sink.frames_received != frames_before)
      error("a frame came out while CTRL.decoder_en was clear");
    read(STATUS, value);
    if (value[4])
      error("decoder_busy while CTRL.decoder_en was clear");
    write(CTRL, TEST_INPUT | RATE_2_3 | DECODER_EN);
    wait_frames(frames_before + 1, 20000, "frame after partial frames");
    wait_clk(200);
    if (u_sink.frames_received != frames_before + 1)
      error($sformatf("%0d frames after partial frames, expected one", u_sink.frames_received - frames_before));
    check(FRAMES_DROPPED, 32'hFFFF_FFFF, 32'h0, "FRAMES_DROPPED after partial frames");
    check(STATUS, 32'h700, 32'h0, "STATUS after partial frames");
  endtask

  // errors: iteration cap, a rate change, overflow, and faults on the air
  task automatic run_errors();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] words[48];
    int beats;
    logic [7:0] user;
    longint first_cycle;
    longint last_cycle;
    int frames_before;
    int dropped_at;
    bit ok;
    bit locked_before;
    logic [3:0] bad_caps[4];

    check_registers();
    check_partial_frames();

    // cap outside 1 to 10
    write(ITER_CAP, 32'd7);
    bad_caps = '{4'd0, 4'd11, 4'd15, 4'd12};
    foreach (bad_caps[i]) begin
      write(ITER_CAP, 32'(bad_caps[i]));
      check(ITER_CAP, 32'hF, 32'd7, $sformatf("ITER_CAP after writing %0d", bad_caps[i]));
      check(STATUS, 32'h200, 32'h200, $sformatf("cap_error after writing %0d", bad_caps[i]));
      write(STATUS, 32'h200);
      check(STATUS, 32'h200, 32'h0, "cap_error after clearing");
    end
    write(ITER_CAP, 32'h17);
    check(ITER_CAP, 32'hFFFF_FFFF, 32'd7, "ITER_CAP after writing 0x17");
    write(ITER_CAP, 32'd1);
    check(ITER_CAP, 32'hF, 32'd1, "ITER_CAP 1");
    write(ITER_CAP, 32'd10);
    check(ITER_CAP, 32'hF, 32'd10, "ITER_CAP 10");
    check(STATUS, 32'h200, 32'h0, "cap_error after legal caps");
    write(STATUS, 32'h200);

    // a rate and cap written while a frame decodes apply from the next frame
    frames_before = u_sink.frames_received;
    queue_case("decoder_rate1_2_cap10", 32'h0, 8'hFF);
    wait_clk(300);
    write(CTRL, DECODER_EN | TEST_INPUT | RATE_2_3 | EARLY_STOP);
    write(ITER_CAP, 32'd1);
    wait_frames(frames_before + 1, 40000, "frame across a rate change");
    frames_before = u_sink.frames_received;
    queue_case("decoder_rate2_3_cap1", 32'h0, 8'hFF);
    wait_frames(frames_before + 1, 40000, "frame after a rate change");
    read(LAST_DECODE, value);
    check_decode("rate 2/3 after 1/2", value, 1, 1'b0, 1'b1);

    // overflow: the output is stalled, so frames queue until one finds both slots taken
    u_sink.ready_mode = u_sink.READY_LOW;
    u_sink.clear_received();
    dropped_at = -1;
    for (int n = 0; n < 5 && dropped_at < 0; n++) begin
      queue_case("decoder_rate1_2_cap1", 32'h0, 8'hF7);
      wait_clk(400);
      read(STATUS, status);
      if (status[8])
        dropped_at = n;
    end
    if (dropped_at != 3)
      error($sformatf("overflow: frame %0d was dropped, expected frame 3 behind one sent and two waiting", dropped_at));
    // the dropped frame is the last one queued
    if (dropped_at > 0) begin
      for (int i = 0; i < 36; i++)
        void'(u_sink.expect_words.pop_back());
      void'(u_sink.expect_beats.pop_back());
      void'(u_sink.expect_user.pop_back());
      void'(u_sink.expect_mask.pop_back());
    end
    check(FRAMES_DROPPED, 32'hFFFF_FFFF, 32'd1, "FRAMES_DROPPED after the overflow");
    check(IRQ_STATUS, 32'h4, 32'h4, "overflow interrupt");
    frames_before = u_sink.frames_received;
    u_sink.ready_mode = u_sink.READY_HIGH;
    wait_frames(frames_before + dropped_at, 40000, "frames queued before the overflow");
    for (int f = 0; f < dropped_at && u_sink.frames_waiting() > 0; f++) begin
      u_sink.pop_frame(words, beats, user, first_cycle, last_cycle);
      if (user[3] != (f == 1))
        error($sformatf("overflow: tuser[3] %0d on frame %0d sent after the drop", user[3], f));
    end
    check(STATUS, 32'h100, 32'h100, "STATUS.overflow");
    write(STATUS, 32'h100);
    check(STATUS, 32'h100, 32'h0, "STATUS.overflow after clearing");
    write(IRQ_STATUS, 32'h4);

    // a marker with four bit errors ends lock, and the next marker brings it back
    air_fault("stream_marker_error", 1'b1, 1'b0, locked_before);

    // a false marker found while searching, and a true marker missed inside the false frame
    air_fault("stream_false_marker", 1'b1, 1'b1, locked_before);

    // the signal drops out inside a frame
    air_fault("stream_dropout", 1'b0, 1'b0, locked_before);
    if (!locked_before)
      error("dropout: the frame sync was not in lock before the dropout, so loss of lock was not tested");

    // the symbol lock test close to its thresholds
    symbol_lock_margin("symbol_lock_margin");
  endtask

  // STATUS.symbol_locked at every poll of a stream, against the edges at which it changes, counted
  // from the edge that sets CTRL.demod_en. The start delay is the first line of the file.
  logic [31:0] lock_file [0:255];
  int lock_change_count = 0;
  longint lock_enable_edge = -1;
  int lock_reads = 0;

  // The request rises at the third pclk edge after the setup edge, and the core takes the read data
  // at the third clk edge after that, from the registers as they were after the edge before.
  task automatic read_symbol_lock();
    logic [31:0] value;
    bit failed;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    realtime request_time;
    longint lock_edge;
    bit expected;

    u_apb.transfer(1'b0, STATUS, 32'h0, value, failed, aborted, setup_time, done_time);
    request_time = setup_time + 3.0 * pclk_period;
    if (failed || aborted || cycle_at(request_time - 0.2) != cycle_at(request_time + 0.2)) begin
      error($sformatf("symbol lock: STATUS read at %0.3f ns cannot be placed on a clk edge", setup_time));
      return;
    end
    lock_edge = cycle_at(request_time) + 2 - lock_enable_edge;
    expected = 1'b0;
    for (int i = 1; i <= lock_change_count; i++)
      if (lock_edge >= longint'(lock_file[i]))
        expected = !expected;
    if (value[2] != expected)
      error($sformatf("symbol lock: STATUS.symbol_locked %0d after edge %0d, expected %0d", value[2], lock_edge, expected));
    lock_reads++;
  endtask

  // the first sample is taken a fixed number of edges after demod_en, whatever the clock phase
  task automatic start_delayed(input string name, input logic [31:0] ctrl_value, input int delay,
                               output longint enable_edge, output bit ok);
    logic [31:0] unused;
    bit failed;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    realtime request_time;
    longint start_edge;

    u_apb.transfer(1'b1, CTRL, ctrl_value, unused, failed, aborted, setup_time, done_time);
    request_time = setup_time + 3.0 * pclk_period;
    enable_edge = cycle_at(request_time) + 3;
    start_edge = enable_edge + delay - 2;
    ok = !(failed || aborted || cycle_at(request_time - 0.2) != cycle_at(request_time + 0.2)
           || cycle_at($realtime) > start_edge);
    if (!ok) begin
      error($sformatf("%s: the stream cannot start %0d edges after CTRL.demod_en", name, delay));
      return;
    end
    while (cycle_at($realtime) < start_edge)
      @(negedge clk);
    u_adc.start();
  endtask

  task automatic symbol_lock_margin(input string name);
    bit ok;

    write(CTRL, 32'h0);
    for (int i = 0; i < 14; i++)
      air_cfg[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 256; i++)
      lock_file[i] = 32'hFFFF_FFFF;
    $readmemh($sformatf("tests/cases/%s.cfg", name), air_cfg);
    $readmemh($sformatf("tests/cases/%s.lock", name), lock_file);
    u_adc.load($sformatf("tests/cases/%s.adc", name));
    lock_change_count = 0;
    while (lock_change_count < 255 && lock_file[lock_change_count + 1] != 32'hFFFF_FFFF)
      lock_change_count++;
    if (air_cfg[13] == 32'hFFFF_FFFF || lock_change_count == 0 || u_adc.length < 1000) begin
      error($sformatf("%s is missing or short", name));
      return;
    end
    air_configure(10);
    start_delayed(name, DEMOD_EN, int'(lock_file[0]), lock_enable_edge, ok);
    if (!ok)
      return;

    lock_reads = 0;
    while (u_adc.running)
      read_symbol_lock();
    write(CTRL, 32'h0);
    if (lock_reads < 100)
      error($sformatf("%s: STATUS.symbol_locked compared at only %0d reads", name, lock_reads));
    $display("%s: STATUS.symbol_locked compared at %0d reads, %0d changes", name, lock_reads, lock_change_count);
  endtask

  // a stream with a fault; a lock seen before sample 13,189 is reported
  task automatic air_fault(input string name, input bit loss_expected, input bit failed_known,
                           output bit locked_before);
    bit ok;
    int dropped_before;
    logic [31:0] status;
    logic [31:0] value;

    locked_before = 1'b0;
    write(CTRL, 32'h0);
    write(STATUS, 32'h700);
    write(IRQ_STATUS, 32'hF);
    u_sink.clear_received();
    read(FRAMES_DROPPED, value);
    dropped_before = int'(value);
    air_load(name, ok);
    if (!ok)
      return;
    if (failed_known)
      air_load_fail(name);
    air_configure(10);
    air_start(DEMOD_EN | DECODER_EN | EARLY_STOP | (air_rate ? RATE_2_3 : 32'h0));
    while (u_adc.index < 13189 && u_adc.running) begin
      read(STATUS, status);
      if (status[3])
        locked_before = 1'b1;
      poll_drops();
    end
    air_wait();
    air_check(name, 1'b1);
    if (air_fail_pending)
      error($sformatf("%s: no frame failed, so the expected failed frame was not compared", name));

    // judged on the state before the loss of lock at the end of the stream
    status = air_status_before_end;
    value = air_dropped_before_end;
    if (loss_expected || locked_before) begin
      if (!status[10])
        error($sformatf("%s: STATUS.frame_lost not set", name));
      if (int'(value) <= dropped_before)
        error($sformatf("%s: FRAMES_DROPPED stays at %0d", name, value));
      if (!air_irq_before_end[3])
        error($sformatf("%s: IRQ_STATUS.frame_lost not set", name));
    end
    if (status[10] != (int'(value) > dropped_before))
      error($sformatf("%s: STATUS.frame_lost %0d but FRAMES_DROPPED went from %0d to %0d",
                      name, status[10], dropped_before, value));
    $display("%s: %0d air frames decoded, FRAMES_DROPPED %0d, STATUS 0x%08h", name, air_decoded, value, status);
  endtask

  // resets: each reset alone in mid-traffic, rst_n pulses across APB transfers
  // and stalled beats, and an access in the first cycle after each reset
  localparam logic [31:0] MARKER_BEFORE = 32'h5A5A_0F0F;
  localparam logic [31:0] MARKER_WRITTEN = 32'h0123_4567;

  realtime core_reset_fall = -1.0e9;
  realtime core_reset_rise = -1.0e9;

  always @(negedge rst_n)
    core_reset_fall = $realtime;

  always @(posedge rst_n)
    core_reset_rise = $realtime;

  task automatic pulse_core_reset(input real delay_ns, input int cycles);
    #(delay_ns);
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  // times of the last core reset, taken as still to come while it is in progress
  function automatic realtime internal_reset_time();
    return core_reset_assert < core_reset_fall ? 1.0e18 : core_reset_assert;
  endfunction

  function automatic realtime reset_rise_time();
    return core_reset_rise < core_reset_fall ? 1.0e18 : core_reset_rise;
  endfunction

  // outcome of one transfer that a core reset may have met. It must fail when the internal core reset
  // asserted before its response edge, and may fail from the fall of rst_n on.
  task automatic judge_transfer(input string what, input bit is_write, input realtime setup_time,
                                input realtime done_time, input bit error_flag, output bit must_fail,
                                output bit may_fail);
    realtime response_edge;

    // the bridge answers from its two-flop copy of the core reset flag, so a core reset in the last
    // two pclk cycles before the response may meet a transfer that completes normally
    response_edge = done_time - pclk_period;
    must_fail = internal_reset_time() < response_edge - 2 * pclk_period && reset_rise_time() > setup_time - pclk_period;
    may_fail = (internal_reset_time() < response_edge && reset_rise_time() > setup_time - pclk_period)
               || reset_rise_time() > setup_time - 16 * pclk_period || core_reset_fall >= response_edge;
    if (must_fail && !error_flag)
      error($sformatf("%s: no pslverr although rst_n was low from %0.3f to %0.3f ns, transfer %0.3f to %0.3f ns",
                      what, core_reset_fall, core_reset_rise, setup_time, done_time));
    if (!may_fail && error_flag)
      error($sformatf("%s: pslverr although rst_n rose at %0.3f ns, transfer %0.3f to %0.3f ns",
                      what, core_reset_rise, setup_time, done_time));
  endtask

  // waits for a pclk edge that is followed, edges_ahead pclk edges later, by one that comes phase_ns
  // after a clk edge
  task automatic wait_pclk_phase(input int edges_ahead, input real phase_ns);
    real phase;

    for (int i = 0; i < 4000; i++) begin
      @(posedge pclk);
      phase = $realtime - last_clk_edge;
      repeat (edges_ahead)
        phase = next_phase(phase);
      if (phase > phase_ns - 0.05 && phase < phase_ns + 0.05)
        return;
    end
    error($sformatf("no pclk edge %0.2f ns after a clk edge within 4,000 pclk cycles", phase_ns));
  endtask

  task automatic reset_trial(input bit is_write, input int length, input real delay_ns, input string what);
    reset_trial_timed(is_write, length * clk_period, delay_ns, -1, 0.0, what);
  endtask

  // one transfer of MARKER met by an rst_n pulse of low_ns that starts delay_ns after the pclk edge
  // before its setup edge, then the transfer that follows at once. With anchor_edges of 0 or more, the
  // pclk edge anchor_edges after the setup edge comes clk_phase_ns after a clk edge.
  task automatic reset_trial_timed(input bit is_write, input real low_ns, input real delay_ns,
                                   input int anchor_edges, input real clk_phase_ns, input string what);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] expected;
    bit error_flag;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    bit must_fail;
    bit may_fail;
    bit follow_error;
    bit follow_aborted;
    logic [31:0] follow_data;
    realtime follow_setup;
    realtime follow_done;
    realtime anchor;
    realtime clk_before;

    write(MARKER, MARKER_BEFORE);
    if (anchor_edges < 0) begin
      @(posedge pclk);
    end else begin
      wait_pclk(6);
      wait_pclk_phase(anchor_edges + 1, clk_phase_ns);
    end
    fork
      u_apb.transfer(is_write, MARKER, MARKER_WRITTEN, rdata, error_flag, aborted, setup_time, done_time);
      begin
        #(delay_ns);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
      end
    join
    if (is_write)
      u_apb.transfer(1'b1, ITER_CAP, 32'd5, follow_data, follow_error, follow_aborted, follow_setup, follow_done);
    else
      u_apb.transfer(1'b0, ID, 32'h0, follow_data, follow_error, follow_aborted, follow_setup, follow_done);
    wait_pclk(20);

    if (aborted || follow_aborted) begin
      error($sformatf("%s: a transfer got no response", what));
      return;
    end

    judge_transfer(what, is_write, setup_time, done_time, error_flag, must_fail, may_fail);
    if (anchor_edges >= 0) begin
      anchor = setup_time + anchor_edges * pclk_period;
      clk_before = -1.0;
      foreach (clk_edge_times[i])
        if (clk_edge_times[i] < anchor)
          clk_before = clk_edge_times[i];
      $display("%s: setup edge %0.3f ns, pclk edge %0.3f ns with clk %0.3f ns earlier, rst_n low %0.3f to %0.3f ns, pready sampled %0.3f ns, pslverr %0d",
               what, setup_time, anchor, anchor - clk_before, core_reset_fall, core_reset_rise, done_time, error_flag);
    end

    // a transfer with pslverr has no effect. one without it that was set up before the internal core
    // reset was executed before that reset, because the core executes nothing from its reset until
    // the bridge has cleared the flag, which waits for the transfer to end.
    read(MARKER, value);
    if (is_write) begin
      if (error_flag || internal_reset_time() > setup_time)
        expected = MARKER_DEFAULT;
      else
        expected = MARKER_WRITTEN;
      if (value != expected)
        error($sformatf("%s: pslverr %0d and MARKER 0x%08h after it, expected 0x%08h",
                        what, error_flag, value, expected));
    end else if (!error_flag) begin
      expected = internal_reset_time() > setup_time ? MARKER_BEFORE : MARKER_DEFAULT;
      if (rdata != expected)
        error($sformatf("%s: read 0x%08h without pslverr, expected 0x%08h", what, rdata, expected));
    end

    judge_transfer({what, ", next transfer"}, is_write, follow_setup, follow_done, follow_error, must_fail,
                   may_fail);
    if (is_write) begin
      read(ITER_CAP, value);
      expected = follow_error ? 32'd10 : 32'd5;
      if (value != expected)
        error($sformatf("%s: next write pslverr %0d and ITER_CAP %0d after it", what, follow_error, value));
    end else if (follow_error ? follow_data != 32'h0 : follow_data != ID_VALUE) begin
      error($sformatf("%s: next read gave 0x%08h with pslverr %0d", what, follow_data, follow_error));
    end
  endtask

  // rst_n falls from 18 ns before the setup edge to 200 ns after it; each
  // length shifts the phases, so that together they probe every 1.1 ns
  task automatic reset_sweep(input bit is_write);
    for (int length = 1; length <= 12; length++)
      for (int phase = 0; phase < 16; phase++)
        reset_trial(is_write, length, 2.0 + phase * 13.7 + length * 1.13,
                    $sformatf("%s with a %0d-cycle rst_n at phase %0d", is_write ? "write" : "read", length, phase));
  endtask

  // rst_n falls in the last 80 ns before an undisturbed transfer would end
  task automatic reset_late_sweep(input bit is_write);
    logic [31:0] rdata;
    bit error_flag;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    real duration;

    for (int step = 0; step < 48; step++) begin
      @(posedge pclk);
      u_apb.transfer(is_write, MARKER, MARKER_BEFORE, rdata, error_flag, aborted, setup_time, done_time);
      duration = done_time - setup_time;
      reset_trial(is_write, 1 + step % 3, pclk_period + duration - 75.0 + step * 1.7,
                  $sformatf("%s with rst_n %0.1f ns before its expected end", is_write ? "write" : "read",
                            75.0 - step * 1.7));
    end
  endtask

  // a frame stalled at a given beat is cut by a core reset
  task automatic reset_stalled_beat(input int beat, input int length, input real delay_ns);
    int cut_before;
    int taken_before;

    cut_before = u_sink.frames_cut;
    taken_before = u_sink.beats_taken;
    u_sink.ready_credit = beat;
    u_sink.ready_mode = u_sink.READY_COUNT;
    queue_case("decoder_rate1_2_cap1", 32'h0, 8'hFF);
    while (!(m_axis_tvalid && u_sink.beats_taken - taken_before == beat))
      @(posedge clk);
    wait_clk(5);
    pulse_core_reset(delay_ns, length);
    wait_pclk(20);
    if (beat > 0 && u_sink.frames_cut != cut_before + 1)
      error($sformatf("stalled beat %0d: the frame was not cut", beat));
    u_sink.clear_expected();
    u_sink.ready_mode = u_sink.READY_HIGH;
  endtask

  // the last beat of a frame is taken at the clk edge 3 ns after rst_n falls, so it arrives whole
  // and completes the frame
  task automatic reset_last_beat();
    int frames_before;
    int cut_before;

    frames_before = u_sink.frames_received;
    cut_before = u_sink.frames_cut;
    u_sink.ready_credit = 35;
    u_sink.ready_mode = u_sink.READY_COUNT;
    queue_case("decoder_rate1_2_cap1", 32'h0, 8'hFF);
    while (!(m_axis_tvalid && m_axis_tlast))
      @(posedge clk);
    wait_clk(5);

    // ready rises at the next edge and the beat is taken at the one after
    #(1.0);
    u_sink.ready_credit = 1;
    #(2.0 * clk_period - 4.0);
    rst_n = 1'b0;
    #(6 * clk_period);
    rst_n = 1'b1;
    wait_pclk(20);
    if (u_sink.frames_received != frames_before + 1 || u_sink.frames_cut != cut_before)
      error($sformatf("last beat taken 3 ns after rst_n fell: %0d frames received and %0d cut, expected 1 and 0",
                      u_sink.frames_received - frames_before, u_sink.frames_cut - cut_before));
    u_sink.clear_expected();
    u_sink.ready_mode = u_sink.READY_HIGH;
  endtask

  // rst_n falls 3 ns before a clk edge while beats flow with ready high; the beats taken before the
  // port clears are checked against the frame, and the frame is cut
  task automatic reset_running_frame(input int beat, input real low_ns);
    int cut_before;
    int taken_before;

    cut_before = u_sink.frames_cut;
    taken_before = u_sink.beats_taken;
    u_sink.ready_mode = u_sink.READY_HIGH;
    queue_case("decoder_rate1_2_cap1", 32'h0, 8'hFF);
    while (u_sink.beats_taken - taken_before < beat)
      @(posedge clk);
    #(clk_period - 3.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    wait_pclk(20);
    if (u_sink.frames_cut != cut_before + 1)
      error($sformatf("running frame reset after beat %0d: the frame was not cut", beat));
    $display("running frame reset after beat %0d, rst_n low %0.1f ns: %0d beats taken", beat, low_ns,
             u_sink.beats_taken - taken_before);
    u_sink.clear_expected();
  endtask

  task automatic run_reset_beat();
    reset_last_beat();
    frame_after_reset("frame after the last-beat reset");
    reset_running_frame(10, 6 * clk_period);
    reset_running_frame(20, 2.0);
    frame_after_reset("frame after the running-frame resets");
  endtask

  // short core resets on two timelines, each also run at other phases of clk against pclk. The write
  // has rst_n low from 0 to 8.5 ns, a clk edge at 9 ns and pclk edges at 10, 30 and 50 ns. Its access
  // phase is sampled at 10 ns and its request rises at 30 ns, while the core reset flag is still in
  // its synchronizer. The read's request rises one ns before a clk edge, so its acknowledge passes
  // the pclk edges at -10 and 10 ns, and rst_n falls at 12 ns.
  task automatic run_short_reset();
    real phase;

    u_apb.check_waits = 1'b0;
    reset_trial_timed(1'b1, 8.5, 50.0, 2, 1.0, "write on the short-reset timeline");
    reset_trial_timed(1'b0, 8.5, 122.0, 3, clk_period - 1.0, "read on the short-reset timeline");
    for (int k = 0; k < 16; k++) begin
      phase = 0.2 + k * clk_period / 16.0;
      reset_trial_timed(1'b1, 8.5, 50.0, 2, phase, $sformatf("write with a clk edge %0.2f ns before pclk", phase));
      reset_trial_timed(1'b0, 8.5, 122.0, 3, phase, $sformatf("read with a clk edge %0.2f ns before pclk", phase));
    end
    u_apb.check_waits = 1'b1;
  endtask

  task automatic frame_after_reset(input string what);
    int frames_before;

    frames_before = u_sink.frames_received;
    queue_case("decoder_rate1_2_cap1", 32'h0, 8'hFF);
    wait_frames(frames_before + 1, 40000, what);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error_flag;
    bit aborted;
    realtime setup_time;
    realtime done_time;
    int frames_before;
    bit reading;
    int read_errors;
    bit must_fail;
    bit may_fail;

    // core reset alone, in the middle of a frame, with APB reads running
    write(MARKER, MARKER_BEFORE);
    write(IRQ_ENABLE, 32'h1);
    frame_after_reset("frame for the interrupt");
    wait_pclk(6);
    if (!irq)
      error("irq low with frame_done pending");
    u_sink.ready_mode = u_sink.READY_RANDOM;
    queue_case("decoder_rate2_3_early", 32'h0, 8'hFF);
    while (u_sink.beats_taken < 36 + 10)
      @(posedge clk);
    u_apb.check_waits = 1'b0;
    reading = 1'b1;
    read_errors = 0;
    fork
      while (reading) begin
        u_apb.transfer(1'b0, ID, 32'h0, rdata, error_flag, aborted, setup_time, done_time);
        if (aborted || (error_flag ? rdata != 32'h0 : rdata != ID_VALUE))
          error($sformatf("ID read around a core reset gave 0x%08h with pslverr %0d", rdata, error_flag));
        judge_transfer("ID read around a core reset", 1'b0, setup_time, done_time, error_flag, must_fail, may_fail);
        if (error_flag)
          read_errors++;
      end
      begin
        wait_pclk(3);
        pulse_core_reset(7.0, 6);
        wait_pclk(30);
        reading = 1'b0;
      end
    join
    u_apb.check_waits = 1'b1;
    if (read_errors == 0)
      error("no ID read met the core reset");
    if (u_sink.frames_cut != 1)
      error($sformatf("core reset in mid-frame: %0d frames cut", u_sink.frames_cut));
    u_sink.clear_expected();
    u_sink.ready_mode = u_sink.READY_HIGH;
    check(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after core reset");
    check(ITER_CAP, 32'hFFFF_FFFF, 32'd10, "ITER_CAP after core reset");
    check(MARKER, 32'hFFFF_FFFF, MARKER_DEFAULT, "MARKER after core reset");
    check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after core reset");
    check(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after core reset");
    check(LAST_DECODE, 32'hFFFF_FFFF, 32'h0, "LAST_DECODE after core reset");
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'h0, "FRAMES_OK after core reset");
    check(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    frame_after_reset("frame after the core reset");

    // APB reset alone: the east port, the core registers and the interrupt carry on
    write(TURNAROUND, 32'h1234_5678);
    write(IRQ_ENABLE, 32'h1);
    u_sink.ready_mode = u_sink.READY_RANDOM;
    frames_before = u_sink.frames_received;
    queue_case("decoder_rate2_3_early", 32'h0, 8'hFF);
    while (!m_axis_tvalid)
      @(posedge clk);
    u_apb.check_waits = 1'b0;
    fork
      u_apb.transfer(1'b0, FRAMES_OK, 32'h0, rdata, error_flag, aborted, setup_time, done_time);
      begin
        wait_pclk(2);
        #(5.0);
        presetn = 1'b0;
        wait_pclk(3);
        #(5.0);
        presetn = 1'b1;
      end
    join
    u_apb.transfer(1'b0, TURNAROUND, 32'h0, rdata, error_flag, aborted, setup_time, done_time);
    if (error_flag || aborted || rdata != 32'h1234_5678)
      error($sformatf("read in the first cycle after presetn gave 0x%08h, pslverr %0d, aborted %0d",
                      rdata, error_flag, aborted));
    wait_frames(frames_before + 1, 40000, "frame across the APB reset");
    wait_pclk(6);
    if (!irq)
      error("irq low after the APB reset with frame_done pending");
    #(7.0);
    presetn = 1'b0;
    wait_pclk(2);
    #(5.0);
    presetn = 1'b1;
    u_apb.transfer(1'b1, MARKER, MARKER_WRITTEN, rdata, error_flag, aborted, setup_time, done_time);
    if (error_flag || aborted)
      error("write in the first cycle after presetn failed");
    u_apb.check_waits = 1'b1;
    wait_pclk(6);
    if (!irq)
      error("irq does not follow IRQ_STATUS again after the APB reset");
    check(MARKER, 32'hFFFF_FFFF, MARKER_WRITTEN, "MARKER written just after presetn");
    check(TURNAROUND, 32'hFFFF_FFFF, 32'h1234_5678, "TURNAROUND across presetn");
    check(FRAMES_OK, 32'hFFFF_FFFF, 32'd1, "FRAMES_OK across presetn");
    check(FRAMES_FAIL, 32'hFFFF_FFFF, 32'd1, "FRAMES_FAIL across presetn");
    u_sink.ready_mode = u_sink.READY_HIGH;
    write(IRQ_ENABLE, 32'h0);

    // rst_n pulses across APB transfers
    u_apb.check_waits = 1'b0;
    reset_sweep(1'b0);
    reset_sweep(1'b1);
    reset_late_sweep(1'b0);
    reset_late_sweep(1'b1);
    u_apb.check_waits = 1'b1;

    // rst_n pulses across stalled beats
    reset_stalled_beat(0, 1, 0.7);
    reset_stalled_beat(1, 5, 3.1);
    reset_stalled_beat(20, 12, 6.3);
    frame_after_reset("frame after the stalled-beat resets");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    choose_commit_phase();
    power_up();

    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "ready": run_ready();
      "stream": run_stream();
      "resets": run_resets();
      "clipped": run_clipped();
      "errors": run_errors();
      "short_reset": run_short_reset();
      "turnaround": run_turnaround();
      "reset_beat": run_reset_beat();
      "early_stop": run_early_stop();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    finish_run();
  end

  // watchdog
  initial begin
    real limit_ns;
    string name;

    limit_ns = 9.0e6;
    if ($value$plusargs("test=%s", name) && name == "turnaround")
      limit_ns = 24.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    error($sformatf("watchdog expired after %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
