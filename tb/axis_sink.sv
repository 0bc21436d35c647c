module axis_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic [7:0]  tuser,
  output logic        tready
);

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_COUNT = 3;
  localparam int MESSAGE_LIMIT = 20;

  int ready_mode = READY_HIGH;
  int ready_credit = 0;
  int errors = 0;
  int messages = 0;
  longint cycle = 0;

  // expected frames, one header entry per frame and one word per beat
  bit check_data = 1'b0;
  logic [31:0] expect_words[$];
  int expect_beats[$];
  logic [7:0] expect_user[$];
  logic [7:0] expect_mask[$];

  // received frames
  logic [31:0] received_words[$];
  int received_beats[$];
  logic [7:0] received_user[$];
  longint received_first_cycle[$];
  longint received_last_cycle[$];
  int frames_received = 0;
  int frames_cut = 0;
  int beats_taken = 0;

  // current frame and handshake history
  int beat = 0;
  int frame_length = 36;
  logic [7:0] frame_user = '0;
  longint frame_first_cycle = 0;
  logic [31:0] frame_words[$];
  bit armed = 1'b0;
  bit reset_seen = 1'b0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic held_last = 1'b0;
  logic [7:0] held_user = '0;
  logic [31:0] current_expect[$];
  int current_beats = 0;
  logic [7:0] current_user = '0;
  logic [7:0] current_mask = '0;

  // random ready state
  int segment_left = 0;
  bit segment_level = 1'b1;
  int pulse_train = 0;

  // own generator, so that +seed alone sets the ready pattern
  int unsigned random_state = 32'h2545_F491;

  initial begin
    int unsigned seed;

    tready = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
  end

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic void report(input string text);
    errors++;
    if (messages < MESSAGE_LIMIT)
      $display("ERROR axis: %s (cycle %0d, %0.3f ns)", text, cycle, $realtime);
    messages++;
  endfunction

  function automatic void expect_frame(input logic [31:0] words[], input int beats,
                                       input logic [7:0] user, input logic [7:0] mask);
    for (int i = 0; i < beats; i++)
      expect_words.push_back(words[i]);
    expect_beats.push_back(beats);
    expect_user.push_back(user);
    expect_mask.push_back(mask);
  endfunction

  function automatic void clear_expected();
    expect_words.delete();
    expect_beats.delete();
    expect_user.delete();
    expect_mask.delete();
  endfunction

  function automatic void clear_received();
    received_words.delete();
    received_beats.delete();
    received_user.delete();
    received_first_cycle.delete();
    received_last_cycle.delete();
  endfunction

  function automatic int frames_waiting();
    return received_beats.size();
  endfunction

  // pops the oldest received frame into words[0..beats-1]
  function automatic void pop_frame(output logic [31:0] words[48], output int beats, output logic [7:0] user,
                                    output longint first_cycle, output longint last_cycle);
    beats = received_beats.pop_front();
    user = received_user.pop_front();
    first_cycle = received_first_cycle.pop_front();
    last_cycle = received_last_cycle.pop_front();
    for (int i = 0; i < 48; i++)
      words[i] = (i < beats) ? received_words.pop_front() : 32'h0;
  endfunction

  // ready patterns: runs of high, single-cycle pulses and long lows
  function automatic void next_segment();
    int choice;

    choice = random_range(0, 99);
    if (pulse_train > 0) begin
      pulse_train--;
      segment_level = !segment_level;
      segment_left = segment_level ? 1 : random_range(1, 3);
    end else if (choice < 35) begin
      segment_level = 1'b1;
      segment_left = random_range(1, 12);
    end else if (choice < 60) begin
      segment_level = 1'b0;
      segment_left = 1;
    end else if (choice < 80) begin
      pulse_train = 2 * random_range(2, 10);
      segment_level = 1'b0;
      segment_left = 1;
    end else if (choice < 93) begin
      segment_level = 1'b0;
      segment_left = random_range(2, 20);
    end else begin
      segment_level = 1'b0;
      segment_left = random_range(60, 400);
    end
  endfunction

  always @(posedge clk) begin
    logic next_ready;

    cycle <= cycle + 1;

    case (ready_mode)
      READY_RANDOM: begin
        if (segment_left == 0)
          next_segment();
        segment_left--;
        next_ready = segment_level;
      end
      READY_LOW: next_ready = 1'b0;
      READY_COUNT: begin
        if (tvalid && tready && ready_credit > 0)
          ready_credit--;
        next_ready = ready_credit > 0;
      end
      default: next_ready = 1'b1;
    endcase
    tready <= next_ready;
  end

  // the core clears the port through its D inputs at the third clk edge after rst_n falls, and the
  // internal core reset ends at the fifth edge after rst_n rises. Beats offered before the clear are
  // ordinary beats. The count starts four edges late at power-up, because rst_n is low from time 0
  // without a falling edge.
  int edges_after_fall = -4;
  int edges_after_rise = 1000;
  bit port_cleared = 1'b0;

  always @(negedge rst_n)
    edges_after_fall = 0;

  always @(posedge rst_n)
    edges_after_rise = 0;

  // protocol checks and scoreboard
  always @(posedge clk) begin
    if (edges_after_fall < 1000)
      edges_after_fall++;
    if (edges_after_rise < 1000)
      edges_after_rise++;
    port_cleared = edges_after_fall >= 4 && (!rst_n || edges_after_rise <= 6);

    if (port_cleared) begin
      armed = 1'b1;
      if (beat != 0) begin
        frames_cut++;
        frame_words.delete();
        beat = 0;
      end
      if (tvalid)
        report("tvalid high between the port clear and the end of the core reset");
      reset_seen = 1'b1;
      held_valid = 1'b0;
    end else if (armed) begin
      if (held_valid && !reset_seen) begin
        if (!tvalid)
          report("tvalid fell before the beat was taken");
        else if (tdata != held_data || tlast != held_last || tuser != held_user)
          report($sformatf("beat changed while stalled: data 0x%08h to 0x%08h, last %0d to %0d, user 0x%02h to 0x%02h",
                           held_data, tdata, held_last, tlast, held_user, tuser));
      end
      reset_seen = 1'b0;

      if (tvalid && tready)
        take_beat();

      held_valid = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
      held_user = tuser;
    end
  end

  task automatic take_beat();
    beats_taken++;

    if (beat == 0) begin
      if (!tuser[0])
        report($sformatf("first beat of frame %0d without tuser[0] (user 0x%02h)", frames_received, tuser));
      frame_user = tuser;
      frame_length = tuser[1] ? 48 : 36;
      frame_first_cycle = cycle;
    end else begin
      if (tuser[0])
        report($sformatf("tuser[0] on beat %0d of frame %0d", beat, frames_received));
      if (tuser[7:1] != frame_user[7:1])
        report($sformatf("tuser[7:1] changed within frame %0d at beat %0d: 0x%02h after 0x%02h",
                         frames_received, beat, tuser, frame_user));
    end

    if (tlast != (beat == frame_length - 1))
      report($sformatf("tlast %0d on beat %0d of a %0d-beat frame", tlast, beat, frame_length));

    if (check_data) begin
      if (beat == 0) begin
        current_expect.delete();
        current_beats = 0;
        if (expect_beats.size() == 0) begin
          report($sformatf("frame %0d arrived but none was expected", frames_received));
        end else begin
          current_beats = expect_beats.pop_front();
          current_user = expect_user.pop_front();
          current_mask = expect_mask.pop_front();
          for (int i = 0; i < current_beats; i++)
            current_expect.push_back(expect_words.pop_front());
          if ((tuser & current_mask) != (current_user & current_mask))
            report($sformatf("frame %0d tuser 0x%02h, expected 0x%02h under mask 0x%02h",
                             frames_received, tuser, current_user, current_mask));
        end
      end
      if (beat < current_beats && tdata != current_expect[beat])
        report($sformatf("frame %0d beat %0d data 0x%08h, expected 0x%08h",
                         frames_received, beat, tdata, current_expect[beat]));
    end

    frame_words.push_back(tdata);
    beat++;

    if (tlast || beat == 48) begin
      received_beats.push_back(beat);
      received_user.push_back(frame_user);
      received_first_cycle.push_back(frame_first_cycle);
      received_last_cycle.push_back(cycle);
      foreach (frame_words[i])
        received_words.push_back(frame_words[i]);
      frame_words.delete();
      if (check_data && current_beats != 0 && current_beats != beat)
        report($sformatf("frame %0d has %0d beats, expected %0d", frames_received, beat, current_beats));
      frames_received++;
      beat = 0;
    end
  endtask

endmodule
