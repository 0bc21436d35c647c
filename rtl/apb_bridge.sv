module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        test_en,

  // registers are word aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_apb_psel,
  input  logic        s_apb_penable,
  input  logic        s_apb_pwrite,
  input  logic [31:0] s_apb_pwdata,
  output logic [31:0] s_apb_prdata,
  output logic        s_apb_pready,
  output logic        s_apb_pslverr,
  output logic        irq,

  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic        core_reset_flag,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        irq_core
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE,
    RESPOND,
    GAP
  } state_t;

  state_t      state;
  logic        psel_q;
  logic        penable_q;
  logic        access;
  logic        acknowledge_sync;
  logic [2:0]  quiet_count;
  logic        quiet;
  logic        core_reset_set_n;
  logic        core_reset_sync;
  logic        holder_load;
  logic        holder_clk;
  logic        irq_sync;

  // pin registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= s_apb_psel;
      penable_q <= s_apb_penable;
    end
  end

  assign access = psel_q & penable_q;

  // the address, data and direction pin registers double as the request holders. they load only while
  // the core is idle and ignore presetn, because the core can still be reading them after a bridge reset.
  assign holder_load = (state == IDLE) & quiet;

  clock_gate u_holder_gate (
    .clk      (pclk),
    .enable   (holder_load),
    .test_en  (test_en),
    .gated_clk(holder_clk)
  );

  always_ff @(posedge holder_clk) begin
    request_addr  <= s_apb_paddr[11:2];
    request_write <= s_apb_pwrite;
    request_wdata <= s_apb_pwdata;
  end

  // acknowledge synchronizer
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // a request waits for four cycles of low acknowledge with no request out, to avoid taking an
  // acknowledge still in flight from before a reset of either domain as the answer
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      quiet_count <= 3'd0;
    else if (request | acknowledge_sync)
      quiet_count <= 3'd0;
    else if (!quiet)
      quiet_count <= quiet_count + 3'd1;
  end

  assign quiet = (quiet_count == 3'd4);

  // core reset flag
  sync_reset u_core_reset_sync (
    .clk      (pclk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_set_n)
  );

  always_ff @(posedge pclk or negedge core_reset_set_n) begin
    if (!core_reset_set_n)
      core_reset_flag <= 1'b1;
    else if (core_reset_sync & (state == IDLE) & quiet)
      core_reset_flag <= 1'b0;
  end

  sync_bit u_core_reset_flag_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (core_reset_flag),
    .q    (core_reset_sync)
  );

  // transfer sequence
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state         <= IDLE;
      request       <= 1'b0;
      s_apb_pready  <= 1'b0;
      s_apb_pslverr <= 1'b0;
      s_apb_prdata  <= 32'd0;
    end else begin
      s_apb_pready  <= 1'b0;
      s_apb_pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (access & core_reset_sync) begin
            state         <= RESPOND;
            s_apb_pready  <= 1'b1;
            s_apb_pslverr <= 1'b1;
            s_apb_prdata  <= 32'd0;
          end else if (access & quiet) begin
            state   <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (core_reset_sync) begin
            state         <= RESPOND;
            request       <= 1'b0;
            s_apb_pready  <= 1'b1;
            s_apb_pslverr <= 1'b1;
            s_apb_prdata  <= 32'd0;
          end else if (acknowledge_sync) begin
            state        <= WAIT_RELEASE;
            request      <= 1'b0;
            s_apb_prdata <= request_write ? 32'd0 : read_data;
          end
        end

        // only the synchronized flag is read here. the core executed the request before it raised
        // the acknowledge, and the read data was captured before a core reset that the
        // synchronizer has not yet passed, so such a transfer completes normally.
        WAIT_RELEASE: begin
          if (core_reset_sync) begin
            state         <= RESPOND;
            s_apb_pready  <= 1'b1;
            s_apb_pslverr <= 1'b1;
            s_apb_prdata  <= 32'd0;
          end else if (!acknowledge_sync) begin
            state        <= RESPOND;
            s_apb_pready <= 1'b1;
          end
        end

        RESPOND: begin
          state <= GAP;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // interrupt
  sync_bit u_irq_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (irq_core),
    .q    (irq_sync)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      irq <= 1'b0;
    else
      irq <= irq_sync;
  end

endmodule
