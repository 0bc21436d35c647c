module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  int errors = 0;
  int transfers = 0;
  int max_waits = 0;

  // wait states are bounded only while no reset meets the transfer
  bit check_waits = 1'b1;
  localparam int WAIT_LIMIT = 16;

  localparam realtime DRIVE_DELAY = 1.0;

  realtime last_done = -1.0e9;
  realtime last_edge = 0.0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // times are those of the setup edge and of the edge at which pready was sampled high
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit aborted,
                          output realtime setup_time, output realtime done_time);
    int waited;

    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waited = 0;

    // outputs change a little after the edge, because Verilator lets a process
    // that resumes on an edge drive the design's flops on that same edge.
    if (presetn && $realtime == last_done + DRIVE_DELAY) begin
      setup_time = last_done;
    end else begin
      @(posedge pclk);
      setup_time = $realtime;
      #(DRIVE_DELAY);
    end
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;

    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (penable && pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $display("ERROR apb: no pready for %0d cycles at address 0x%03h (%0.3f ns)",
                 TIMEOUT_CYCLES, address, $realtime);
        errors++;
        aborted = 1'b1;
        break;
      end
    end

    done_time = $realtime;
    transfers++;

    if (!aborted && waited > max_waits)
      max_waits = waited;
    if (!aborted && check_waits && waited > WAIT_LIMIT) begin
      $display("ERROR apb: %0d wait states at address 0x%03h (%0.3f ns)", waited, address, $realtime);
      errors++;
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    if (!aborted)
      last_done = done_time;

    if (!aborted && (write || error) && rdata != 32'h0) begin
      $display("ERROR apb: %s of 0x%03h ended with pslverr %0d and data 0x%08h (%0.3f ns)",
               write ? "write" : "read", address, error, rdata, $realtime);
      errors++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    bit aborted;
    realtime setup_time;
    realtime done_time;

    transfer(1'b1, address, wdata, unused, error, aborted, setup_time, done_time);
    if (error || aborted) begin
      $display("ERROR apb: write 0x%08h to 0x%03h ended with pslverr %0d, aborted %0d (%0.3f ns)",
               wdata, address, error, aborted, $realtime);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit aborted;
    realtime setup_time;
    realtime done_time;

    transfer(1'b0, address, 32'h0, rdata, error, aborted, setup_time, done_time);
    if (error || aborted) begin
      $display("ERROR apb: read of 0x%03h ended with pslverr %0d, aborted %0d (%0.3f ns)",
               address, error, aborted, $realtime);
      errors++;
    end
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                       input string what);
    logic [31:0] value;

    read(address, value);
    if ((value & mask) != (expected & mask)) begin
      $display("ERROR %s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h (%0.3f ns)",
               what, address, value, expected, mask, $realtime);
      errors++;
    end
  endtask

  // pready is high for one cycle per transfer
  always @(posedge pclk) begin
    if (last_done == last_edge && pready && presetn) begin
      $display("ERROR apb: pready high in the cycle after a transfer (%0.3f ns)", $realtime);
      errors++;
    end
    last_edge = $realtime;
  end

endmodule
