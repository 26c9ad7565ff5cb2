// Quanzhou-FEQ testbench

`timescale 1ns/1ps

// Case files are read from the project's root unless the build names their folder
`ifndef FEQ_CASES
`define FEQ_CASES "tests/cases"
`endif

module feq_tb;

  localparam int MAX_HALF = 6;
  localparam int MAX_DEPTH = MAX_HALF - 1;
  localparam int LATENCY = 7;
  localparam int BINS = 256;
  localparam int BYPASS_DELAY = 3;

  typedef logic [MAX_HALF*12-1:0] bank_t;
  typedef logic [(2*MAX_DEPTH+1)*10-1:0] window_t;

  localparam bank_t IDENTITY_BANK = bank_t'(1024);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TARGET = 12'h00C;
  localparam logic [11:0] ADDR_BAND_MASK = 12'h010;
  localparam logic [11:0] ADDR_SWAP = 12'h014;
  localparam logic [11:0] ADDR_SPECTRA_CNT = 12'h018;
  localparam logic [11:0] ADDR_SWAP_CNT = 12'h01C;
  localparam logic [11:0] ADDR_INTERVAL = 12'h020;
  localparam logic [11:0] ADDR_CLIP_CNT = 12'h024;
  localparam logic [11:0] ADDR_TAP_A = 12'h040;
  localparam logic [11:0] ADDR_TAP_B = 12'h080;
  localparam logic [11:0] ADDR_GAIN = 12'h400;
  localparam logic [11:0] ADDR_AVG_A = 12'h800;
  localparam logic [11:0] ADDR_AVG_B = 12'hC00;

  localparam logic [31:0] ID_VALUE = 32'h4645_5131;
  localparam logic [31:0] CTRL_RESET = 32'h0003_0420;
  localparam logic [31:0] CTRL_FIELDS = 32'h000F_FF7F;
  localparam logic [31:0] TARGET_RESET = 32'h0001_0000;
  localparam logic [31:0] BAND_MASK_RESET = 32'h0000_FFFF;
  localparam logic [31:0] CLEARED_GAINS = 32'h4000_4000;
  localparam logic [31:0] STATUS_CLEARING = 32'h1;
  localparam logic [31:0] STATUS_SWAP_A = 32'h2;
  localparam logic [31:0] STATUS_SWAP_B = 32'h4;
  localparam logic [31:0] STATUS_FFT = 32'h8;
  localparam logic [31:0] STATUS_ADAPT = 32'h10;
  localparam logic [7:0] EXPECTED_REVISION = `FEQ_REVISION;
  localparam logic [31:0] STATUS_REVISION = {EXPECTED_REVISION, 24'h00_0000};
  localparam logic [31:0] CTRL_ADAPT_A = 32'h1;
  localparam logic [31:0] CTRL_ADAPT_B = 32'h2;
  localparam logic [31:0] CTRL_BYPASS_A = 32'h4;
  localparam logic [31:0] CTRL_BYPASS_B = 32'h8;
  localparam logic [31:0] CTRL_GATE_OFF = 32'h0008_0000;

  // Ports
  logic        clk_dsp = 1'b0;
  logic        rst_dsp_n;
  logic [39:0] conv_a_data = '0;
  logic [39:0] conv_b_data = '0;
  logic [47:0] chan_a_data;
  logic [47:0] chan_b_data;
  logic        chan_a_swap;
  logic        chan_b_swap;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  feq dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .conv_a_data (conv_a_data),
    .conv_b_data (conv_b_data),
    .chan_a_data (chan_a_data),
    .chan_b_data (chan_b_data),
    .chan_a_swap (chan_a_swap),
    .chan_b_swap (chan_b_swap),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Tap count of the design, found from its centre-tap delay after the first reset
  int half = 0;
  int depth = 0;

  // Clock periods, from +period_ns; pclk follows from clk_dsp, and both come back to the same phase
  // every phase_cycles clk_dsp cycles
  real    period_ns = 0.0;
  real    high_ns;
  real    low_ns;
  real    pclk_period_ns = 0.0;
  real    pclk_high_ns;
  real    pclk_low_ns;
  longint phase_cycles = 0;

  // Run bookkeeping
  string  run_name = "workload";
  int     fail_count = 0;
  longint dsp_edge = 0;
  real    dsp_edge_ns = 0.0;
  longint pclk_edge = 0;
  longint watchdog_cycles = 0;
  string  waiting_for = "start";
  int     apb_accesses = 0;
  logic [31:0] reg_ctrl = CTRL_RESET;
  bank_t  shadow_bank [2] = '{IDENTITY_BANK, IDENTITY_BANK};
  event   dsp_reset_released;
  event   apb_setup_started;

  function automatic string input_name(int x);
    return x ? "B" : "A";
  endfunction

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 60) begin
      $display("BENCH FAIL [%s] %0.3f ns, clk_dsp edge %0d, pclk edge %0d: %s",
               run_name, $realtime, dsp_edge, pclk_edge, message);
    end
  endfunction

  // Loop case data from the model
  localparam int CASE_WORDS = 32768;
  localparam int CASE_PATTERNS = 16;
  localparam int CASE_RECORDS = 1040;

  logic [31:0] case_data [0:CASE_WORDS-1];
  int          case_steps = 0;
  int          case_half = 0;
  bit          patterns_loaded = 1'b0;

  function automatic int record_words();
    return case_half + 2 * BINS;
  endfunction

  function automatic int record_base(int x, int step);
    return CASE_RECORDS + (x * (case_steps + 1) + step) * record_words();
  endfunction

  function automatic bank_t case_bank(int x, int step);
    bank_t bank;
    bank = '0;
    for (int d = 0; d < case_half; d++) begin
      bank[12*d +: 12] = case_data[record_base(x, step) + d][11:0];
    end
    return bank;
  endfunction

  function automatic logic [31:0] case_gain(int x, int step, int bin);
    return case_data[record_base(x, step) + case_half + bin];
  endfunction

  function automatic logic [31:0] case_power(int x, int step, int bin);
    return case_data[record_base(x, step) + case_half + BINS + bin];
  endfunction

  // Alternate stimulus of A: powers with the taps of record s, and the step made from them
  function automatic int alt_base();
    return record_base(2, 0);
  endfunction

  function automatic int alt_record_base(int step);
    return alt_base() + 512 + step * (3 * BINS + case_half);
  endfunction

  function automatic logic [31:0] alt_power(int step, int bin);
    return case_data[alt_record_base(step) + bin];
  endfunction

  function automatic bank_t alt_bank(int step);
    bank_t bank;
    bank = '0;
    for (int d = 0; d < case_half; d++) begin
      bank[12*d +: 12] = case_data[alt_record_base(step) + BINS + d][11:0];
    end
    return bank;
  endfunction

  function automatic logic [31:0] alt_gain(int step, int bin);
    return case_data[alt_record_base(step) + BINS + case_half + bin];
  endfunction

  function automatic logic [31:0] alt_power_after(int step, int bin);
    return case_data[alt_record_base(step) + 2 * BINS + case_half + bin];
  endfunction


  `include "feq_tb_outputs.svh"
  `include "feq_tb_clip.svh"

  // Load a loop case for a tap count; the stimulus is the same at every count
  task automatic load_case(input string name, input int taps);
    string path;
    int    last;
    path = $sformatf("%s/tb_%s_t%0d.hex", `FEQ_CASES, name, taps);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_data[i] = '0;
    end
    $readmemh(path, case_data);
    if (case_data[0] !== 32'h4645_5154 || case_data[1] !== taps) begin
      fail({path, " is missing or was made for another tap count"});
      finish_run();
    end
    case_steps = int'(case_data[2]);
    case_half = (taps + 1) / 2;
    last = case_data[6] == 32'h1 ? alt_record_base(case_steps + 1) : alt_base();
    if (case_data[last] !== 32'h454E_4421) begin
      fail({path, " is cut short"});
      finish_run();
    end
    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < 512; i++) begin
        if (patterns_loaded && pattern[x][i] != int'($signed(case_data[CASE_PATTERNS + 512 * x + i]))) begin
          fail({path, " holds another stimulus than the one driven"});
        end
        pattern[x][i] = int'($signed(case_data[CASE_PATTERNS + 512 * x + i]));
      end
    end
    if (case_data[6] == 32'h1) begin
      for (int i = 0; i < 512; i++) begin
        alt_pattern[i] = int'($signed(case_data[alt_base() + i]));
      end
    end
    patterns_loaded = 1'b1;
    $display("[%s] loaded %s: %0d steps per input", run_name, path, case_steps);
  endtask

  task automatic finish_run();
    // The chains are stitched in the layout, so a netlist shows its last flop of each chain here
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out is 0x%04h in functional mode, expected known bits", scan_out));
    end
    $display("[%s] %0d output cycles checked, %0d and %0d markers on A and B since the last reset, %0d APB accesses, %0.1f ns simulated",
             run_name, outputs_checked, markers_seen[0], markers_seen[1], apb_accesses, $realtime);
    $display("[%s] CLIP_CNT: %0d reads checked, %0d of them while a count moved, %0d telling a subtraction edge from its neighbours, %0d and %0d clipped cycles on A and B",
             run_name, clip_reads_checked, clip_reads_moving, clip_edge_checks, clip_cycles[0], clip_cycles[1]);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in run %s", fail_count, run_name);
    end
    $finish;
  endtask

  `include "feq_tb_apb.svh"

  // Clocks

  function automatic longint common_factor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // pclk is asynchronous to clk_dsp. Its period is the first from 10 ns up, in whole ps, that shares no
  // factor with the clk_dsp period, so that its phase steps through every ps of the clk_dsp cycle at any
  // period: 10 ns exactly at 0.889 ns, and 10.001 ns at 0.8 and 1 ns, where 10 ns would lock the phase.
  initial begin
    longint dsp_ps;
    longint pclk_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    dsp_ps = longint'(period_ns * 1000.0);
    pclk_ps = 10000;
    while (common_factor(pclk_ps, dsp_ps) != 1) begin
      pclk_ps++;
    end
    pclk_period_ns = real'(pclk_ps) / 1000.0;
    pclk_high_ns = real'(pclk_ps / 2) / 1000.0;
    pclk_low_ns = pclk_period_ns - pclk_high_ns;
    phase_cycles = pclk_ps;
    fork
      forever begin
        #(low_ns) clk_dsp = 1'b1;
        #(high_ns) clk_dsp = 1'b0;
      end
      begin
        #3.3;
        forever begin
          pclk = 1'b1;
          #(pclk_high_ns);
          pclk = 1'b0;
          #(pclk_low_ns);
        end
      end
    join
  end

  always @(posedge clk_dsp) begin
    dsp_edge <= dsp_edge + 1;
    dsp_edge_ns <= $realtime;
  end

  always @(posedge pclk) begin
    pclk_edge <= pclk_edge + 1;
  end

  // Watchdog, counted in clk_dsp cycles
  initial begin
    wait (watchdog_cycles > 0);
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: run not finished after %0d clk_dsp cycles (%0.0f ns), waiting for %s", watchdog_cycles,
                   real'(watchdog_cycles) * period_ns, waiting_for));
    finish_run();
  end

  // Resets. The pin follows its request at the next clk_dsp falling edge, so a
  // request made on a rising edge gives exactly the number of low edges counted.
  // A release can also be placed at a given time, which sets where R falls.
  logic rst_request = 1'b0;
  logic rst_clocked = 1'b0;
  logic rst_placed = 1'b0;

  assign rst_dsp_n = rst_clocked | rst_placed;

  always @(negedge clk_dsp) begin
    rst_clocked <= rst_request;
  end

  task automatic assert_dsp_reset();
    @(posedge clk_dsp);
    rst_request = 1'b0;
    wait (rst_dsp_n === 1'b0);
  endtask

  task automatic release_dsp_reset();
    @(posedge clk_dsp);
    rst_request = 1'b1;
    wait (rst_dsp_n === 1'b1);
  endtask

  task automatic release_dsp_reset_at(input real pin_ns);
    #(pin_ns - $realtime);
    rst_placed = 1'b1;
    rst_request = 1'b1;
    fork
      begin
        wait (rst_clocked === 1'b1);
        rst_placed = 1'b0;
      end
    join_none
  endtask

  task automatic pulse_dsp_reset(input int cycles);
    assert_dsp_reset();
    repeat (cycles - 1) begin
      @(posedge clk_dsp);
    end
    release_dsp_reset();
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  `include "feq_tb_control.svh"
  `include "feq_tb_runs.svh"
  `include "feq_tb_gate.svh"
  `include "feq_tb_grade.svh"

  // Start
  initial begin
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    wait (pclk_period_ns > 0.0);
    $display("[%s] clk_dsp period %0.3f ns, pclk period %0.3f ns", run_name, period_ns, pclk_period_ns);
    check_reference();
    prepare_run();

    // Power-up reset of both domains, each held for its minimum width in its own clock
    fork
      repeat (24) begin
        @(negedge clk_dsp);
      end
      repeat (4) begin
        @(posedge pclk);
      end
    join
    release_apb_reset();
    release_dsp_reset();
    waiting_for = "the tap count";
    wait (half != 0);
    if (case_name != "" && 2 * half - 1 != 7) begin
      load_case(case_name, 2 * half - 1);
    end
    wait_served();

    case (run_name)
      "workload":     run_workload();
      "bypass":       run_bypass();
      "resets":       run_resets();
      "reset_gated":  run_reset_gated();
      "reset_taps":   run_reset_taps();
      "swap_order":   run_swap_order();
      "clamp":        run_clamp();
      "registers":    run_registers();
      "loop_hold":    run_loop_hold();
      "averaging":    run_averaging();
      "saturation":   run_saturation();
      "aimed_bypass": run_aimed_bypass();
      default: begin
        fail({"unknown run ", run_name});
      end
    endcase
    finish_run();
  end

endmodule
