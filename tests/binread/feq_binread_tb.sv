// Bin reads around the loop swap

`timescale 1ns/1ps

module feq_binread_tb;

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
  localparam logic [11:0] ADDR_GAIN = 12'h400;
  localparam logic [11:0] ADDR_AVG_A = 12'h800;

  // ADAPT_A alone, AVG_SHIFT 0, SPECTRA 1, DEADBAND 3 as after reset
  localparam logic [31:0] CTRL_LOOP_A = 32'h0003_0101;

  localparam int GAIN_ONE = 16384;
  localparam int SWAPS = 6;
  localparam int APB_TIMEOUT_PCLK = 2000;
  localparam int CLEAR_TIMEOUT_EST = 4000;
  localparam int SWAP_TIMEOUT_EST = 3 * 2400;

  // The realized-gain pass runs about 256 clk_est cycles after the swap request, which STATUS does not show
  localparam int QUIET_AFTER_EST = 400;

  // The next spectrum's power pass starts more than 1,000 clk_est cycles after the swap
  localparam int ANSWER_LIMIT_EST = 1000;

  // Stimulus: tones on whole bins of the 512-sample frame, repeated, with bins 203 to 227 read
  localparam int PATTERN = 512;
  localparam int TONES = 9;
  localparam int TONE_BINS [TONES] = '{37, 91, 146, 203, 211, 219, 227, 241, 253};
  localparam real TONE_AMPLITUDE = 45.0;
  localparam int READ_BINS = 4;
  localparam int READ_BIN [READ_BINS] = '{203, 211, 219, 227};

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

  // Count clk_dsp edges, two to a clk_est cycle
  longint dsp_edge = 0;

  always @(posedge clk_dsp) dsp_edge <= dsp_edge + 1;

  // Build the pattern and drive four samples a cycle on A, silence on B
  logic signed [9:0] pattern_a [PATTERN];

  initial begin
    for (int n = 0; n < PATTERN; n++) begin
      real value;
      value = 0.0;
      for (int t = 0; t < TONES; t++) begin
        value += TONE_AMPLITUDE * $cos(2.0 * 3.14159265358979 * TONE_BINS[t] * n / PATTERN + 0.7 * t);
      end
      pattern_a[n] = 10'($rtoi(value + (value < 0.0 ? -0.5 : 0.5)));
    end
  end

  int pattern_cycle = 0;

  always @(negedge clk_dsp) begin
    for (int slot = 0; slot < 4; slot++) begin
      conv_a_data[10*slot +: 10] <= pattern_a[4*pattern_cycle + slot];
    end
    pattern_cycle <= (pattern_cycle + 1) % (PATTERN / 4);
  end

  // Record the swap markers of A
  int      markers = 0;
  longint  marker_edge;
  realtime marker_time;

  always @(negedge clk_dsp) begin
    if (rst_dsp_n && chan_a_swap === 1'b1) begin
      markers++;
      marker_edge = dsp_edge;
      marker_time = $realtime;
      $display("binread: chan_a_swap %0d at %0t", markers, $realtime);
    end
  end

  function automatic longint est_since_marker();
    return (dsp_edge - marker_edge) / 2;
  endfunction

  // APB master
  // Each transfer keeps the time of the pclk edge that sampled its setup phase and of the edge that saw
  // apb_pready, and the number of markers seen by then.
  typedef struct {
    logic [31:0] data;
    realtime     setup_time;
    int          markers_at_ready;
    longint      est_after_marker;
  } answer_t;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output answer_t answer, output logic error);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    @(posedge pclk);
    answer.setup_time = $realtime;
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
    answer.data = apb_prdata;
    answer.markers_at_ready = markers;
    answer.est_after_marker = est_since_marker();
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, input string name, output answer_t answer);
    logic error;
    apb_transfer(1'b0, address, 32'h0, answer, error);
    if (error !== 1'b0 || $isunknown(answer.data)) begin
      fail($sformatf("read of %s refused or unknown (pslverr %b, data 0x%08h)", name, error, answer.data));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input string name, input logic [31:0] wdata);
    answer_t answer;
    logic error;
    apb_transfer(1'b1, address, wdata, answer, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to %s refused", wdata, name));
    end
  endtask

  task automatic read_avg(input int bin, output answer_t answer);
    read_register(ADDR_AVG_A + 12'(4 * bin), $sformatf("AVG_A bin %0d", bin), answer);
  endtask

  task automatic read_gain(input int bin, output answer_t answer);
    read_register(ADDR_GAIN + 12'(4 * bin), $sformatf("GAIN bin %0d", bin), answer);
    if (answer.data[31:16] != 16'(GAIN_ONE)) begin
      fail($sformatf("GAIN bin %0d reads 0x%08h: B half %0d, but loop B is off and the clear wrote %0d", bin,
                     answer.data, answer.data[31:16], GAIN_ONE));
    end
  endtask

  // Time-out over the whole run
  initial begin
    #((SWAPS + 2) * SWAP_TIMEOUT_EST * 2 * DSP_PERIOD_PS * 1ps);
    fail($sformatf("time-out after %0d swaps of A, %0d asked for", markers, SWAPS));
    finish_test();
  end

  // Wait for the end of the clear of the average macros
  task automatic wait_for_clear();
    answer_t status;
    logic error;
    longint start = dsp_edge;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, status, error);
      if (error === 1'b0 && status.data[0] === 1'b0) break;
      if (dsp_edge - start > 2 * CLEAR_TIMEOUT_EST) begin
        fail($sformatf("STATUS reads 0x%08h %0d clk_est cycles after the reset", status.data, CLEAR_TIMEOUT_EST));
        finish_test();
      end
    end
    $display("binread: clear ended, STATUS 0x%08h", status.data);
  endtask

  // Words seen around each swap
  int noted [READ_BINS];
  int noted_swaps [READ_BINS];
  int noted_at [READ_BINS];
  int gain_after [READ_BINS];
  int gain_before [READ_BINS];
  int started_after = 0;
  int held_reads = 0;

  // Check a read that was started before the swap and answered after it
  // A bin read taken while the engine's step runs waits for the whole step, so it must return the word
  // that the realized-gain pass wrote.
  bit     held_valid;
  bit     held_is_gain;
  int     held_bin;
  int     held_value;
  longint held_est;

  task automatic keep_held(input int swap, input bit is_gain, input int bin, input answer_t answer);
    held_valid = 1'b1;
    held_is_gain = is_gain;
    held_bin = bin;
    held_value = is_gain ? int'(answer.data[15:0]) : int'(answer.data);
    held_est = answer.est_after_marker;
    held_reads++;
    $display("binread: swap %0d %s bin %0d started %0.1f ns before the marker, answered %0d clk_est cycles after it: %0d",
             swap, is_gain ? "GAIN" : "AVG_A", bin, (marker_time - answer.setup_time) / 1ns, held_est, held_value);
    if (!is_gain && held_value != 0) begin
      fail($sformatf("swap %0d: AVG_A bin %0d started before the swap and answered after it reads %0d, expected 0",
                     swap, bin, held_value));
    end
  endtask

  // Note the average of one read bin from the spectrum ahead of the swap
  // The power pass keeps the macro busy on every cycle, so a read that arrives during it waits and is served in
  // the free cycles between the pass and the step, with the new average. In a held swap a read follows once
  // STATUS shows the step, and it must wait for the whole step.
  task automatic note_average(input int swap, input bit held, output bit was_held);
    answer_t answer;
    int      index = (swap - 1) % READ_BINS;
    int      held_index = swap % READ_BINS;
    bit      is_gain = swap % 4 == 0;

    // Read one bin until its power arrives, a different bin at each swap
    was_held = 1'b0;
    do begin
      read_avg(READ_BIN[index], answer);
      if (answer.markers_at_ready >= swap) begin
        keep_held(swap, 1'b0, READ_BIN[index], answer);
        was_held = 1'b1;
        return;
      end
    end while (answer.data == 0);
    noted[index] = answer.data;
    noted_swaps[index]++;
    noted_at[index] = swap;
    $display("binread: swap %0d AVG_A bin %0d before the swap: %0d, answered %0.1f ns after its setup", swap,
             READ_BIN[index], answer.data, ($realtime - answer.setup_time) / 1ns);
    if (!held) return;

    // Wait for the step in STATUS
    do begin
      read_register(ADDR_STATUS, "STATUS", answer);
    end while (answer.data[4] !== 1'b1 && markers < swap);
    if (markers >= swap) begin
      fail($sformatf("swap %0d: STATUS never showed ADAPT_BUSY before the marker", swap));
      return;
    end

    // Hold a read across the swap, of GAIN at every second held swap and of AVG_A at the others
    if (is_gain) begin
      read_gain(READ_BIN[held_index], answer);
    end else begin
      read_avg(READ_BIN[held_index], answer);
    end
    if (answer.markers_at_ready < swap) begin
      fail($sformatf("swap %0d: %s bin %0d started while STATUS showed ADAPT_BUSY was answered before the marker",
                     swap, is_gain ? "GAIN" : "AVG_A", READ_BIN[held_index]));
      return;
    end
    keep_held(swap, is_gain, READ_BIN[held_index], answer);
    was_held = 1'b1;
  endtask

  // Read every bin after one swap of A
  task automatic check_swap(input int swap, input bit held);
    answer_t answer;
    longint  last_est = 0;
    bit      changed = 1'b0;
    bit      was_held;
    realtime first_setup;

    $display("binread: swap %0d, %s", swap, held ? "a read held across the swap" : "reads started after the marker");
    held_valid = 1'b0;
    note_average(swap, held, was_held);

    // Start the reads in the pclk cycle after the marker
    if (!held) begin
      if (was_held) begin
        fail($sformatf("swap %0d: a read before the swap was held across it, so no read started after the marker",
                       swap));
      end
      wait (markers >= swap);
    end

    for (int i = READ_BINS - 1; i >= 0; i--) begin
      int bin = READ_BIN[i];
      int avg;
      read_avg(bin, answer);
      if (i == READ_BINS - 1) begin
        first_setup = answer.setup_time;
        if (!held) begin
          $display("binread: swap %0d first read sampled %0.1f ns after the marker", swap,
                   (first_setup - marker_time) / 1ns);
          if (first_setup - marker_time > 2 * 2 * APB_HALF_PERIOD) begin
            fail($sformatf("swap %0d: first read sampled %0.1f ns after the marker", swap,
                           (first_setup - marker_time) / 1ns));
          end else begin
            started_after++;
          end
        end
      end
      if (answer.est_after_marker > last_est) last_est = answer.est_after_marker;
      if (answer.data != 0) begin
        fail($sformatf("swap %0d: AVG_A bin %0d read after the swap is %0d, expected 0 (%0d before swap %0d)", swap, bin,
                       answer.data, noted[i], noted_at[i]));
      end
      avg = answer.data;
      read_gain(bin, answer);
      gain_after[i] = answer.data[15:0];
      $display("BINREAD %0d %0d avg=%0d gain=%0d", swap, bin, avg, gain_after[i]);
    end
    $display("binread: swap %0d last AVG_A answered %0d clk_est cycles after the marker", swap, last_est);
    if (last_est > ANSWER_LIMIT_EST) begin
      fail($sformatf("swap %0d: AVG_A answered %0d clk_est cycles after the marker, over %0d", swap, last_est,
                     ANSWER_LIMIT_EST));
    end

    // Wait until the loop is quiet, then read each gain again
    while (est_since_marker() < QUIET_AFTER_EST) @(posedge pclk);
    forever begin
      read_register(ADDR_STATUS, "STATUS", answer);
      if (answer.data[4] === 1'b0 && answer.data[1] === 1'b0) break;
    end
    for (int i = READ_BINS - 1; i >= 0; i--) begin
      int bin = READ_BIN[i];
      read_gain(bin, answer);
      $display("binread: swap %0d GAIN bin %0d %0d clk_est cycles after the marker: %0d, after the swap %0d", swap,
               bin, answer.est_after_marker, answer.data[15:0], gain_after[i]);
      if (answer.data[15:0] != gain_after[i]) begin
        fail($sformatf("swap %0d: GAIN bin %0d read after the swap is %0d, expected %0d", swap, bin, gain_after[i],
                       answer.data[15:0]));
      end
      if (held_valid && held_is_gain && held_bin == bin && held_value != answer.data[15:0]) begin
        fail($sformatf("swap %0d: GAIN bin %0d started before the swap and answered after it reads %0d, expected %0d",
                       swap, bin, held_value, answer.data[15:0]));
      end
      if (swap > 1 && answer.data[15:0] != gain_before[i]) changed = 1'b1;
      gain_before[i] = answer.data[15:0];
    end
    if (swap > 1 && !changed) begin
      fail($sformatf("swap %0d: no gain of the read bins changed, so the gain comparison tells no swap apart", swap));
    end

    // Show that every read came before the next spectrum of A
    read_register(ADDR_SPECTRA_CNT, "SPECTRA_CNT", answer);
    if (answer.data[15:0] != 16'(swap)) begin
      fail($sformatf("swap %0d: SPECTRA_CNT of A reads %0d after the reads, expected %0d", swap, answer.data[15:0],
                     swap));
    end
    read_register(ADDR_SWAP_CNT, "SWAP_CNT", answer);
    if (answer.data[15:0] != 16'(swap)) begin
      fail($sformatf("swap %0d: SWAP_CNT of A reads %0d, expected %0d", swap, answer.data[15:0], swap));
    end
    $display("binread: swap %0d checked %0d clk_est cycles after the marker, before the next spectrum of A", swap,
             answer.est_after_marker);
    if (held && !held_valid) begin
      fail($sformatf("swap %0d: no read was answered across the swap", swap));
    end
  endtask

  task automatic finish_test();
    for (int i = 0; i < READ_BINS; i++) begin
      $display("binread: bin %0d had a nonzero average before the swap %0d times", READ_BIN[i], noted_swaps[i]);
      if (noted_swaps[i] == 0) begin
        fail($sformatf("bin %0d never had a nonzero average before a swap, so its reads after the swap show nothing",
                       READ_BIN[i]));
      end
    end
    if (started_after < SWAPS / 2 || held_reads < SWAPS / 2) begin
      fail($sformatf("%0d swaps with reads started after the marker and %0d with a held read, %0d of each asked for",
                     started_after, held_reads, SWAPS / 2));
    end
    $display("binread: %0d swaps, %0d with reads started after the marker, %0d with a held read, %0d failures",
             markers, started_after, held_reads, errors);
    if (errors != 0) begin
      $error("binread: %0d failures", errors);
      $display("BINREAD FAIL");
    end else begin
      $display("BINREAD PASS");
    end
    $finish;
  endtask

  initial begin
    $display("binread: TAPS=%0d, clk_dsp period %0d ps, pclk period 10 ns", TAPS, DSP_PERIOD_PS);

    // Hold both resets with the clocks running
    // The design's assertions are off until then, since the clk_est reset is unknown before the first clk_dsp edge.
    $assertoff(0, dut);
    repeat (20) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    $asserton(0, dut);
    repeat (4) @(posedge pclk);

    // Run loop A alone, each average the last spectrum's power
    wait_for_clear();
    write_register(ADDR_CTRL, "CTRL", CTRL_LOOP_A);
    $display("binread: CTRL 0x%08h written", CTRL_LOOP_A);

    // Alternate reads started after the marker with a read held across the swap
    for (int swap = 1; swap <= SWAPS; swap++) begin
      check_swap(swap, swap % 2 == 0);
    end
    finish_test();
  end

endmodule
