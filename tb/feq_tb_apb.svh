// APB master and interface rules

  // apb_pready is awaited for the handshake's pclk cycles and for the longest wait on the clk_est side,
  // a bin read held by its macro for up to about 800 clk_est cycles, with a wide margin
  localparam int APB_WAIT_PCLK = 10;
  localparam int APB_WAIT_EST = 2200;

  longint apb_done_edge = 0;
  longint apb_done_pclk = 0;

  // pclk edges of the last transfer: the one that first sampled its setup phase, and the one that raised apb_pready
  longint apb_sampled_pclk = 0;
  longint apb_ready_pclk = 0;
  real    apb_ready_ns = 0.0;
  string  apb_last_text = "";

  // Interface rules, judged once presetn has been high for three pclk edges
  logic [2:0] presetn_seen = 3'b111;

  always @(posedge pclk) begin
    presetn_seen <= {presetn_seen[1:0], presetn};
  end

  wire apb_live = (presetn_seen == 3'b111) && presetn;

  pready_in_access: assert property (@(posedge pclk) disable iff (!apb_live)
    apb_pready |-> (apb_psel && apb_penable))
    else fail("apb_pready high outside the access phase");

  pready_one_cycle: assert property (@(posedge pclk) disable iff (!apb_live)
    apb_pready |=> !apb_pready)
    else fail("apb_pready high for more than one cycle");

  pslverr_with_pready: assert property (@(posedge pclk) disable iff (!apb_live)
    apb_pslverr |-> apb_pready)
    else fail("apb_pslverr high without apb_pready");

  pready_low_in_reset: assert property (@(posedge pclk)
    (presetn_seen == 3'b000 && !presetn) |-> !apb_pready)
    else fail("apb_pready high while presetn is held");

  always @(posedge pclk) begin
    if (apb_live && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr unknown after reset");
    end
  end

  // One transfer: setup in the next pclk cycle, or at once, then wait for apb_pready.
  // The master drops the transfer when presetn falls, as a bus reset does. A read
  // drives apb_pwdata with ones in the low bits, which the slave must ignore.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit aborted,
                              input bit immediate = 1'b0);
    real deadline;
    bit  clip_access;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;

    // Setup phase, from now or from the next pclk cycle
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : ~{20'h0, address};
    clip_access = address[11:2] == ADDR_CLIP_CNT[11:2];
    if (clip_access) begin
      clip_request_open = 1'b1;
      clip_request_write = write;
      clip_request_data = wdata;
      -> clip_access_event;
    end
    -> apb_setup_started;

    // Access phase
    @(posedge pclk);
    #1;
    apb_sampled_pclk = pclk_edge;
    apb_penable = 1'b1;
    deadline = $realtime + APB_WAIT_PCLK * pclk_period_ns + APB_WAIT_EST * 2.0 * period_ns;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1'b1;
        if (clip_access) begin
          clip_request_open = 1'b0;
          clip_request_aborted = 1'b1;
          -> clip_access_event;
        end
        return;
      end
      if (apb_pready === 1'b1) begin
        apb_ready_pclk = pclk_edge;
        apb_ready_ns = $realtime - pclk_high_ns;
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("no apb_pready %0d pclk and %0d clk_est cycles into a %s of 0x%03h", APB_WAIT_PCLK,
                       APB_WAIT_EST, write ? "write" : "read", address));
        finish_run();
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(rdata))) begin
      fail($sformatf("unknown apb_prdata or apb_pslverr completing a %s of 0x%03h", write ? "write" : "read", address));
    end
    if (error === 1'b1 && !write && rdata !== 32'h0) begin
      fail($sformatf("refused read of 0x%03h returned 0x%08h, not 0", address, rdata));
    end
    if (clip_access) begin
      clip_request_open = 1'b0;
      clip_request_aborted = 1'b0;
      clip_request_error = error;
      clip_request_data = rdata;
      -> clip_access_event;
    end

    // Completion edge
    @(posedge pclk);
    apb_done_edge = dsp_edge;
    apb_done_pclk = pclk_edge;
    apb_accesses++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic error);
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, rdata, error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output logic error,
                           input bit immediate = 1'b0);
    logic [31:0] rdata;
    bit aborted;
    apb_transfer(1'b1, address, wdata, rdata, error, aborted, immediate);
  endtask

  // Read and compare, with the name of what is read
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic error;
    apb_read(address, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %s (0x%03h) refused", what, address));
    end else if (rdata !== expected) begin
      fail($sformatf("%s (0x%03h): expected 0x%08h, read 0x%08h", what, address, expected, rdata));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic error;
    apb_write(address, wdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to %s (0x%03h) refused", wdata, what, address));
    end
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input string what);
    logic [31:0] rdata;
    logic error;
    bit aborted;
    apb_transfer(write, address, wdata, rdata, error, aborted);
    if (error !== 1'b1) begin
      fail($sformatf("%s of %s (0x%03h) accepted, expected apb_pslverr", write ? "write" : "read", what, address));
    end
  endtask

  // Read a register that must be served, and return it
  task automatic read_served(input logic [11:0] address, output logic [31:0] rdata, input string what);
    logic error;
    apb_read(address, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %s (0x%03h) refused", what, address));
    end
  endtask

  // Polls of a register end after a bound in clk_est cycles, counted on clk_dsp
  function automatic bit poll_expired(longint start_edge, int est_cycles);
    return dsp_edge > start_edge + 2 * longint'(est_cycles);
  endfunction

  // Wait until the clk_est domain serves accesses after a reset
  localparam int SERVED_WAIT_EST = 1000;

  task automatic wait_served();
    logic [31:0] rdata;
    logic        error;
    longint      start;
    start = dsp_edge;
    while (!poll_expired(start, SERVED_WAIT_EST)) begin
      apb_read(ADDR_ID, rdata, error);
      if (error === 1'b0) begin
        if (rdata !== ID_VALUE) begin
          fail($sformatf("ID: expected 0x%08h, read 0x%08h", ID_VALUE, rdata));
        end
        return;
      end
    end
    fail($sformatf("the clk_est domain refused every read of ID for %0d clk_est cycles after reset", SERVED_WAIT_EST));
  endtask

  // Bounds of the STATUS polls: a swap, the clear after reset, the start of a transform, the start of a step
  localparam int SWAP_WAIT_EST = 1600;
  localparam int CLEAR_WAIT_EST = 6400;
  localparam int TRANSFORM_WAIT_EST = 12800;
  localparam int STEP_WAIT_EST = 64000;

  // Wait until STATUS shows none of the given bits
  task automatic wait_status_clear(input logic [31:0] bits, input int est_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = dsp_edge;
    do begin
      read_served(ADDR_STATUS, status, "STATUS");
      if ((status & bits) == 0) begin
        return;
      end
    end while (!poll_expired(start, est_cycles));
    fail($sformatf("STATUS still shows 0x%08h after %0d clk_est cycles, waiting for %s", status & bits, est_cycles,
                   what));
  endtask

  // Wait until the loops are idle, seen in three reads in a row
  localparam int IDLE_WAIT_EST = 64000;

  task automatic wait_loop_idle();
    logic [31:0] status;
    int          quiet;
    longint      start;
    quiet = 0;
    start = dsp_edge;
    while (quiet < 3 && !poll_expired(start, IDLE_WAIT_EST)) begin
      read_served(ADDR_STATUS, status, "STATUS");
      quiet = (status & (STATUS_SWAP_A | STATUS_SWAP_B | STATUS_FFT | STATUS_ADAPT)) == 0 ? quiet + 1 : 0;
    end
    if (quiet < 3) begin
      fail($sformatf("the loops did not become idle, STATUS 0x%08h", status));
    end
  endtask
