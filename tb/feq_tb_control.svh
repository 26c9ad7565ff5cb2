// Register-level steps shared by the runs

  int spectra_offset [2] = '{0, 0};
  int alt_from = -1;

  // Expected loop results, following A onto the alternate stimulus after record alt_from
  function automatic bank_t expected_bank(int x, int step);
    if (x == 0 && alt_from >= 0 && step == alt_from + 1) begin
      return alt_bank(alt_from);
    end
    return case_bank(x, step);
  endfunction

  function automatic logic [31:0] expected_gain(int x, int step, int bin);
    if (x == 0 && alt_from >= 0 && step == alt_from + 1) begin
      return alt_gain(alt_from, bin);
    end
    return case_gain(x, step, bin);
  endfunction

  function automatic logic [31:0] expected_power(int x, int step, int bin);
    if (x == 0 && alt_from >= 0 && step == alt_from) begin
      return alt_power(alt_from, bin);
    end
    if (x == 0 && alt_from >= 0 && step == alt_from + 1) begin
      return alt_power_after(alt_from, bin);
    end
    return case_power(x, step, bin);
  endfunction

  // Write CTRL and tell the output checker which bypass changes to expect
  task automatic set_ctrl(input logic [31:0] value, input bit immediate = 1'b0);
    logic error;
    bit   changes [2];
    for (int x = 0; x < 2; x++) begin
      changes[x] = reg_ctrl[2+x] != value[2+x];
      if (changes[x]) begin
        pend_bypass[x] = 1'b1;
        pend_bypass_value[x] = value[2+x];
        pend_bypass_deadline[x] = 0;
      end
    end
    apb_write(ADDR_CTRL, value, error, immediate);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to CTRL refused", value));
      for (int x = 0; x < 2; x++) begin
        if (changes[x]) begin
          pend_bypass[x] = 1'b0;
        end
      end
      return;
    end
    reg_ctrl = value & CTRL_FIELDS;
    for (int x = 0; x < 2; x++) begin
      if (changes[x] && pend_bypass[x]) begin
        pend_bypass_deadline[x] = apb_done_edge + BYPASS_DELAY + LATENCY;
      end
    end
  endtask

  // Write a shadow bank and read it back
  task automatic write_taps(input int x, input bank_t bank);
    logic [11:0] base;
    logic [31:0] value;
    base = x ? ADDR_TAP_B : ADDR_TAP_A;
    for (int d = 0; d < half; d++) begin
      expect_write(base + 12'(4 * d), {20'h0, bank[12*d +: 12]}, $sformatf("TAP_%s[%0d]", input_name(x), d));
    end
    shadow_bank[x] = bank;
    check_taps(x, bank, "shadow bank");
  endtask

  task automatic check_taps(input int x, input bank_t bank, input string what);
    logic [11:0] base;
    logic [31:0] expected;
    base = x ? ADDR_TAP_B : ADDR_TAP_A;
    for (int d = 0; d < half; d++) begin
      expected = 32'(sign12(bank[12*d +: 12]));
      expect_read(base + 12'(4 * d), expected, $sformatf("TAP_%s[%0d], %s", input_name(x), d, what));
    end
  endtask

  // Compare SWAP_CNT with the swaps seen at the pins
  task automatic check_swap_count(input string when);
    logic [31:0] count;
    logic [31:0] expected;
    read_served(ADDR_SWAP_CNT, count, "SWAP_CNT");
    expected = {16'(swaps_seen[1]), 16'(swaps_seen[0])};
    if (count !== expected) begin
      fail($sformatf("SWAP_CNT %s: expected 0x%08h from the markers seen, read 0x%08h", when, expected, count));
    end
  endtask

  // Software swap of the inputs in mask. A loop swap already expected stays expected.
  task automatic software_swap(input logic [1:0] mask, input bit accept);
    logic error;
    bit   loop_owned [2];
    for (int x = 0; x < 2; x++) begin
      loop_owned[x] = pend_swap[x] && pend_swap_loop[x];
      if (mask[x] && !loop_owned[x]) begin
        pend_swap[x] = 1'b1;
        pend_swap_loop[x] = 1'b0;
        pend_bank[x] = shadow_bank[x];
      end
    end
    apb_write(ADDR_SWAP, {30'h0, mask}, error);
    if (error !== 1'b0) begin
      if (accept) begin
        fail($sformatf("write of 0x%0h to SWAP refused", mask));
      end
      for (int x = 0; x < 2; x++) begin
        if (mask[x] && !loop_owned[x]) begin
          if (!pend_swap[x]) begin
            fail($sformatf("refused SWAP still swapped input %s", input_name(x)));
          end
          pend_swap[x] = 1'b0;
        end
      end
      return;
    end
    if (!accept) begin
      fail($sformatf("write of 0x%0h to SWAP accepted, expected apb_pslverr", mask));
    end
    wait_status_clear({29'h0, mask, 1'b0}, SWAP_WAIT_EST, "the swap to complete");
    settle_swaps(mask);
  endtask

  // Resolve swaps that completed, by STATUS, without a marker at the pins
  task automatic settle_swaps(input logic [1:0] mask);
    for (int x = 0; x < 2; x++) begin
      if (mask[x] && pend_swap[x]) begin
        if (cur_bypass[x] && !pend_bypass[x]) begin
          take_silent_swap(x);
        end else begin
          fail($sformatf("SWAP_PENDING_%s cleared but the new bank never reached chan_%s_data",
                         input_name(x), x ? "b" : "a"));
          pend_swap[x] = 1'b0;
        end
      end
    end
  endtask

  // Let the loop of one input run from the record that matches its swaps
  function automatic void arm_loop(int x);
    loop_armed[x] = 1'b1;
    if (loop_step[x] < case_steps) begin
      pend_swap[x] = 1'b1;
      pend_swap_loop[x] = 1'b1;
      pend_bank[x] = case_bank(x, loop_step[x] + 1);
    end
  endfunction

  // Stop expecting further loop swaps once the loop is idle
  function automatic void disarm_loop(int x);
    loop_armed[x] = 1'b0;
    if (pend_swap_loop[x]) begin
      pend_swap[x] = 1'b0;
      pend_swap_loop[x] = 1'b0;
    end
  endfunction

  // Start the loops in mask from their reset state
  task automatic start_loops(input logic [1:0] mask, input logic [31:0] ctrl_fields);
    for (int x = 0; x < 2; x++) begin
      if (mask[x]) begin
        arm_loop(x);
      end
    end
    set_ctrl((ctrl_fields & ~32'h3) | {30'h0, mask});
  endtask

  // Hold both loops and wait until they are idle
  task automatic hold_loops();
    set_ctrl(reg_ctrl & ~32'h3);
    for (int x = 0; x < 2; x++) begin
      loop_armed[x] = 1'b0;
    end
    wait_loop_idle();
    for (int x = 0; x < 2; x++) begin
      disarm_loop(x);
    end
  endtask

  task automatic wait_swaps(input int x, input int count);
    waiting_for = $sformatf("swap %0d of input %s", count, input_name(x));
    wait (swaps_seen[x] >= count);
    waiting_for = "";
  endtask

  // Bins of one window, either exactly or as one of the values the loop passes through
  task automatic check_gain_bins(input int step_a, input int step_b, input int first, input int stride, input string when);
    logic [31:0] rdata;
    logic [31:0] expected;
    int          misses;
    misses = 0;
    for (int k = first; k < BINS; k += stride) begin
      expected = {expected_gain(1, step_b, k)[15:0], expected_gain(0, step_a, k)[15:0]};
      read_served(ADDR_GAIN + 12'(4 * k), rdata, "GAIN");
      if (rdata !== expected) begin
        misses++;
        if (misses <= 4) begin
          fail($sformatf("GAIN bin %0d %s: expected 0x%08h (step %0d of A, %0d of B), read 0x%08h",
                         k, when, expected, step_a, step_b, rdata));
        end
      end
    end
    if (misses > 4) begin
      fail($sformatf("GAIN %s: %0d bins differ in all", when, misses));
    end
  endtask

  task automatic check_average_bins(input int x, input int step, input bit cleared, input int first,
                                    input int stride, input string when);
    logic [31:0] rdata;
    logic [31:0] expected;
    int          misses;
    misses = 0;
    for (int k = first; k < BINS; k += stride) begin
      expected = cleared ? 32'h0 : expected_power(x, step, k);
      read_served((x ? ADDR_AVG_B : ADDR_AVG_A) + 12'(4 * k), rdata, $sformatf("AVG_%s", input_name(x)));
      if (rdata !== expected) begin
        misses++;
        if (misses <= 4) begin
          fail($sformatf("AVG_%s bin %0d %s: expected 0x%08h (%s), read 0x%08h", input_name(x), k, when,
                         expected, cleared ? "cleared" : $sformatf("power of step %0d", step), rdata));
        end
      end
    end
    if (misses > 4) begin
      fail($sformatf("AVG_%s %s: %0d bins differ in all", input_name(x), when, misses));
    end
  endtask

  // Read one bin while the loop runs: each word must be one the loop can hold at that time
  task automatic sample_running_bin(input int x, input int k);
    logic [31:0] rdata;
    logic [15:0] gain;
    int          low;
    int          high;
    bit          found;
    low = loop_step[x];
    read_served((x ? ADDR_AVG_B : ADDR_AVG_A) + 12'(4 * k), rdata, "AVG");
    high = loop_step[x];
    found = rdata == 32'h0;
    for (int s = low; s <= high; s++) begin
      found |= rdata == case_power(x, s, k);
    end
    if (!found) begin
      fail($sformatf("AVG_%s bin %0d while the loop runs: 0x%08h is neither 0 nor the power of steps %0d to %0d",
                     input_name(x), k, rdata, low, high));
    end
    low = loop_step[x];
    read_served(ADDR_GAIN + 12'(4 * k), rdata, "GAIN");
    high = loop_step[x] + 1 > case_steps ? case_steps : loop_step[x] + 1;
    gain = x ? rdata[31:16] : rdata[15:0];
    found = 1'b0;
    for (int s = low; s <= high; s++) begin
      found |= gain == case_gain(x, s, k)[15:0];
    end
    if (!found) begin
      fail($sformatf("GAIN bin %0d of %s while the loop runs: 0x%04h is not a gain of steps %0d to %0d",
                     k, input_name(x), gain, low, high));
    end
  endtask

  // Exact check of a held loop: taps, gains, averages and counters
  task automatic check_held_loops(input int spectra_setting, input string when, input int stride = 1);
    logic [31:0] spectra;
    logic [31:0] clips;
    int          count;
    int          since_swap;
    check_swap_count(when);
    read_clip_count(clips, when);
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    for (int x = 0; x < 2; x++) begin
      check_taps(x, expected_bank(x, loop_step[x]), $sformatf("%s, step %0d", when, loop_step[x]));
    end
    check_gain_bins(loop_step[0], loop_step[1], 0, stride, when);
    for (int x = 0; x < 2; x++) begin
      count = int'(x ? spectra[31:16] : spectra[15:0]);
      since_swap = count - spectra_offset[x] - loop_step[x] * spectra_setting;
      if (since_swap < 0 || since_swap > spectra_setting) begin
        fail($sformatf("SPECTRA_CNT of %s %s: %0d spectra for %0d steps of %0d, %0d discarded by a hold",
                       input_name(x), when, count, loop_step[x], spectra_setting, spectra_offset[x]));
      end else begin
        check_average_bins(x, loop_step[x], since_swap == 0, x % stride, stride, when);
      end
    end
  endtask

  // Check every register against its reset value
  task automatic check_reset_values(input string when);
    logic [31:0] status;
    expect_read(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_read(ADDR_CTRL, CTRL_RESET, {"CTRL ", when});
    read_served(ADDR_STATUS, status, "STATUS");
    if ((status & ~STATUS_CLEARING) !== STATUS_REVISION) begin
      fail($sformatf("STATUS %s: expected 0x30000001 or 0x30000000, read 0x%08h", when, status));
    end
    expect_read(ADDR_TARGET, TARGET_RESET, {"TARGET ", when});
    expect_read(ADDR_BAND_MASK, BAND_MASK_RESET, {"BAND_MASK ", when});
    expect_read(ADDR_SPECTRA_CNT, 32'h0, {"SPECTRA_CNT ", when});
    expect_read(ADDR_SWAP_CNT, 32'h0, {"SWAP_CNT ", when});
    expect_read(ADDR_INTERVAL, 32'h0, {"INTERVAL ", when});
    expect_clip_count(32'h0, when);
    check_taps(0, IDENTITY_BANK, when);
    check_taps(1, IDENTITY_BANK, when);
  endtask

  // A tap set from the bench's own generator
  function automatic bank_t random_bank(int x, bit extreme);
    bank_t bank;
    int    value;
    if (extreme) begin
      bank[11:0] = 12'h7FF;
      for (int d = 1; d < half; d++) begin
        bank[12*d +: 12] = d % 2 ? 12'h7FF : 12'h800;
      end
      return bank;
    end
    value = 512 + (next_random(x) & 1023);
    bank[11:0] = 12'(value);
    for (int d = 1; d < half; d++) begin
      value = next_random(x) % 400;
      bank[12*d +: 12] = 12'(value);
    end
    return bank;
  endfunction

  // Wait for the loop to swap, then read the shadow bank it wrote before the next step rewrites it
  task automatic follow_loop_swap(input int x, input int count, input int stride);
    int latest;
    wait_swaps(x, count);
    latest = swaps_seen[x];
    $display("[%s] %0.0f ns: swap %0d of input %s at the pins", run_name, $realtime, latest, input_name(x));
    check_taps(x, expected_bank(x, latest), $sformatf("after loop swap %0d", latest));
    if (stride > 0) begin
      sample_running_bin(x, (latest * stride) % BINS);
    end
  endtask

  // Tap sets of the clip tests: c[0], c[1] and c[2], the rest 0
  function automatic bank_t gain_bank(int centre, int first, int second);
    bank_t bank;
    bank = '0;
    bank[11:0] = 12'(centre);
    bank[23:12] = 12'(first);
    bank[35:24] = 12'(second);
    return bank;
  endfunction

  // A DC gain of three, so an input beyond about +-342 clips every sample
  localparam int HOT_LEVEL = 470;

  function automatic bank_t hot_bank();
    return gain_bank(1536, 512, 256);
  endfunction

  // Hold an input on a level, with noise of the given number of bits
  task automatic stim_hold(input int x, input int level, input int noise_bits);
    stim_level[x] = level;
    stim_noise_bits[x] = noise_bits;
    stim_fixed[x] = 1'b1;
  endtask

  // Within +-16 the hot set gives at most +-96, far from the limits
  task automatic stim_quiet(input logic [1:0] mask);
    for (int x = 0; x < 2; x++) begin
      if (mask[x]) begin
        stim_hold(x, 0, 5);
      end
    end
  endtask

  // A on +470 and B on -470, each within +-32, so the hot set clips every cycle of both
  task automatic stim_hot(input logic [1:0] mask);
    for (int x = 0; x < 2; x++) begin
      if (mask[x]) begin
        stim_hold(x, x ? -HOT_LEVEL : HOT_LEVEL, 6);
      end
    end
  endtask

  task automatic stim_release(input logic [1:0] mask);
    for (int x = 0; x < 2; x++) begin
      if (mask[x]) begin
        stim_fixed[x] = 1'b0;
      end
    end
  endtask

  // The clip steps hand their CLIP_CNT accesses and tap loads to one process each. Every task
  // call is expanded where it stands, and one copy of a transfer keeps the build time down.
  event        clip_transfer_start;
  bit          clip_transfer_busy = 1'b0;
  bit          clip_transfer_immediate = 1'b0;
  bit          clip_transfer_write = 1'b0;
  logic [11:0] clip_transfer_address = '0;
  logic [31:0] clip_transfer_wdata = '0;
  logic [31:0] clip_transfer_rdata = '0;
  logic        clip_transfer_error = 1'b0;

  initial begin
    bit aborted;
    forever begin
      @(clip_transfer_start);
      apb_transfer(clip_transfer_write, clip_transfer_address, clip_transfer_wdata, clip_transfer_rdata,
                   clip_transfer_error, aborted, clip_transfer_immediate);
      clip_transfer_busy = 1'b0;
    end
  end

  task automatic clip_transfer(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                               output logic [31:0] rdata, output logic error);
    clip_transfer_write = write;
    clip_transfer_address = ADDR_CLIP_CNT | offset;
    clip_transfer_wdata = wdata;
    clip_transfer_busy = 1'b1;
    -> clip_transfer_start;
    wait (!clip_transfer_busy);
    rdata = clip_transfer_rdata;
    error = clip_transfer_error;
  endtask

  // Read CLIP_CNT; the scoreboard judges the value
  task automatic read_clip_count(output logic [31:0] value, input string when, input logic [11:0] offset = 12'h0);
    logic error;
    clip_context = when;
    clip_transfer(1'b0, offset, 32'h0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of CLIP_CNT %s (0x%03h) refused", when, ADDR_CLIP_CNT | offset));
    end
  endtask

  task automatic write_clip_count(input logic [31:0] value, input string when, input logic [11:0] offset = 12'h0);
    logic [31:0] rdata;
    logic        error;
    clip_context = when;
    clip_transfer(1'b1, offset, value, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to CLIP_CNT %s (0x%03h) refused", value, when, ADDR_CLIP_CNT | offset));
    end
  endtask

  // Aimed CLIP_CNT writes

  localparam real CLIP_AIM_MARGIN_NS = 0.1;
  localparam int  CLIP_AIM_IDLE_CYCLES = 8;

  // Distance from a time to the nearest rising edge of clk_dsp, in whole ps so that a prediction and the
  // edge itself agree
  function automatic real dsp_edge_distance(real time_ns);
    longint offset;
    longint cycle;
    cycle = longint'(period_ns * 1000.0);
    offset = longint'((time_ns - dsp_edge_ns) * 1000.0) % cycle;
    offset = offset < 0 ? offset + cycle : offset;
    return real'(offset < cycle - offset ? offset : cycle - offset) / 1000.0;
  endfunction

  // Write CLIP_CNT with its setup phase started just after a pclk edge, so that the next pclk edge
  // raises the request. That edge must be clear of every clk_dsp edge, and the handshake must have
  // been idle for some cycles, so that no earlier access holds the request back.
  task automatic write_clip_count_aimed(input logic [31:0] value, input string when);
    logic [31:0] rdata;
    logic        error;
    waiting_for = "a pclk edge clear of clk_dsp for an aimed CLIP_CNT write";
    forever begin
      @(posedge pclk);
      #1;
      if (pclk_edge >= apb_done_pclk + CLIP_AIM_IDLE_CYCLES
          && dsp_edge_distance($realtime + pclk_period_ns - 1.0) >= CLIP_AIM_MARGIN_NS) begin
        break;
      end
    end
    waiting_for = "";
    clip_context = when;
    clip_aim_request = 1'b1;
    clip_transfer_immediate = 1'b1;
    clip_transfer(1'b1, 12'h0, value, rdata, error);
    clip_transfer_immediate = 1'b0;
    clip_aim_request = 1'b0;
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to CLIP_CNT %s refused", value, when));
    end
    if (clip_subtract_edge == 0) begin
      fail($sformatf("bench: the aimed CLIP_CNT write %s found no subtraction edge", when));
    end
  endtask

  // Subtraction edge of an aimed write. The request rises on the first pclk edge that samples
  // apb_psel, the clk_est side executes the write on the fourth clk_est edge after it, and the counts
  // take the value on the next clk_dsp edge and subtract on the one after. The divider toggle is
  // cleared on clk_dsp edge R+2, so clk_est rises on edges R+4, R+6 and so on.
  always @(posedge pclk) begin
    longint first;
    if (clip_write_aimed && clip_subtract_edge == 0 && apb_psel === 1'b1) begin
      if (dsp_edge_distance($realtime) < CLIP_AIM_MARGIN_NS) begin
        fail($sformatf("bench: the request of the aimed CLIP_CNT write %s rises %0.3f ns from a clk_dsp edge",
                       clip_context, dsp_edge_distance($realtime)));
      end
      first = dsp_edge + 1;
      if ((first - rise_edge) % 2 != 0) begin
        first++;
      end
      if (first < rise_edge + 4) begin
        fail($sformatf("bench: the aimed CLIP_CNT write %s starts before clk_est runs", clip_context));
      end
      clip_subtract_edge = first + 8;
      $display("[%s] %0.3f ns: aimed CLIP_CNT write %s, request at pclk edge %0d after clk_dsp edge %0d, subtraction due on clk_dsp edge %0d",
               run_name, $realtime, clip_context, pclk_edge, dsp_edge, clip_subtract_edge);
    end
  end

  // Read the counts after an aimed write, once no clip is in the filter. The count must be the clips
  // from the subtraction edge on, less that edge's own clip when the write clamped the count at 0,
  // and a subtraction one edge early or late must give another count on each input.
  task automatic check_clip_edge(input string when, input bit clamped_at_zero);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] settled;
    logic [31:0] neighbour;
    string       side;
    wait_clip_drained();
    for (int x = 0; x < 2; x++) begin
      expected[16*x +: 16] = 16'(clip_cycles[x] - clip_cycles_before_subtract[x] - longint'(clamped_at_zero));
    end
    if (!clip_neighbours_valid || !clip_known(settled)) begin
      fail($sformatf("bench: CLIP_CNT %s has no single count after an aimed write", when));
    end else begin
      for (int x = 0; x < 2; x++) begin
        for (int n = 0; n < 2; n++) begin
          neighbour = clip_value(clip_neighbours[n]);
          side = n ? "late" : "early";
          if (neighbour[16*x +: 16] == settled[16*x +: 16]) begin
            fail($sformatf("bench: CLIP_CNT %s: a subtraction one edge %s would also leave 0x%04h on %s",
                           when, side, neighbour[16*x +: 16], input_name(x)));
          end
        end
      end
    end
    check_clip_settled(when, value);
    if (value !== expected) begin
      fail($sformatf("CLIP_CNT %s: expected 0x%08h from the clips counted since subtraction edge %0d, read 0x%08h",
                     when, expected, clip_subtract_edge, value));
    end
  endtask

  task automatic expect_clip_count(input logic [31:0] expected, input string when, input logic [11:0] offset = 12'h0);
    logic [31:0] value;
    read_clip_count(value, when, offset);
    if (value !== expected) begin
      fail($sformatf("CLIP_CNT %s: expected 0x%08h, read 0x%08h", when, expected, value));
    end
  endtask

  // Once no clip is in the filter, a read must give the one count the bench expects
  task automatic check_clip_settled(input string when, output logic [31:0] value);
    logic [31:0] expected;
    wait_clip_drained();
    read_clip_count(value, when);
    if (!clip_known(expected)) begin
      fail($sformatf("CLIP_CNT %s: a read with the counts still left %0d possible counts: %s", when,
                     clip_states.size(), clip_candidates_text()));
    end else if (value !== expected) begin
      fail($sformatf("CLIP_CNT %s: expected 0x%08h, read 0x%08h", when, expected, value));
    end
  endtask

  // Let the last clipped cycle leave the filter
  task automatic wait_clip_drained();
    repeat (LATENCY + 4) begin
      @(negedge clk_dsp);
    end
  endtask

  // Write a tap set for each input and swap both in
  event        clip_banks_start;
  bit          clip_banks_busy = 1'b0;
  bank_t       clip_banks [2];

  initial begin
    forever begin
      @(clip_banks_start);
      write_taps(0, clip_banks[0]);
      write_taps(1, clip_banks[1]);
      software_swap(2'b11, 1'b1);
      clip_banks_busy = 1'b0;
    end
  end

  task automatic load_clip_banks(input bank_t bank_a, input bank_t bank_b);
    clip_banks[0] = bank_a;
    clip_banks[1] = bank_b;
    clip_banks_busy = 1'b1;
    -> clip_banks_start;
    wait (!clip_banks_busy);
  endtask
