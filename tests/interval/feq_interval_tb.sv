// Spectrum interval testbench

`timescale 1ns/1ps

module feq_interval_tb;

  parameter int TAPS = 11;
  parameter int DSP_PERIOD_PS = 800;

  // A period of 889 ps has no whole-ps half, so the high phase takes the odd ps
  localparam realtime DSP_HIGH = ((DSP_PERIOD_PS + 1) / 2) * 1ps;
  localparam realtime DSP_LOW = (DSP_PERIOD_PS / 2) * 1ps;
  localparam realtime APB_HALF_PERIOD = 5ns;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SPECTRA_CNT = 12'h018;
  localparam logic [11:0] ADDR_SWAP_CNT = 12'h01C;
  localparam logic [11:0] ADDR_INTERVAL = 12'h020;

  localparam int INTERVAL_LIMIT = 2400;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int CLEAR_TIMEOUT_EST = 4000;

  // The stimulus repeats every 512 samples, the snapshot length
  localparam int PATTERN = 512;

  // Ports
  logic        clk_dsp = 1'b0;
  logic        rst_dsp_n = 1'b0;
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
  logic [15:0] scan_out;

  feq #(.TAPS(TAPS)) dut (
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
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(DSP_LOW) clk_dsp = 1'b1;
      #(DSP_HIGH) clk_dsp = 1'b0;
    end
  end

  always #(APB_HALF_PERIOD) pclk = ~pclk;

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    errors++;
  endtask

  // Count clk_dsp edges and place clk_est edges from R
  // clk_est rises with clk_dsp edges R+4, R+6 and every second edge after them, so clk_est edge k
  // is clk_dsp edge R+4+2k. R is the first clk_dsp edge that samples rst_dsp_n high.
  longint dsp_edge = 0;
  longint reset_edge = 0;

  always @(posedge clk_dsp) dsp_edge <= dsp_edge + 1;

  function automatic longint est_edge_at(input longint dsp);
    return (dsp - reset_edge - 4) >>> 1;
  endfunction

  // Periodic stimulus: three tones an input on whole bins of the 512-sample frame
  logic signed [9:0] pattern_a [PATTERN];
  logic signed [9:0] pattern_b [PATTERN];

  localparam int  TONE_BINS_A [3] = '{23, 71, 150};
  localparam int  TONE_BINS_B [3] = '{40, 97, 201};
  localparam real AMPLITUDES_A [3] = '{110.0, 70.0, 45.0};
  localparam real AMPLITUDES_B [3] = '{95.0, 80.0, 55.0};
  localparam real PHASES_A [3] = '{0.0, 1.1, 2.3};
  localparam real PHASES_B [3] = '{0.4, 2.0, 0.9};

  function automatic logic signed [9:0] tone_sum(input int n, input int tone_bins [3], input real amplitudes [3],
                                                 input real phases [3]);
    real value = 0.0;
    for (int t = 0; t < 3; t++) begin
      value += amplitudes[t] * $cos(2.0 * 3.14159265358979 * tone_bins[t] * n / PATTERN + phases[t]);
    end
    return 10'($rtoi(value + (value < 0.0 ? -0.5 : 0.5)));
  endfunction

  initial begin
    for (int n = 0; n < PATTERN; n++) begin
      pattern_a[n] = tone_sum(n, TONE_BINS_A, AMPLITUDES_A, PHASES_A);
      pattern_b[n] = tone_sum(n, TONE_BINS_B, AMPLITUDES_B, PHASES_B);
    end
  end

  // Drive four samples a cycle on both inputs
  int pattern_cycle = 0;

  always @(negedge clk_dsp) begin
    for (int slot = 0; slot < 4; slot++) begin
      conv_a_data[10*slot +: 10] <= pattern_a[4*pattern_cycle + slot];
      conv_b_data[10*slot +: 10] <= pattern_b[4*pattern_cycle + slot];
    end
    pattern_cycle <= (pattern_cycle + 1) % (PATTERN / 4);
  end

  // Swap markers and their request edges
  // A loop swap requested at clk_est edge E reaches the pins with chan_x_swap at clk_dsp edge E+9. The marker
  // of a bypass change comes 7 edges after its write, and only B of a_b_bypassed gives one, whose edges are unused.
  longint swap_request [2][$];
  longint marker_edge [2][$];

  always @(negedge clk_dsp) begin
    if (rst_dsp_n) begin
      for (int x = 0; x < 2; x++) begin
        if ((x == 0 ? chan_a_swap : chan_b_swap) === 1'b1) begin
          marker_edge[x].push_back(dsp_edge);
          if (((dsp_edge - reset_edge) % 2) != 1) begin
            fail($sformatf("marker of %s on clk_dsp edge R+%0d, an even edge", x == 0 ? "A" : "B",
                           dsp_edge - reset_edge));
          end
          swap_request[x].push_back(est_edge_at(dsp_edge - 9));
        end
      end
    end
  end

  // APB master
  // A register access taken on pclk edge N is answered at the fourth clk_est edge after N, from the state
  // before that edge, and has apb_pready in cycle N+3, so the master sees it at edge N+4. Each read keeps
  // the clk_est edges between which its answer was taken: exactly one edge when the access was taken on the
  // edge that sampled its setup phase, and one edge either way where that edge meets a clk_dsp edge.
  longint  answer_earliest;
  longint  answer_latest;
  realtime dsp_edge_time = 0;

  always @(posedge clk_dsp) dsp_edge_time = $realtime;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int     waited = 0;
    longint sampled;
    bit     coincident;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    @(posedge pclk);
    coincident = $realtime - dsp_edge_time < 1ps || $realtime - dsp_edge_time >= DSP_PERIOD_PS * 1ps;
    sampled = est_edge_at(dsp_edge);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT_PCLK) begin
        fail($sformatf("no apb_pready in %0d pclk cycles of a %s of 0x%03h", APB_TIMEOUT_PCLK,
                       write ? "write" : "read", address));
        finish_test();
      end
    end while (apb_pready !== 1'b1);
    if (waited == 4) begin
      answer_earliest = sampled + 4 - coincident;
      answer_latest = sampled + 4 + coincident;
    end else begin
      answer_earliest = sampled + 4 - coincident;
      answer_latest = est_edge_at(dsp_edge);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
    if (error !== 1'b0 || $isunknown(rdata)) begin
      fail($sformatf("read of %s refused or unknown (pslverr %b, data 0x%08h)", name, error, rdata));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input string name, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to %s refused", wdata, name));
    end
  endtask

  // Reset the clk_dsp and clk_est domains and wait for the end of the clear
  task automatic reset_dsp();
    logic [31:0] status;
    logic error;
    longint start;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    repeat (20) @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    @(negedge clk_dsp);
    reset_edge = dsp_edge;
    for (int x = 0; x < 2; x++) begin
      swap_request[x].delete();
      marker_edge[x].delete();
    end

    start = dsp_edge;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      if (error === 1'b0 && status[0] === 1'b0) begin
        break;
      end
      if (dsp_edge - start > 2 * CLEAR_TIMEOUT_EST) begin
        fail($sformatf("STATUS reads 0x%08h %0d clk_est cycles after the reset", status, CLEAR_TIMEOUT_EST));
        finish_test();
      end
    end
    $display("interval: reset at clk_dsp edge %0d, clear ended by clk_est edge %0d", reset_edge,
             est_edge_at(dsp_edge));
  endtask

  // Spectrum completions seen in SPECTRA_CNT, each between two clk_est edges
  typedef struct {
    int     input_index;
    longint earliest;
    longint latest;
  } completion_t;

  completion_t completions [$];
  logic [15:0] last_count [2];
  longint      last_answer;

  task automatic poll_spectra();
    logic [31:0] count;
    read_register(ADDR_SPECTRA_CNT, "SPECTRA_CNT", count);
    for (int x = 0; x < 2; x++) begin
      logic [15:0] now = count[16*x +: 16];
      if (now != last_count[x]) begin
        if (now != last_count[x] + 16'd1) begin
          fail($sformatf("SPECTRA_CNT of %s went from %0d to %0d between two reads", x == 0 ? "A" : "B",
                         last_count[x], now));
        end
        completions.push_back('{x, last_answer, answer_latest - 1});
        last_count[x] = now;
      end
    end
    last_answer = answer_earliest;
  endtask

  function automatic int spectra_of(input int x);
    int count = 0;
    foreach (completions[i]) begin
      if (completions[i].input_index == x) count++;
    end
    return count;
  endfunction

  // Poll until each input has the markers asked for and a spectrum after its last one
  task automatic run_until(input string name, input int swaps_a, input int swaps_b, input longint timeout_est);
    longint start = est_edge_at(dsp_edge);
    int swaps [2] = '{swaps_a, swaps_b};
    forever begin
      bit done = 1'b1;
      poll_spectra();
      for (int x = 0; x < 2; x++) begin
        if (swaps[x] > 0) begin
          if (swap_request[x].size() < swaps[x]) begin
            done = 1'b0;
          end else begin
            bit after = 1'b0;
            foreach (completions[i]) begin
              if (completions[i].input_index == x && completions[i].earliest > swap_request[x][swaps[x] - 1]) begin
                after = 1'b1;
              end
            end
            done &= after;
          end
        end
      end
      if (done) break;
      if (est_edge_at(dsp_edge) - start > timeout_est) begin
        fail($sformatf("%s: %0d swaps of A and %0d of B in %0d clk_est cycles, %0d and %0d awaited", name,
                       swap_request[0].size(), swap_request[1].size(), timeout_est, swaps_a, swaps_b));
        return;
      end
    end
  endtask

  // Start a configuration from a fresh reset, and clear INTERVAL after the first spectrum
  longint clear_edge;

  task automatic start_config(input string name, input logic [31:0] ctrl);
    logic [31:0] interval;
    longint start;
    $display("interval: %s, CTRL 0x%08h", name, ctrl);
    reset_dsp();
    completions.delete();
    last_count = '{16'd0, 16'd0};
    last_answer = est_edge_at(dsp_edge);
    write_register(ADDR_CTRL, "CTRL", ctrl);
    start = est_edge_at(dsp_edge);
    while (completions.size() == 0) begin
      poll_spectra();
      if (est_edge_at(dsp_edge) - start > 2 * INTERVAL_LIMIT) begin
        fail($sformatf("%s: no spectrum within %0d clk_est cycles of the CTRL write", name, 2 * INTERVAL_LIMIT));
        return;
      end
    end
    read_register(ADDR_INTERVAL, "INTERVAL", interval);
    $display("interval: %s first spectrum by clk_est edge %0d, INTERVAL then reads %0d (not judged)", name,
             completions[0].latest, interval[15:0]);
    write_register(ADDR_INTERVAL, "INTERVAL", 32'h0);
    clear_edge = answer_latest;
  endtask

  // Judge INTERVAL and print the figures of a configuration
  int judged = 0;
  int largest = 0;

  task automatic finish_config(input string name, input bit steady, input bit b_filtered,
                              input longint timed_from);
    logic [31:0] interval;
    logic [31:0] swap_count;
    longint low = 0;
    longint high = 0;
    int value;

    read_register(ADDR_INTERVAL, "INTERVAL", interval);
    read_register(ADDR_SWAP_CNT, "SWAP_CNT", swap_count);
    value = interval[15:0];
    $display("INTERVAL %s %0d", name, value);
    judged++;
    if (value > largest) largest = value;
    if (interval[31:16] != 16'd0) begin
      fail($sformatf("%s: INTERVAL reads 0x%08h, bits 31:16 set", name, interval));
    end
    if (value == 0 || value == 16'hFFFF || value > INTERVAL_LIMIT) begin
      fail($sformatf("%s: INTERVAL %0d clk_est cycles against the limit of %0d", name, value, INTERVAL_LIMIT));
    end

    // Bound the longest interval from the completions seen after the clear
    for (int i = 1; i < completions.size(); i++) begin
      if (completions[i].earliest > clear_edge) begin
        low = (completions[i].earliest - completions[i - 1].latest > low) ?
              completions[i].earliest - completions[i - 1].latest : low;
        high = (completions[i].latest - completions[i - 1].earliest > high) ?
               completions[i].latest - completions[i - 1].earliest : high;
      end
    end
    $display("interval: %s longest interval seen in SPECTRA_CNT %0d to %0d clk_est cycles, %0d spectra of A, %0d of B",
             name, low, high, spectra_of(0), spectra_of(1));
    if (value > high + 2 || (steady && value < low - 2)) begin
      fail($sformatf("%s: INTERVAL %0d outside the %0d to %0d cycles seen in SPECTRA_CNT", name, value, low, high));
    end

    // Compare SWAP_CNT with the markers of each input that was never bypassed
    if (swap_count[15:0] != 16'(marker_edge[0].size())) begin
      fail($sformatf("%s: SWAP_CNT of A reads %0d after %0d markers", name, swap_count[15:0], marker_edge[0].size()));
    end
    if (b_filtered && swap_count[31:16] != 16'(marker_edge[1].size())) begin
      fail($sformatf("%s: SWAP_CNT of B reads %0d after %0d markers", name, swap_count[31:16], marker_edge[1].size()));
    end

    // Time each loop swap request after timed_from to the next spectrum of its input
    // The range that every swap's bracket contains is printed too, since the delay repeats while one loop runs.
    if (timed_from >= 0) begin
      for (int x = 0; x < 2; x++) begin
        longint common_low = 0;
        longint common_high = 1 << 30;
        longint lowest = 1 << 30;
        longint highest = 0;
        int     timed = 0;
        for (int s = 0; s < swap_request[x].size(); s++) begin
          if (swap_request[x][s] <= timed_from) continue;
          foreach (completions[i]) begin
            if (completions[i].input_index == x && completions[i].earliest > swap_request[x][s]) begin
              longint low_cycles = completions[i].earliest - swap_request[x][s];
              longint high_cycles = completions[i].latest - swap_request[x][s];
              $display("SWAP_TO_SPECTRUM %s %s %0d %0d %0d", name, x == 0 ? "A" : "B", s + 1, low_cycles,
                       high_cycles);
              common_low = low_cycles > common_low ? low_cycles : common_low;
              lowest = low_cycles < lowest ? low_cycles : lowest;
              highest = high_cycles > highest ? high_cycles : highest;
              common_high = high_cycles < common_high ? high_cycles : common_high;
              timed++;
              break;
            end
          end
        end
        if (timed > 0 && common_low <= common_high) begin
          $display("interval: %s swap request of %s to its next spectrum, within every bracket: %0d to %0d clk_est cycles",
                   name, x == 0 ? "A" : "B", common_low, common_high);
        end else if (timed > 0) begin
          $display("interval: %s swap request of %s to its next spectrum: %0d to %0d clk_est cycles, not the same on every swap",
                   name, x == 0 ? "A" : "B", lowest, highest);
        end
      end
    end
  endtask

  // Generous bound on the wait for a swap: a step and its spectra at well over the limit
  function automatic longint swap_timeout(input int spectra, input int swaps);
    return longint'(swaps) * (spectra + 1) * 3 * INTERVAL_LIMIT;
  endfunction

  task automatic finish_test();
    $display("interval: %0d configurations judged, largest INTERVAL %0d, %0d failures", judged, largest, errors);
    if (errors != 0 || judged != 7) begin
      $error("interval: %0d failures", errors);
      $display("INTERVAL FAIL");
    end else begin
      $display("INTERVAL PASS");
    end
    $finish;
  endtask

  longint stop_edge;

  initial begin
    $display("interval: TAPS=%0d, clk_dsp period %0d ps, pclk period 10 ns", TAPS, DSP_PERIOD_PS);

    // Hold both resets with the clocks running
    // The design's assertions are off until then, since the clk_est reset is unknown before the first clk_dsp edge.
    $assertoff(0, dut);
    repeat (20) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    $asserton(0, dut);
    repeat (4) @(posedge pclk);

    // One loop alone
    start_config("a_alone", 32'h0003_0121);
    run_until("a_alone", 3, 0, swap_timeout(1, 4));
    finish_config("a_alone", 1'b1, 1'b1, 0);

    start_config("b_alone", 32'h0003_0122);
    run_until("b_alone", 0, 3, swap_timeout(1, 4));
    finish_config("b_alone", 1'b1, 1'b1, 0);

    start_config("a_spectra2", 32'h0003_0221);
    run_until("a_spectra2", 2, 0, swap_timeout(2, 3));
    finish_config("a_spectra2", 1'b1, 1'b1, 0);

    start_config("a_spectra4", 32'h0003_0421);
    run_until("a_spectra4", 2, 0, swap_timeout(4, 3));
    finish_config("a_spectra4", 1'b1, 1'b1, 0);

    // Both loops
    start_config("both", 32'h0003_0123);
    run_until("both", 3, 3, swap_timeout(1, 7));
    finish_config("both", 1'b1, 1'b1, -1);

    // Loop B stopped while both run: by BYPASS_B, then by clearing ADAPT_B
    // Each starts with both loops, and B is stopped after its first swap with INTERVAL cleared just before,
    // so the intervals across the stop and those of A alone after it are judged.
    start_config("a_b_bypassed", 32'h0003_0123);
    run_until("a_b_bypassed", 1, 1, swap_timeout(1, 3));
    write_register(ADDR_INTERVAL, "INTERVAL", 32'h0);
    clear_edge = answer_latest;
    write_register(ADDR_CTRL, "CTRL", 32'h0003_012B);
    stop_edge = answer_latest;
    run_until("a_b_bypassed", swap_request[0].size() + 3, 0, swap_timeout(1, 5));
    finish_config("a_b_bypassed", 1'b0, 1'b0, stop_edge);

    start_config("a_b_held", 32'h0003_0123);
    run_until("a_b_held", 1, 1, swap_timeout(1, 3));
    write_register(ADDR_INTERVAL, "INTERVAL", 32'h0);
    clear_edge = answer_latest;
    write_register(ADDR_CTRL, "CTRL", 32'h0003_0121);
    stop_edge = answer_latest;
    run_until("a_b_held", swap_request[0].size() + 3, 0, swap_timeout(1, 5));
    finish_config("a_b_held", 1'b0, 1'b1, stop_edge);

    finish_test();
  end

endmodule
