// Edge, pre-add and spectrum checks of the grade

  localparam int SWAP_MARKER_EDGES = 9;
  localparam int BYPASS_MARKER_EDGES = 7;

  // Markers on odd edges

  // clk_est rises with clk_dsp edges R+4, R+6 and so on, and a marker comes 9 edges after the clk_est edge
  // of its swap request or 7 after the one that writes its bypass change, so never on an even edge after R
  always @(negedge clk_dsp) begin
    if (powered_up && !in_reset && dsp_edge > rise_edge + 2) begin
      for (int x = 0; x < 2; x++) begin
        if ((x ? chan_b_swap : chan_a_swap) === 1'b1 && (dsp_edge - rise_edge) % 2 == 0) begin
          fail($sformatf("chan_%s_swap at clk_dsp edge %0d, R+%0d: a marker must come on an odd edge after R",
                         x ? "b" : "a", dsp_edge, dsp_edge - rise_edge));
        end
      end
    end
  end

  // Aimed SWAP and CTRL writes

  // As for the aimed CLIP_CNT and GATE_OFF writes, the request rises on a pclk edge clear of every
  // clk_dsp edge with the handshake idle, so the write executes at the fourth clk_est edge after it (E)
  localparam int GRADE_AIM_TRIES = 1000;

  bit     grade_aim_request = 1'b0;
  longint grade_execute_edge = 0;
  string  grade_aim_text = "";

  always @(posedge pclk) begin
    longint first;
    if (grade_aim_request && grade_execute_edge == 0 && apb_psel === 1'b1) begin
      if (dsp_edge_distance($realtime) < CLIP_AIM_MARGIN_NS) begin
        fail($sformatf("bench: the request of the aimed %s rises %0.3f ns from a clk_dsp edge", grade_aim_text,
                       dsp_edge_distance($realtime)));
      end
      first = dsp_edge + 1;
      if ((first - rise_edge) % 2 != 0) begin
        first++;
      end
      if (first < rise_edge + 4) begin
        fail($sformatf("bench: the aimed %s starts before clk_est runs", grade_aim_text));
      end
      grade_execute_edge = first + 6;
      $display("[%s] %0.3f ns: aimed %s, request at pclk edge %0d after clk_dsp edge %0d, executed at clk_dsp edge %0d",
               run_name, $realtime, grade_aim_text, pclk_edge, dsp_edge, grade_execute_edge);
    end
  end

  // Write from a pclk edge whose successor is clear of clk_dsp, and return the executing edge E, or 0
  task automatic aimed_write(input logic [11:0] address, input logic [31:0] value, input string what,
                             output longint execute_edge, output bit served);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          tries;
    waiting_for = {"a pclk edge clear of clk_dsp for an aimed ", what};
    tries = 0;
    forever begin
      tries++;
      @(posedge pclk);
      #1;
      if (pclk_edge >= apb_done_pclk + CLIP_AIM_IDLE_CYCLES && dsp_edge_distance($realtime + pclk_period_ns - 1.0) >= CLIP_AIM_MARGIN_NS) begin
        break;
      end
      if (tries == GRADE_AIM_TRIES) begin
        fail($sformatf("bench: no pclk edge %0.1f ns clear of clk_dsp in %0d pclk cycles for an aimed %s",
                       CLIP_AIM_MARGIN_NS, GRADE_AIM_TRIES, what));
        finish_run();
      end
    end
    waiting_for = "";
    grade_aim_text = what;
    grade_execute_edge = 0;
    grade_aim_request = 1'b1;
    apb_transfer(1'b1, address, value, rdata, error, aborted, 1'b1);
    grade_aim_request = 1'b0;
    execute_edge = grade_execute_edge;
    served = error === 1'b0 && !aborted;
    if (!served) begin
      fail($sformatf("aimed %s of 0x%08h refused", what, value));
    end else if (execute_edge == 0) begin
      fail($sformatf("bench: the aimed %s found no execution edge", what));
    end
  endtask

  // Software swap of filtered inputs by an aimed SWAP write. The marker and the first cycle of the new
  // bank must be at edge E+9 exactly, and SWAP_PENDING, clear from E+12 in a read, must be clear in the
  // first STATUS read after the write.
  task automatic swap_aimed(input logic [1:0] mask, input string when);
    int          previous [2];
    longint      execute;
    bit          served;
    logic [31:0] status;
    for (int x = 0; x < 2; x++) begin
      previous[x] = swaps_seen[x];
      if (mask[x]) begin
        if (cur_bypass[x] || pend_bypass[x] || pend_swap[x]) begin
          fail($sformatf("bench: aimed SWAP of %s %s while the input is bypassed or a change is due", input_name(x), when));
        end
        pend_swap[x] = 1'b1;
        pend_swap_loop[x] = 1'b0;
        pend_bank[x] = shadow_bank[x];
      end
    end
    aimed_write(ADDR_SWAP, {30'h0, mask}, {"SWAP write ", when}, execute, served);
    if (!served) begin
      for (int x = 0; x < 2; x++) begin
        pend_swap[x] = pend_swap[x] && !mask[x];
      end
      return;
    end
    read_served(ADDR_STATUS, status, "STATUS");
    for (int x = 0; x < 2; x++) begin
      if (!mask[x]) begin
        continue;
      end
      if (status[1+x] !== 1'b0) begin
        fail($sformatf("STATUS 0x%08h: SWAP_PENDING_%s still set in the first read after the SWAP write %s, executed at clk_dsp edge %0d",
                       status, input_name(x), when, execute));
      end
      if (swaps_seen[x] == previous[x]) begin
        fail($sformatf("no chan_%s_swap marker for the SWAP write %s, executed at clk_dsp edge %0d", x ? "b" : "a", when,
                       execute));
        pend_swap[x] = 1'b0;
      end else if (execute != 0 && swap_marker_edge[x] != execute + SWAP_MARKER_EDGES) begin
        fail($sformatf("chan_%s_swap of the SWAP write %s at clk_dsp edge %0d, E+%0d, expected E+%0d with E = %0d",
                       x ? "b" : "a", when, swap_marker_edge[x], swap_marker_edge[x] - execute, SWAP_MARKER_EDGES,
                       execute));
      end
    end
    note($sformatf("SWAP write %s executed at clk_dsp edge %0d, markers at E+%0d", when, execute,
                   swap_marker_edge[mask[0] ? 0 : 1] - execute));
  endtask

  // Bypass change by an aimed CTRL write: each changed input must show its marker at edge E+7 exactly
  task automatic bypass_aimed(input logic [31:0] value, input string when);
    bit     changes [2];
    longint previous [2];
    longint execute;
    bit     served;
    for (int x = 0; x < 2; x++) begin
      changes[x] = reg_ctrl[2+x] != value[2+x];
      previous[x] = bypass_marker_edge[x];
      if (changes[x]) begin
        pend_bypass[x] = 1'b1;
        pend_bypass_value[x] = value[2+x];
        pend_bypass_deadline[x] = 0;
      end
    end
    aimed_write(ADDR_CTRL, value, {"CTRL write ", when}, execute, served);
    if (!served) begin
      for (int x = 0; x < 2; x++) begin
        pend_bypass[x] = pend_bypass[x] && !changes[x];
      end
      return;
    end
    reg_ctrl = value & CTRL_FIELDS;
    for (int x = 0; x < 2; x++) begin
      if (!changes[x]) begin
        continue;
      end
      if (pend_bypass[x]) begin
        pend_bypass_deadline[x] = apb_done_edge + BYPASS_DELAY + LATENCY;
      end
      if (bypass_marker_edge[x] == previous[x]) begin
        fail($sformatf("no chan_%s_swap marker for the CTRL write %s, executed at clk_dsp edge %0d", x ? "b" : "a",
                       when, execute));
      end else if (execute != 0 && bypass_marker_edge[x] != execute + BYPASS_MARKER_EDGES) begin
        fail($sformatf("chan_%s_swap of the CTRL write %s at clk_dsp edge %0d, E+%0d, expected E+%0d with E = %0d",
                       x ? "b" : "a", when, bypass_marker_edge[x], bypass_marker_edge[x] - execute,
                       BYPASS_MARKER_EDGES, execute));
      end
    end
    note($sformatf("CTRL write %s executed at clk_dsp edge %0d", when, execute));
  endtask

  // Pre-add of extreme samples

  // A tap set with c[d] = 256 alone gives y = floor((x[n-D-d] + x[n-D+d] + 1) / 2), which never
  // saturates, so each pair of two -512 samples must give exactly -512 and each pair of two 511 samples 511
  localparam int PREADD_HOLD_CYCLES = 40;

  int pair_distance = 0;
  int extreme_pairs [2][2] = '{'{0, 0}, '{0, 0}};

  // Count the output samples of the set in use that come from such a pair
  always @(negedge clk_dsp) begin
    longint n;
    int     older;
    int     newer;
    if (pair_distance > 0 && powered_up && !in_reset && half != 0) begin
      for (int x = 0; x < 2; x++) begin
        if (cur_bypass[x] || sign12(cur_bank[x][12*pair_distance +: 12]) != 256) begin
          continue;
        end
        for (int j = 0; j < 4; j++) begin
          n = 4 * (dsp_edge - LATENCY) + j;
          older = history[x][int'((n - depth - pair_distance) & 63)];
          newer = history[x][int'((n - depth + pair_distance) & 63)];
          if (older == newer && (older == -512 || older == 511)) begin
            extreme_pairs[x][older == 511]++;
          end
        end
      end
    end
  end

  // Write the coefficients that differ from the shadow bank, and read them back
  task automatic write_changed_taps(input int x, input bank_t bank);
    logic [11:0] base;
    base = x ? ADDR_TAP_B : ADDR_TAP_A;
    for (int d = 0; d < half; d++) begin
      if (bank[12*d +: 12] != shadow_bank[x][12*d +: 12]) begin
        expect_write(base + 12'(4 * d), {20'h0, bank[12*d +: 12]}, $sformatf("TAP_%s[%0d]", input_name(x), d));
        expect_read(base + 12'(4 * d), 32'(sign12(bank[12*d +: 12])), $sformatf("TAP_%s[%0d]", input_name(x), d));
      end
    end
    shadow_bank[x] = bank;
  endtask

  // Bypass run: at every distance, a set with that coefficient alone swapped in by an aimed SWAP write and
  // fed with -512 and 511 in half the samples; then aimed bypass changes
  task automatic grade_edge_steps();
    bank_t       bank;
    logic [31:0] values [6];
    logic [31:0] fields;

    note("pre-add of -512 and 511 pairs at every distance, each set swapped in by an aimed SWAP write");
    set_ctrl(reg_ctrl & ~(CTRL_BYPASS_A | CTRL_BYPASS_B));
    for (int d = 1; d < half; d++) begin
      bank = '0;
      bank[12*d +: 12] = 12'd256;
      write_changed_taps(0, bank);
      write_changed_taps(1, bank);
      extreme_pairs = '{'{0, 0}, '{0, 0}};
      pair_distance = d;
      swap_aimed(2'b11, $sformatf("of the set with c[%0d] = 256 alone", d));
      stim_hold(0, -512, 10);
      stim_hold(1, -512, 10);
      wait_dsp(PREADD_HOLD_CYCLES);
      stim_hold(0, 511, 10);
      stim_hold(1, 511, 10);
      wait_dsp(PREADD_HOLD_CYCLES);
      stim_release(2'b11);
      wait_dsp(LATENCY + 1);
      pair_distance = 0;
      note($sformatf("distance %0d: %0d and %0d outputs from pairs of -512, %0d and %0d from pairs of 511, on A and B", d,
                     extreme_pairs[0][0], extreme_pairs[1][0], extreme_pairs[0][1], extreme_pairs[1][1]));
      for (int x = 0; x < 2; x++) begin
        if (extreme_pairs[x][0] < 8 || extreme_pairs[x][1] < 8) begin
          fail($sformatf("bench: only %0d pairs of -512 and %0d of 511 at distance %0d on %s", extreme_pairs[x][0],
                         extreme_pairs[x][1], d, input_name(x)));
        end
      end
    end

    // Each input changes alone and both together, at the pclk phases the aim finds
    note("bypass changes by aimed CTRL writes");
    fields = reg_ctrl & ~(CTRL_BYPASS_A | CTRL_BYPASS_B);
    values = '{CTRL_BYPASS_A, CTRL_BYPASS_A | CTRL_BYPASS_B, CTRL_BYPASS_B, 32'h0, CTRL_BYPASS_A | CTRL_BYPASS_B, 32'h0};
    for (int i = 0; i < 6; i++) begin
      bypass_aimed(fields | values[i], $sformatf("of bypass bits %02b", values[i][3:2]));
    end
    check_swap_count("after the aimed swaps and bypass changes");
  endtask

  // Spectra of full-scale stimuli

  // Averaging run: with the identity set on both inputs, each full-scale stimulus pair of the spectra case
  // drives both loops from a restart with AVG_SHIFT 0 and SPECTRA 255, so no step comes, and once held
  // every average must equal the model's bin power of that stimulus
  localparam int SPECTRA_WORDS = 4096;
  localparam int SPECTRA_SET_WORDS = 2 * 512 + 2 * BINS;
  localparam logic [31:0] SPECTRA_CTRL_FIELDS = 32'h0000_FF73;
  localparam logic [31:0] SPECTRA_CTRL = 32'h0000_FF03;

  logic [31:0] spectra_data [0:SPECTRA_WORDS-1];

  task automatic grade_spectra_steps();
    string       path;
    int          sets;
    int          base;
    int          misses;
    logic [31:0] counts;
    logic [31:0] rdata;
    logic [31:0] expected;

    // Load the case of this tap count
    path = $sformatf("%s/tb_spectra_t%0d.hex", `FEQ_CASES, 2 * half - 1);
    for (int i = 0; i < SPECTRA_WORDS; i++) begin
      spectra_data[i] = '0;
    end
    $readmemh(path, spectra_data);
    sets = int'(spectra_data[2]);
    if (spectra_data[0] !== 32'h4646_5454 || spectra_data[1] !== 2 * half - 1 || sets < 1
        || 16 + sets * SPECTRA_SET_WORDS >= SPECTRA_WORDS || spectra_data[16 + sets * SPECTRA_SET_WORDS] !== 32'h454E_4421) begin
      fail({path, " is missing, cut short or made for another tap count"});
      return;
    end
    check_taps(0, IDENTITY_BANK, "before the full-scale spectra");
    check_taps(1, IDENTITY_BANK, "before the full-scale spectra");

    for (int set = 0; set < sets; set++) begin
      note($sformatf("full-scale stimulus pair %0d of %s on both inputs", set + 1, path));
      base = 16 + set * SPECTRA_SET_WORDS;
      alt_request = 1'b0;
      alt_active = 1'b0;
      for (int x = 0; x < 2; x++) begin
        for (int i = 0; i < 512; i++) begin
          pattern[x][i] = int'($signed(spectra_data[base + 512 * x + i]));
        end
      end
      stim_mode = STIM_PERIODIC;

      // Let the new stimulus fill the filter before the loops ask for a snapshot
      wait_dsp(2 * LATENCY);
      set_ctrl((reg_ctrl & ~SPECTRA_CTRL_FIELDS) | SPECTRA_CTRL);
      read_served(ADDR_SPECTRA_CNT, counts, "SPECTRA_CNT");
      wait_spectra(0, int'(counts[15:0]) + 1);
      wait_spectra(1, int'(counts[31:16]) + 1);
      set_ctrl(reg_ctrl & ~(CTRL_ADAPT_A | CTRL_ADAPT_B));
      wait_loop_idle();

      // Every bin of both inputs
      for (int x = 0; x < 2; x++) begin
        misses = 0;
        for (int k = 0; k < BINS; k++) begin
          expected = spectra_data[base + 1024 + BINS * x + k];
          read_served((x ? ADDR_AVG_B : ADDR_AVG_A) + 12'(4 * k), rdata, $sformatf("AVG_%s", input_name(x)));
          if (rdata !== expected) begin
            misses++;
            if (misses <= 4) begin
              fail($sformatf("AVG_%s bin %0d of full-scale stimulus pair %0d: expected 0x%08h, the model's power with the identity set, read 0x%08h",
                             input_name(x), k, set + 1, expected, rdata));
            end
          end
        end
        if (misses > 4) begin
          fail($sformatf("AVG_%s of full-scale stimulus pair %0d: %0d bins differ in all", input_name(x), set + 1, misses));
        end
      end
      note($sformatf("full-scale stimulus pair %0d: all %0d bins of A and B read", set + 1, BINS));
    end
    check_swap_count("after the full-scale spectra");
  endtask
