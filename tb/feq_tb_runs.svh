// Runs

  int accesses_at_reset = 0;

  // Choose stimulus and case data before the power-up reset ends. The stimulus
  // is the same at every tap count, so the case is loaded again once the tap
  // count is known.
  string case_name = "";

  task automatic prepare_run();
    case (run_name)
      "clamp", "saturation": begin
        case_name = run_name;
        load_case(case_name, 7);
        stim_mode = STIM_PERIODIC;
        watchdog_cycles = 450000;
      end
      "bypass": begin
        stim_mode = STIM_RANDOM;
        watchdog_cycles = 112500;
      end
      "resets": begin
        case_name = "workload";
        load_case(case_name, 7);
        stim_mode = STIM_RANDOM;
        watchdog_cycles = 450000;
      end
      "reset_taps": begin
        case_name = "workload";
        load_case(case_name, 7);
        stim_mode = STIM_PERIODIC;
        watchdog_cycles = 1125000;
      end
      default: begin
        case_name = "workload";
        load_case(case_name, 7);
        stim_mode = STIM_PERIODIC;
        watchdog_cycles = 337500;
      end
    endcase
  endtask

  task automatic note(input string text);
    $display("[%s] %0.0f ns: %s", run_name, $realtime, text);
  endtask

  task automatic wait_dsp(input int cycles);
    repeat (cycles) begin
      @(negedge clk_dsp);
    end
  endtask

  task automatic write_case_settings();
    expect_write(ADDR_TARGET, case_data[4], "TARGET");
    expect_write(ADDR_BAND_MASK, case_data[5], "BAND_MASK");
  endtask

  function automatic logic [31:0] case_ctrl_with_spectra(int spectra);
    return (case_data[3] & ~32'h0000_FF03) | (32'(spectra) << 8);
  endfunction

  // Poll STATUS until one of the bits shows
  task automatic wait_status_set(input logic [31:0] bits, input int est_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = dsp_edge;
    do begin
      read_served(ADDR_STATUS, status, "STATUS");
      if ((status & bits) != 0) begin
        return;
      end
    end while (!poll_expired(start, est_cycles));
    fail($sformatf("STATUS never showed 0x%08h in %0d clk_est cycles, waiting for %s", bits, est_cycles, what));
  endtask

  localparam int SPECTRA_WAIT_EST = 96000;

  task automatic wait_spectra(input int x, input int count);
    logic [31:0] spectra;
    longint      start;
    start = dsp_edge;
    do begin
      read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
      if (int'(x ? spectra[31:16] : spectra[15:0]) >= count) begin
        return;
      end
    end while (!poll_expired(start, SPECTRA_WAIT_EST));
    fail($sformatf("SPECTRA_CNT of %s never reached %0d in %0d clk_est cycles", input_name(x), count, SPECTRA_WAIT_EST));
  endtask

  // Follow both loops until each has made the given number of swaps
  task automatic follow_loops(input int steps_a, input int steps_b, input int stride);
    int handled [2];
    int goal [2];
    goal[0] = steps_a;
    goal[1] = steps_b;
    handled[0] = swaps_seen[0];
    handled[1] = swaps_seen[1];
    while (handled[0] < goal[0] || handled[1] < goal[1]) begin
      waiting_for = "a loop swap";
      wait ((swaps_seen[0] > handled[0] && handled[0] < goal[0]) || (swaps_seen[1] > handled[1] && handled[1] < goal[1]));
      for (int x = 0; x < 2; x++) begin
        if (swaps_seen[x] > handled[x] && handled[x] < goal[x]) begin
          follow_loop_swap(x, handled[x] + 1, stride);
          handled[x] = swaps_seen[x];
        end
      end
    end
  endtask

  // 1. Both loops on the periodic workload
  task automatic run_workload();
    logic [31:0] interval;
    logic [31:0] ctrl_fields;
    int          spectra;
    note("reset values");
    check_reset_values("after reset");
    write_case_settings();
    spectra = int'(case_data[3][15:8]) == 0 ? 1 : int'(case_data[3][15:8]);

    // Hold the unit clocks open with GATE_OFF when asked, for the power of that setting
    ctrl_fields = $test$plusargs("gate_off") ? case_data[3] | CTRL_GATE_OFF : case_data[3];
    note("both loops adapting");
    start_loops(2'b11, ctrl_fields);
    follow_loops(4, 4, 37);
    read_served(ADDR_INTERVAL, interval, "INTERVAL");
    if (interval[15:0] == 16'h0 || interval[31:16] != 16'h0) begin
      fail($sformatf("INTERVAL after four steps of each loop reads 0x%08h", interval));
    end
    $display("FIGURE spectrum_cycles %0d", interval[15:0]);
    $display("FIGURE workload_hold_ns %0d", longint'($realtime));
    note("holding the loops, then reading taps, gains and averages");
    hold_loops();
    check_held_loops(spectra, "after the workload");
  endtask

  // 2. Bypass changes in mid-stream on both inputs
  task automatic run_bypass();
    logic [31:0] sequence_values [8];
    logic [31:0] clips;
    note("loading tap sets on both inputs");
    write_taps(0, random_bank(0, 1'b0));
    write_taps(1, random_bank(1, 1'b0));
    software_swap(2'b11, 1'b1);
    sequence_values = '{CTRL_BYPASS_A, CTRL_BYPASS_A | CTRL_BYPASS_B, CTRL_BYPASS_B, 32'h0,
                        CTRL_BYPASS_A | CTRL_BYPASS_B, CTRL_BYPASS_A, CTRL_BYPASS_B, 32'h0};
    for (int i = 0; i < 8; i++) begin
      note($sformatf("CTRL bypass bits %02b", sequence_values[i][3:2]));
      set_ctrl((CTRL_RESET & ~32'hC) | sequence_values[i]);
      wait_dsp(BYPASS_DELAY + LATENCY + 3 + 17 * i);
    end

    read_clip_count(clips, "after the bypass changes");

    note("swap on A while A is bypassed");
    set_ctrl((CTRL_RESET & ~32'hC) | CTRL_BYPASS_A);
    write_taps(0, random_bank(0, 1'b0));
    software_swap(2'b01, 1'b1);
    wait_dsp(40);
    set_ctrl(CTRL_RESET & ~32'hC);
    wait_dsp(40);
    read_clip_count(clips, "after the swap on A while A was bypassed");

    note("swap on both inputs with B bypassed");
    set_ctrl((CTRL_RESET & ~32'hC) | CTRL_BYPASS_B);
    write_taps(0, random_bank(0, 1'b0));
    write_taps(1, random_bank(1, 1'b0));
    software_swap(2'b11, 1'b1);
    wait_dsp(30);
    set_ctrl(CTRL_RESET & ~32'hC);
    wait_dsp(30);
    read_clip_count(clips, "after the swap on both inputs with B bypassed");

    // Every Booth digit of every coefficient takes each of its bit patterns
    note("tap sets covering every Booth digit pattern on both inputs");
    for (int set = 0; set < 16; set++) begin
      write_taps(0, digit_bank(set, 0));
      write_taps(1, digit_bank(set, 3));
      software_swap(2'b11, 1'b1);
      wait_dsp(12);
    end
    read_clip_count(clips, "after the Booth digit tap sets");

    note("saturating tap set on B");
    write_taps(1, random_bank(1, 1'b1));
    software_swap(2'b10, 1'b1);
    wait_dsp(60);

    note("saturating tap set on A, bypass around it");
    write_taps(0, random_bank(0, 1'b1));
    software_swap(2'b01, 1'b1);
    wait_dsp(100);
    set_ctrl((CTRL_RESET & ~32'hC) | CTRL_BYPASS_A);
    wait_dsp(50);
    set_ctrl(CTRL_RESET & ~32'hC);
    wait_dsp(50);
    clip_bypass_steps();
    check_swap_count("after the bypass run");
    grade_edge_steps();
  endtask

  // Coefficient d of set s takes pattern s + 5d + offset of a list that gives every digit each bit pattern
  function automatic bank_t digit_bank(int set, int offset);
    logic [11:0] patterns [16];
    bank_t       bank;
    patterns = '{12'h000, 12'hFFF, 12'h555, 12'hAAA, 12'h333, 12'hCCC, 12'h666, 12'h999,
                 12'h7FF, 12'h800, 12'h1C7, 12'hE38, 12'h38E, 12'hC71, 12'h71C, 12'h8E3};
    for (int d = 0; d < half; d++) begin
      bank[12*d +: 12] = patterns[(set + 5 * d + offset) % 16];
    end
    return bank;
  endfunction

  // Keep both filters busy with non-trivial responses
  task automatic load_traffic();
    write_taps(0, random_bank(0, 1'b0));
    write_taps(1, random_bank(1, 1'b0));
    software_swap(2'b11, 1'b1);
    set_ctrl(CTRL_RESET | CTRL_BYPASS_B);
  endtask

  task automatic make_parity(input int parity);
    logic [31:0] rdata;
    if ((apb_accesses - accesses_at_reset) % 2 != parity) begin
      read_served(ADDR_ID, rdata, "ID");
    end
  endtask

  // rst_dsp_n during an access, then an access in the first pclk cycle after release
  task automatic dsp_reset_case(input bit write, input real delay_ns, input int hold_cycles, input bit must_refuse,
                                input int parity, input string label);
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    longint      asserted_edge;
    longint      finished_edge;
    logic [31:0] target_before;
    logic [31:0] first_data;
    logic        first_error;

    note(label);
    value = 32'h00A0_0000 | 32'(apb_accesses);
    read_served(ADDR_TARGET, target_before, "TARGET");
    make_parity(parity);

    // Access in flight when the reset arrives
    fork
      begin
        apb_transfer(write, ADDR_TARGET, value, rdata, error, aborted);
        finished_edge = dsp_edge;
      end
      begin
        @(apb_setup_started);
        #(delay_ns);
        assert_dsp_reset();
        asserted_edge = dsp_edge;
      end
    join
    if (finished_edge <= asserted_edge) begin
      fail($sformatf("%s: the access ended before the reset was applied", label));
    end
    if (must_refuse && error !== 1'b1) begin
      fail($sformatf("%s: access completed without apb_pslverr although it met the clk_dsp reset", label));
    end
    if (!write && error === 1'b0 && rdata !== target_before) begin
      fail($sformatf("%s: read served across the reset returned 0x%08h, expected 0x%08h", label, rdata, target_before));
    end
    note($sformatf("the access ended with apb_pslverr %b", error));

    // Hold the reset for its width, then release with the next access already in its setup phase
    while (dsp_edge < asserted_edge + hold_cycles - 1) begin
      @(negedge clk_dsp);
    end
    release_dsp_reset();
    accesses_at_reset = apb_accesses;
    apb_transfer(!write, ADDR_TARGET, value ^ 32'h0005_0000, first_data, first_error, aborted, 1'b1);
    if (write && first_error === 1'b0 && first_data !== TARGET_RESET) begin
      fail($sformatf("%s: first read after release returned 0x%08h, expected the reset value 0x%08h or apb_pslverr",
                     label, first_data, TARGET_RESET));
    end
    note($sformatf("the first access after release ended with apb_pslverr %b", first_error));
    wait_served();

    // No replay of the access that met the reset
    if (!write && first_error === 1'b0) begin
      expect_read(ADDR_TARGET, value ^ 32'h0005_0000, {"TARGET written in the first cycle after ", label});
    end else begin
      expect_read(ADDR_TARGET, TARGET_RESET, {"TARGET after ", label});
    end
    wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
    if (!write && first_error === 1'b0) begin
      expect_read(ADDR_TARGET, value ^ 32'h0005_0000, {"TARGET later after ", label});
    end else begin
      expect_read(ADDR_TARGET, TARGET_RESET, {"TARGET later after ", label});
    end
    expect_read(ADDR_CTRL, CTRL_RESET, {"CTRL after ", label});
    check_taps(0, IDENTITY_BANK, {"after ", label});
    check_swap_count({"after ", label});
    expect_write(ADDR_TARGET, TARGET_RESET, "TARGET");
    load_traffic();
  endtask

  // Release presetn with a read of CTRL already in its setup phase
  task automatic release_apb_with_read(input string label);
    logic [31:0] first_data;
    logic        first_error;
    bit          aborted;
    repeat (5) begin
      @(posedge pclk);
    end
    #1;
    presetn = 1'b1;
    accesses_at_reset = apb_accesses;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, first_data, first_error, aborted, 1'b1);
    if (first_error !== 1'b0 || first_data !== reg_ctrl) begin
      fail($sformatf("%s: first read after release of CTRL returned 0x%08h with apb_pslverr %b, expected 0x%08h",
                     label, first_data, first_error, reg_ctrl));
    end
  endtask

  // presetn during an access; the filters keep running and no register changes
  task automatic apb_reset_case(input bit write, input real delay_ns, input int parity, input string label);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int          swaps_before;

    note(label);
    read_served(ADDR_SWAP_CNT, count_before, "SWAP_CNT");
    swaps_before = swaps_seen[0];
    make_parity(parity);
    if (write) begin
      write_taps(0, random_bank(0, 1'b0));
      make_parity(parity);
      pend_swap[0] = 1'b1;
      pend_swap_loop[0] = 1'b0;
      pend_bank[0] = shadow_bank[0];
    end

    // Access in flight when presetn falls
    fork
      apb_transfer(write, write ? ADDR_SWAP : ADDR_ID, 32'h1, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(delay_ns);
        presetn = 1'b0;
      end
    join
    if (!aborted) begin
      note("the access completed before presetn fell");
    end
    release_apb_with_read(label);

    // The swap, if written, happened at most once
    if (write) begin
      wait_status_clear(STATUS_SWAP_A, SWAP_WAIT_EST, "the swap to complete");
      read_served(ADDR_SWAP_CNT, count_after, "SWAP_CNT");
      if (count_after[15:0] - count_before[15:0] > 1) begin
        fail($sformatf("%s: SWAP_CNT of A went from %0d to %0d", label, count_before[15:0], count_after[15:0]));
      end
      if (count_after[15:0] == count_before[15:0] && pend_swap[0]) begin
        pend_swap[0] = 1'b0;
      end
      settle_swaps(2'b01);
      wait_dsp(600);
      check_swap_count({"long after ", label});
    end
    expect_read(ADDR_CTRL, reg_ctrl, {"CTRL after ", label});
    check_taps(1, shadow_bank[1], {"after ", label});
  endtask

  // First access served after a reset

  // pclk edges are counted from the rising edge of the reset pin: edge 1 is the first pclk rising edge
  // after it, and cycle N starts at edge N
  real    pclk_edge_ns = 0.0;
  real    dsp_release_ns = 0.0;
  longint dsp_release_pclk = 0;
  longint est_open_pclk = 0;
  longint est_open_after_r = 0;

  // End of the access that met the reset, whose request can keep the clk_est side closed
  bit     met_access_ended = 1'b0;
  real    met_access_end_ns = 0.0;

  always @(posedge pclk) begin
    pclk_edge_ns <= $realtime;
  end

  always @(posedge rst_dsp_n) begin
    dsp_release_ns = $realtime;
    #0.5;
    dsp_release_pclk = pclk_edge_ns > dsp_release_ns ? pclk_edge - 1 : pclk_edge;
  end

  // Number of clk_dsp rising edges up to a time, counted in whole ps
  function automatic longint dsp_edges_by(real time_ns);
    longint behind;
    longint cycle;
    cycle = longint'(period_ns * 1000.0);
    behind = longint'((dsp_edge_ns - time_ns) * 1000.0);
    return behind <= 0 ? dsp_edge + (-behind) / cycle : dsp_edge - (behind + cycle - 1) / cycle;
  endfunction

  // The clk_est side opens at clk_dsp edge R+12, once it sees no request, and pclk sees it through two
  // flops, so the third pclk edge after it takes the first access. R is the first clk_dsp edge after
  // the release. A request still high at R+12 keeps the side closed until it is seen low: the side then
  // opens on the third clk_est edge after the pclk edge that ends that access.
  task automatic find_est_open();
    longint release_edge;
    longint seen_low;
    longint open_edge;
    real    open_ns;
    longint after;
    est_open_pclk = 0;
    release_edge = dsp_edge + 1;
    repeat (13) begin
      @(posedge clk_dsp);
    end
    wait (met_access_ended);
    seen_low = dsp_edges_by(met_access_end_ns) + 1;
    seen_low = seen_low < release_edge + 4 ? release_edge + 4 : seen_low + (seen_low - release_edge) % 2;
    open_edge = seen_low + 4 > release_edge + 12 ? seen_low + 4 : release_edge + 12;
    est_open_after_r = open_edge - release_edge;
    while (dsp_edges_by($realtime) < open_edge) begin
      @(posedge clk_dsp);
    end
    #0.1;
    open_ns = dsp_edge_ns - real'(dsp_edge - open_edge) * period_ns;

    // Third pclk edge after the opening, from those that have passed or are to come
    after = pclk_edge_ns > open_ns ? longint'($floor((pclk_edge_ns - open_ns) / pclk_period_ns)) + 1 : 0;
    est_open_pclk = pclk_edge - after + 3 - dsp_release_pclk;
  endtask

  // Edges of the interface's table at the period run: R+12 comes 12 to 13 clk_dsp periods after the
  // pin rises, so the first edge that takes an access is the third pclk edge after it at the earliest
  // phase, and the third after 13 periods at the latest
  function automatic longint earliest_open_pclk();
    return longint'($floor(12.0 * period_ns / pclk_period_ns)) + 3;
  endfunction

  function automatic longint latest_open_pclk();
    return longint'($floor(13.0 * period_ns / pclk_period_ns)) + 4;
  endfunction

  // Edge that takes the first access after a release at pin_ns with R+12 at open_ns: the third pclk
  // edge after R+12, counted from the pin. It is 0 where a pclk edge comes within the margin of either.
  localparam real PLACE_MARGIN_NS = 0.05;

  function automatic longint opening_for(real pin_ns, real open_ns);
    longint count;
    real    edge_ns;
    count = 0;
    for (edge_ns = pclk_edge_ns; edge_ns < open_ns + pclk_period_ns; edge_ns += pclk_period_ns) begin
      if ((edge_ns - pin_ns < PLACE_MARGIN_NS && pin_ns - edge_ns < PLACE_MARGIN_NS)
          || (edge_ns - open_ns < PLACE_MARGIN_NS && open_ns - edge_ns < PLACE_MARGIN_NS)) begin
        return 0;
      end
      count += longint'(edge_ns > pin_ns && edge_ns < open_ns);
    end
    return count + 3;
  endfunction

  // Place a release just before a clk_dsp rising edge, so that R+12 comes 12 periods after the pin, with
  // as few pclk edges between them as any phase allows, or just after one, 13 periods before R+12, with
  // as many
  localparam int PLACE_TRIES = 20000;

  task automatic place_release(input bit most, output real pin_ns);
    real rise_ns;
    for (int tries = 0; tries < PLACE_TRIES; tries++) begin
      @(negedge clk_dsp);
      rise_ns = $realtime + low_ns;
      pin_ns = most ? rise_ns + PLACE_MARGIN_NS : rise_ns - PLACE_MARGIN_NS;
      if (opening_for(pin_ns, rise_ns + (most ? 13.0 : 12.0) * period_ns)
          == (most ? latest_open_pclk() : earliest_open_pclk())) begin
        return;
      end
    end
    fail($sformatf("bench: no release in %0d clk_dsp cycles puts %s pclk edges before R+12", PLACE_TRIES,
                   most ? "the most" : "the fewest"));
    pin_ns = $realtime + low_ns - PLACE_MARGIN_NS;
  endtask

  // rst_dsp_n during an access in mid-traffic, then the same TARGET write until one is served. Each
  // refused write comes back on the next pclk edge, so the writes are sampled on every second edge,
  // from edge 1 or 2 as asked. The release can be aimed so that a pclk edge falls 0.2 to 1.5 ns after
  // R+12 (aim 1) or before it (aim 2), where an opening one clk_est cycle late or early moves the first
  // edge that takes an access. The writes then start on the parity of the expected opening, or of the
  // edge before it, so that such a move shows. A release can also be placed for the earliest (aim 3)
  // or latest (aim 4) opening of the interface's table. A pulse of 16 cycles is released while the
  // access that met it still waits.
  task automatic dsp_reset_retry_case(input bit pending, input int hold_cycles, input int first_edge, input int aim,
                                      input string label);
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    longint      asserted_edge;
    longint      sampled;
    longint      ready;
    longint      aimed_open;
    real         rise_ns;
    int          refused;
    real         gap;
    real         pin_ns;

    note(label);
    value = 32'h0070_0000 | 32'(apb_accesses);
    met_access_ended = 1'b0;

    // Access in flight when the reset arrives: a CTRL write, or a TARGET write still waiting
    fork
      begin
        apb_transfer(1'b1, pending ? ADDR_TARGET : ADDR_CTRL, pending ? value ^ 32'h0000_0F00 : reg_ctrl, rdata, error,
                     aborted);
        met_access_end_ns = apb_ready_ns;
        met_access_ended = 1'b1;
      end
      begin
        @(apb_setup_started);
        #(pending ? 0.5 : 14.0);
        assert_dsp_reset();
        asserted_edge = dsp_edge;
        if (pending) begin
          while (dsp_edge < asserted_edge + hold_cycles - 1) begin
            @(negedge clk_dsp);
          end
          release_dsp_reset();
          fork
            find_est_open();
          join_none
        end
      end
    join
    note($sformatf("the access that met the reset ended with apb_pslverr %b%s", error,
                   pending ? ", after the release" : ""));
    if (pending && met_access_end_ns < dsp_release_ns) begin
      fail($sformatf("bench: %s: the access that met the reset ended before the release", label));
    end

    // Once the waiting access has ended, write from the edge before the opening, so that the request
    // held across the reset must still keep the side closed there
    if (pending) begin
      wait (est_open_pclk != 0);
      if ((pclk_edge + 1 - dsp_release_pclk - est_open_pclk) % 2 == 0) begin
        @(posedge pclk);
        #1;
      end
    end

    // Find the falling edge from which the release puts R+12 at the aimed distance from a pclk edge.
    // The pin rises one clk_dsp period after that edge, and R comes low_ns later.
    if (!pending) begin
      while (dsp_edge < asserted_edge + hold_cycles - 1) begin
        @(negedge clk_dsp);
      end
      while (aim == 1 || aim == 2) begin
        rise_ns = $realtime + period_ns + low_ns;
        gap = pclk_edge_ns - (rise_ns + 12.0 * period_ns);
        gap = gap - pclk_period_ns * $floor(gap / pclk_period_ns);
        aimed_open = opening_for($realtime + period_ns, rise_ns + 12.0 * period_ns);
        if (aimed_open != 0
            && (aim == 1 ? gap >= 0.2 && gap <= 1.5 : gap >= pclk_period_ns - 1.5 && gap <= pclk_period_ns - 0.2)) begin
          first_edge = (aimed_open - aim + 1) % 2 == 1 ? 1 : 2;
          note($sformatf("release aimed at a pclk edge %0.3f ns %s clk_dsp edge R+12, for an opening on pclk edge %0d",
                         aim == 1 ? gap : pclk_period_ns - gap, aim == 1 ? "after" : "before", aimed_open));
          break;
        end
        @(negedge clk_dsp);
      end

      // Release, at the placed time or on the next falling edge
      if (aim >= 3) begin
        place_release(aim == 4, pin_ns);
        aimed_open = aim == 4 ? latest_open_pclk() : earliest_open_pclk();
        first_edge = aimed_open % 2 == 1 ? 1 : 2;
        note($sformatf("release placed %0.3f ns %s a clk_dsp edge, for an opening on pclk edge %0d",
                       PLACE_MARGIN_NS, aim == 4 ? "after" : "before", aimed_open));
        release_dsp_reset_at(pin_ns);
      end else begin
        release_dsp_reset();
      end
      fork
        find_est_open();
      join_none
      if (first_edge > 1) begin
        @(posedge pclk);
        #1;
      end
    end

    // Write from the asked edge on
    accesses_at_reset = apb_accesses;
    refused = 0;
    forever begin
      apb_transfer(1'b1, ADDR_TARGET, value, rdata, error, aborted, 1'b1);
      sampled = apb_sampled_pclk - dsp_release_pclk;
      ready = apb_ready_pclk - dsp_release_pclk;
      if (error === 1'b0) begin
        break;
      end
      refused++;
      if (est_open_pclk != 0 && sampled >= est_open_pclk) begin
        fail($sformatf("%s: TARGET write sampled on pclk edge %0d refused, after the clk_est side opened on edge %0d",
                       label, sampled, est_open_pclk));
      end
      if (!pending && sampled >= latest_open_pclk()) begin
        fail($sformatf("%s: TARGET write sampled on pclk edge %0d after the release refused, but accesses from edge %0d on must be served",
                       label, sampled, latest_open_pclk()));
      end
      if (refused > 20) begin
        fail($sformatf("%s: 20 TARGET writes refused after the release", label));
        break;
      end
    end
    wait (est_open_pclk != 0);
    note($sformatf("first TARGET write served after %0d refused: sampled on pclk edge %0d after the release of rst_dsp_n, apb_pready in cycle %0d; the clk_est side opened at R+%0d for edge %0d, edges %0d to %0d in the table",
                   refused, sampled, ready, est_open_after_r, est_open_pclk, earliest_open_pclk(), latest_open_pclk()));
    if (!pending && (est_open_pclk < earliest_open_pclk() || est_open_pclk > latest_open_pclk())) begin
      fail($sformatf("%s: the clk_est side opened for pclk edge %0d after the release, outside edges %0d to %0d", label,
                     est_open_pclk, earliest_open_pclk(), latest_open_pclk()));
    end
    if (aim != 0 && est_open_pclk != aimed_open) begin
      fail($sformatf("bench: %s: the release placed for an opening on pclk edge %0d opened on edge %0d", label,
                     aimed_open, est_open_pclk));
    end
    if (sampled < est_open_pclk) begin
      fail($sformatf("%s: TARGET write sampled on pclk edge %0d served, before the clk_est side opened on edge %0d",
                     label, sampled, est_open_pclk));
    end
    if (sampled > est_open_pclk + 1) begin
      fail($sformatf("%s: first TARGET write served on pclk edge %0d, though writes were sampled from edge %0d on",
                     label, sampled, est_open_pclk));
    end
    if (ready != sampled + 3) begin
      fail($sformatf("%s: served TARGET write sampled on pclk edge %0d had apb_pready in cycle %0d, not %0d", label,
                     sampled, ready, sampled + 3));
    end
    expect_read(ADDR_TARGET, value, {"TARGET after the first write served after ", label});
    wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
    expect_read(ADDR_CTRL, CTRL_RESET, {"CTRL after ", label});
    check_taps(0, IDENTITY_BANK, {"after ", label});
    check_swap_count({"after ", label});
    expect_write(ADDR_TARGET, TARGET_RESET, "TARGET");
    load_traffic();
  endtask

  // presetn during a CTRL write in mid-traffic, then a TARGET write already in its setup phase at the
  // release. The APB side leaves reset on the second pclk edge after the release, so the write waits,
  // is taken on the third and has apb_pready three cycles later.
  task automatic apb_reset_retry_case(input string label);
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    longint      release_pclk;
    longint      sampled;
    longint      ready;
    int          refused;

    note(label);
    value = 32'h0090_0000 | 32'(apb_accesses);
    fork
      apb_transfer(1'b1, ADDR_CTRL, reg_ctrl, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(16.0);
        presetn = 1'b0;
      end
    join
    if (!aborted) begin
      note("the access completed before presetn fell");
    end
    repeat (5) begin
      @(posedge pclk);
    end
    #1;
    presetn = 1'b1;
    release_pclk = pclk_edge;
    accesses_at_reset = apb_accesses;
    refused = 0;
    forever begin
      apb_transfer(1'b1, ADDR_TARGET, value, rdata, error, aborted, 1'b1);
      sampled = apb_sampled_pclk - release_pclk;
      ready = apb_ready_pclk - release_pclk;
      if (error === 1'b0 || refused >= 20) begin
        break;
      end
      refused++;
    end
    note($sformatf("first TARGET write served after %0d refused: in its setup phase at the release of presetn, apb_pready in cycle %0d",
                   refused, ready));
    if (refused != 0 || error !== 1'b0) begin
      fail($sformatf("%s: %0d TARGET writes refused after the release of presetn", label, refused));
    end else if (ready > 6) begin
      fail($sformatf("%s: first TARGET write after the release of presetn had apb_pready in cycle %0d, later than cycle 6",
                     label, ready));
    end
    expect_read(ADDR_TARGET, value, {"TARGET after the first write served after ", label});
    expect_read(ADDR_CTRL, reg_ctrl, {"CTRL after ", label});
    check_taps(1, shadow_bank[1], {"after ", label});
    expect_write(ADDR_TARGET, TARGET_RESET, "TARGET");
  endtask

  // 3. Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    string       dsp_cases [2];
    string       apb_cases [3];

    note("traffic on both inputs");
    load_traffic();
    accesses_at_reset = apb_accesses;

    dsp_reset_case(1'b1, 0.5, 60, 1'b1, 1, "rst_dsp_n at the start of a write after an odd count");
    dsp_reset_case(1'b0, 0.5, 60, 1'b1, 0, "rst_dsp_n at the start of a read after an even count");
    dsp_reset_case(1'b1, 14.0, 60, 1'b0, 0, "rst_dsp_n in the middle of a write after an even count");
    dsp_reset_case(1'b0, 23.0, 60, 1'b0, 1, "rst_dsp_n late in a read after an odd count");
    dsp_reset_case(1'b1, 0.5, 16, 1'b1, 1, "rst_dsp_n pulse of 16 cycles during a write");
    dsp_reset_case(1'b0, 31.0, 16, 1'b0, 0, "rst_dsp_n pulse of 16 cycles late in a read");

    apb_reset_case(1'b1, 3.0, 1, "presetn at the start of a SWAP write after an odd count");
    apb_reset_case(1'b1, 16.0, 0, "presetn in the middle of a SWAP write after an even count");
    apb_reset_case(1'b1, 27.0, 1, "presetn late in a SWAP write after an odd count");
    apb_reset_case(1'b0, 3.0, 0, "presetn at the start of a read after an even count");
    apb_reset_case(1'b0, 21.0, 1, "presetn in the middle of a read after an odd count");

    // Each reset alone in mid-count, with CLIP_CNT accesses around it
    dsp_cases = '{"rst_dsp_n at the start of a CLIP_CNT write in mid-count",
                  "rst_dsp_n in the middle of a CLIP_CNT read in mid-count"};
    for (int i = 0; i < 2; i++) begin
      clip_dsp_reset_case(i == 0, i == 0 ? 0.5 : 14.0, i != 0, dsp_cases[i]);
    end
    apb_cases = '{"presetn in the middle of a CLIP_CNT write in mid-count",
                  "presetn at the start of a CLIP_CNT write in mid-count",
                  "presetn in the middle of a CLIP_CNT read in mid-count"};
    for (int i = 0; i < 3; i++) begin
      clip_apb_reset_case(i != 2, i == 0 ? 16.0 : (i == 1 ? 3.0 : 21.0), apb_cases[i]);
    end
    clip_stale_write_case();

    // presetn while a bin read waits for the clear after a clk_est reset
    note("presetn during a bin read that waits for the clear");
    pulse_dsp_reset(20);
    accesses_at_reset = apb_accesses;
    wait_served();
    fork
      apb_transfer(1'b0, ADDR_GAIN + 12'h014, 32'h0, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(45.0);
        presetn = 1'b0;
      end
    join
    if (!aborted) begin
      fail("the bin read completed before presetn although the clear should still run");
    end
    release_apb_with_read("presetn during a bin read waiting for the clear");
    expect_read(ADDR_TARGET, TARGET_RESET, "TARGET after the cancelled bin read");
    expect_read(ADDR_GAIN + 12'h014, CLEARED_GAINS, "GAIN bin 5 after the clear");
    expect_read(ADDR_AVG_B + 12'h3FC, 32'h0, "AVG_B bin 255 after the clear");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    check_swap_count("at the end of the reset run");

    // The first write served after each reset alone, in mid-traffic
    load_traffic();
    dsp_reset_retry_case(1'b0, 60, 0, 1, "rst_dsp_n of 60 cycles during a CTRL write, a pclk edge just after R+12");
    dsp_reset_retry_case(1'b0, 60, 0, 2, "rst_dsp_n of 60 cycles during a CTRL write, a pclk edge just before R+12");
    dsp_reset_retry_case(1'b0, 60, 1, 0, "rst_dsp_n of 60 cycles during a CTRL write, TARGET written from edge 1");
    dsp_reset_retry_case(1'b0, 60, 0, 3, "rst_dsp_n of 60 cycles during a CTRL write, released for the earliest opening");
    dsp_reset_retry_case(1'b0, 60, 0, 4, "rst_dsp_n of 60 cycles during a CTRL write, released for the latest opening");
    dsp_reset_retry_case(1'b1, 16, 1, 0, "rst_dsp_n pulse of 16 cycles during a waiting TARGET write, TARGET written once it ends");
    apb_reset_retry_case("presetn during a CTRL write, TARGET written from the release");
    gate_reset_steps();
  endtask

  // Reset, then check that the loop control came back to idle
  task automatic reset_and_check(input string label);
    note(label);
    pulse_dsp_reset(16);
    wait_served();
    wait_status_clear(STATUS_CLEARING | STATUS_FFT | STATUS_ADAPT | STATUS_SWAP_A | STATUS_SWAP_B, CLEAR_WAIT_EST,
                      {"idle after ", label});
    check_reset_values({"after ", label});
    check_gain_bins(0, 0, 3, 37, {"after ", label});
    check_average_bins(0, 0, 1'b1, 5, 41, {"after ", label});
    check_average_bins(1, 0, 1'b1, 7, 43, {"after ", label});
  endtask

  // 4. Reset with the FFT running, with a step running, and with both gated off
  task automatic run_reset_gated();
    write_case_settings();
    start_loops(2'b01, case_data[3]);
    wait_status_set(STATUS_FFT, TRANSFORM_WAIT_EST, "a transform");
    reset_and_check("rst_dsp_n during a transform");

    write_case_settings();
    start_loops(2'b01, case_data[3]);
    wait_status_set(STATUS_ADAPT, STEP_WAIT_EST, "a step");
    reset_and_check("rst_dsp_n during a step");

    reset_and_check("rst_dsp_n with the FFT and adaptation clocks gated off");
    gate_edge_steps();

    note("both loops from reset");
    write_case_settings();
    start_loops(2'b11, case_data[3]);
    follow_loops(2, 2, 53);
    hold_loops();
    check_held_loops(1, "after the loops restarted");
  endtask

  // 5. First taps after a reset in mid-traffic
  task automatic run_reset_taps();
    write_case_settings();
    note("both loops adapting before the reset");
    start_loops(2'b11, case_data[3]);
    follow_loops(2, 2, 0);
    wait_status_set(STATUS_FFT, TRANSFORM_WAIT_EST, "a transform");
    note("rst_dsp_n in mid-traffic");
    pulse_dsp_reset(20);
    wait_served();
    check_gain_bins(0, 0, 0, 4, "after the reset");
    check_average_bins(0, 0, 1'b1, 1, 8, "after the reset");
    check_average_bins(1, 0, 1'b1, 2, 8, "after the reset");
    check_reset_values("after the reset");
    write_case_settings();
    note("both loops again from the cleared gains");
    start_loops(2'b11, case_data[3]);
    follow_loops(1, 1, 29);
    hold_loops();
    check_held_loops(1, "after the first steps following the reset");
    gate_compare_steps();
  endtask

  // 6. Spectra after a swap come from the new taps
  task automatic run_swap_order();
    int          spectra_setting;
    logic [31:0] ctrl_fields;
    logic [31:0] spectra;
    spectra_setting = 4;
    ctrl_fields = case_ctrl_with_spectra(spectra_setting);
    write_case_settings();
    note("loop A with four spectra a step");
    start_loops(2'b01, ctrl_fields);
    for (int step = 0; step <= 2; step++) begin
      if (step > 0) begin
        follow_loop_swap(0, step, 0);
      end

      // Hold the loop while its averages are read, since its step would rewrite them. The workload
      // case gives A no power in even bins, so odd bins are read.
      wait_spectra(0, spectra_offset[0] + step * spectra_setting + 2);
      hold_loops();
      check_average_bins(0, step, 1'b0, (2 * step + 1) % 4, 4, $sformatf("after two spectra of step %0d", step));

      // Restart the loop, which discards the spectra of this step
      if (step < 2) begin
        read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
        spectra_offset[0] = int'(spectra[15:0]) - step * spectra_setting;
        start_loops(2'b01, ctrl_fields);
      end
    end
    check_held_loops(spectra_setting, "after the swap-order run");
  endtask

  // 7. Gains driven to both clamp limits
  task automatic run_clamp();
    bit high_seen;
    bit low_seen;
    write_case_settings();
    note("both loops driven toward the gain limits");
    start_loops(2'b11, case_data[3]);
    follow_loops(case_steps - 1, case_steps - 1, 0);
    hold_loops();
    high_seen = 1'b0;
    low_seen = 1'b0;
    for (int k = 0; k < BINS; k++) begin
      high_seen |= case_gain(0, loop_step[0], k) == 32767;
      low_seen |= case_gain(1, loop_step[1], k) == 8192;
    end
    if (!high_seen || !low_seen) begin
      fail("the clamp case does not reach both gain limits at the steps run");
    end
    check_held_loops(1, "at the clamp");
  endtask

  // 11. Every gain of A rises until the centre tap saturates
  task automatic run_saturation();
    write_case_settings();
    note("both loops, A weak and flat so that every gain rises");
    start_loops(2'b11, case_data[3]);
    follow_loops(case_steps - 1, case_steps - 1, 0);
    hold_loops();
    if (sign12(expected_bank(0, loop_step[0])[11:0]) != 2047) begin
      fail("the saturation case does not saturate the centre tap of A at the steps run");
    end
    check_held_loops(1, "with the centre tap saturated");
    clip_sustained_steps();
  endtask

  // 8. Register map, refused accesses and swaps
  task automatic run_registers();
    logic [31:0] rdata;
    logic [11:0] unmapped [12];

    note("reset values and read-write fields");
    check_reset_values("after reset");
    expect_write(ADDR_TARGET, 32'hFFFF_FFFF, "TARGET");
    expect_read(ADDR_TARGET, 32'hFFFF_FFFF, "TARGET");
    expect_write(ADDR_TARGET, 32'h5A5A_A5A5, "TARGET");
    expect_read(ADDR_TARGET, 32'h5A5A_A5A5, "TARGET");
    expect_write(ADDR_BAND_MASK, 32'hFFFF_FFFF, "BAND_MASK");
    expect_read(ADDR_BAND_MASK, 32'h0000_FFFF, "BAND_MASK");
    expect_write(ADDR_BAND_MASK, 32'h1234_8421, "BAND_MASK");
    expect_read(ADDR_BAND_MASK, 32'h0000_8421, "BAND_MASK");
    expect_write(ADDR_INTERVAL, 32'h0000_1234, "INTERVAL");
    expect_read(ADDR_INTERVAL, 32'h0, "INTERVAL after a write");
    expect_read(ADDR_CTRL | 12'h3, CTRL_RESET, "CTRL at a byte offset");
    expect_read(ADDR_SWAP, 32'h0, "SWAP, which has no readable field");
    expect_write(ADDR_TARGET | 12'h2, 32'h0000_0777, "TARGET at a byte offset");
    expect_read(ADDR_TARGET | 12'h1, 32'h0000_0777, "TARGET at a byte offset");

    note("read-only registers and windows");
    expect_refused(1'b1, ADDR_ID, 32'h0, "ID");
    expect_refused(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_refused(1'b1, ADDR_SPECTRA_CNT, 32'h1111_1111, "SPECTRA_CNT");
    expect_refused(1'b1, ADDR_SWAP_CNT, 32'h1111_1111, "SWAP_CNT");
    expect_refused(1'b1, ADDR_GAIN, 32'h1234_5678, "GAIN");
    expect_refused(1'b1, ADDR_GAIN + 12'h3FC, 32'h1234_5678, "GAIN");
    expect_refused(1'b1, ADDR_AVG_A, 32'h1234_5678, "AVG_A");
    expect_refused(1'b1, ADDR_AVG_B + 12'h3FC, 32'h1234_5678, "AVG_B");
    expect_read(ADDR_ID, ID_VALUE, "ID after a refused write");
    expect_read(ADDR_SWAP_CNT, 32'h0, "SWAP_CNT after a refused write");
    expect_read(ADDR_SPECTRA_CNT, 32'h0, "SPECTRA_CNT after a refused write");
    expect_read(ADDR_GAIN, CLEARED_GAINS, "GAIN bin 0 after a refused write");
    expect_read(ADDR_AVG_B + 12'h3FC, 32'h0, "AVG_B bin 255 after a refused write");
    clip_register_steps();

    note("unmapped addresses");
    unmapped = '{12'h02C, 12'h028, 12'h03C, ADDR_TAP_A + 12'(4 * half), 12'h07C, ADDR_TAP_B + 12'(4 * half),
                 12'h0BC, 12'h0C0, 12'h100, 12'h200, 12'h3FC, 12'h030};
    for (int i = 0; i < 12; i++) begin
      expect_refused(1'b0, unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
      expect_refused(1'b1, unmapped[i], 32'hFFFF_FFFF, $sformatf("unmapped 0x%03h", unmapped[i]));
    end

    note("tap fields");
    expect_write(ADDR_TAP_A + 12'h4, 32'h0000_0800, "TAP_A[1]");
    expect_read(ADDR_TAP_A + 12'h4, 32'hFFFF_F800, "TAP_A[1], sign-extended");
    expect_write(ADDR_TAP_A + 12'h4, 32'hFFFF_F7FF, "TAP_A[1]");
    expect_read(ADDR_TAP_A + 12'h4, 32'h0000_07FF, "TAP_A[1], bits 11:0 only");
    expect_write(ADDR_TAP_A + 12'h4, 32'h0001_2345, "TAP_A[1]");
    expect_read(ADDR_TAP_A + 12'h4, 32'h0000_0345, "TAP_A[1], bits 11:0 only");
    write_taps(0, IDENTITY_BANK);
    expect_write(ADDR_SWAP, 32'h0, "SWAP with no bit set");
    wait_dsp(40);
    check_swap_count("after a SWAP write with no bit set");
    expect_write(ADDR_TARGET, TARGET_RESET, "TARGET");
    expect_write(ADDR_BAND_MASK, BAND_MASK_RESET, "BAND_MASK");

    note("loop A owns its taps");
    write_case_settings();
    start_loops(2'b01, case_data[3]);
    follow_loop_swap(0, 1, 0);
    expect_refused(1'b1, ADDR_TAP_A, 32'h0000_0200, "TAP_A[0] while the loop owns it");
    expect_read(ADDR_SWAP, 32'h0, "SWAP while loop A runs");
    expect_read(ADDR_TAP_A + 12'h4, 32'(sign12(case_bank(0, 1)[23:12])), "TAP_A[1] while the loop owns it");
    software_swap(2'b01, 1'b0);
    write_taps(1, random_bank(1, 1'b0));
    software_swap(2'b11, 1'b0);
    check_taps(0, case_bank(0, 1), "after refused writes");
    software_swap(2'b10, 1'b1);

    // Refused requests around a loop swap; the pending swap still completes
    note("SWAP and tap writes around the next loop swap");
    while (swaps_seen[0] < 2) begin
      expect_refused(1'b1, ADDR_SWAP, 32'h1, "SWAP of A while its loop runs");
      expect_refused(1'b1, ADDR_TAP_A + 12'h8, 32'h0000_0100, "TAP_A[2] while its loop runs");
    end
    check_taps(0, case_bank(0, 2), "after loop swap 2");

    // Measure the interval across a step with loop A alone
    read_served(ADDR_INTERVAL, rdata, "INTERVAL");
    if (rdata == 32'h0 || rdata >= 32'h0000_FFFF) begin
      fail($sformatf("INTERVAL across a step of A alone reads 0x%08h", rdata));
    end
    $display("FIGURE spectrum_cycles %0d", rdata[15:0]);

    // A step that started before ADAPT was cleared still owns the taps
    note("tap writes and SWAP while a held step completes");
    wait_status_set(STATUS_ADAPT, STEP_WAIT_EST, "step 3 of A");
    loop_armed[0] = 1'b0;
    set_ctrl(reg_ctrl & ~CTRL_ADAPT_A);
    expect_refused(1'b1, ADDR_TAP_A, 32'h0000_0300, "TAP_A[0] while a held step completes");
    software_swap(2'b01, 1'b0);
    wait_swaps(0, 3);
    check_taps(0, case_bank(0, 3), "after the held step");
    hold_loops();
    check_swap_count("after the loop was held");

    // The interval across a long stop saturates, and a write clears only the longest count
    note("INTERVAL across a stop of more than 65,535 clk_est cycles");
    expect_write(ADDR_INTERVAL, 32'h0, "INTERVAL");
    expect_read(ADDR_INTERVAL, 32'h0, "INTERVAL after a write");
    read_served(ADDR_SPECTRA_CNT, rdata, "SPECTRA_CNT");
    clip_limit_steps(2 * 65536 + 200);
    start_loops(2'b01, case_data[3]);
    wait_spectra(0, int'(rdata[15:0]) + 1);
    expect_read(ADDR_INTERVAL, 32'h0000_FFFF, "INTERVAL after the stop");
    expect_write(ADDR_INTERVAL, 32'hFFFF_FFFF, "INTERVAL");
    expect_read(ADDR_INTERVAL, 32'h0, "INTERVAL after a write");
    read_served(ADDR_SPECTRA_CNT, rdata, "SPECTRA_CNT");
    wait_spectra(0, int'(rdata[15:0]) + 1);
    read_served(ADDR_INTERVAL, rdata, "INTERVAL");
    if (rdata == 32'h0 || rdata >= 32'h0000_FFFF) begin
      fail($sformatf("INTERVAL between two spectra of A alone reads 0x%08h", rdata));
    end
    hold_loops();

    note("software swaps with the loop held");
    write_taps(0, random_bank(0, 1'b0));
    software_swap(2'b01, 1'b1);
    software_swap(2'b01, 1'b1);
    write_taps(0, random_bank(0, 1'b0));
    software_swap(2'b01, 1'b1);
    check_swap_count("after software swaps");
    read_served(ADDR_SPECTRA_CNT, rdata, "SPECTRA_CNT");
    if (rdata[15:0] < 2 || rdata[31:16] != 0) begin
      fail($sformatf("SPECTRA_CNT after two steps of A alone: 0x%08h", rdata));
    end

    note("GATE_OFF and REVISION from a reset");
    pulse_dsp_reset(20);
    accesses_at_reset = apb_accesses;
    wait_served();
    gate_register_steps();
  endtask

  // 9. Loop held while its input is bypassed
  task automatic run_loop_hold();
    int          spectra_setting;
    logic [31:0] spectra;
    logic [31:0] swaps;
    int          held_spectra;
    int          held_step;
    spectra_setting = 2;
    write_case_settings();
    note("both loops with two spectra a step");
    start_loops(2'b11, case_ctrl_with_spectra(spectra_setting));
    follow_loops(1, 1, 0);

    // Bypass A one spectrum into its next group
    wait_spectra(0, spectra_setting + 1);
    note("bypass A");
    set_ctrl(reg_ctrl | CTRL_BYPASS_A);
    wait_dsp(4000);

    // A step already started completes with its swap, without a marker
    read_served(ADDR_SWAP_CNT, swaps, "SWAP_CNT");
    if (int'(swaps[15:0]) == swaps_seen[0] + 1 && pend_swap[0]) begin
      note("a step of A that had started completed while bypassed");
      take_silent_swap(0);
    end
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    held_spectra = int'(spectra[15:0]);
    held_step = swaps_seen[0];
    spectra_offset[0] = held_spectra - held_step * spectra_setting;
    check_swap_count("after A was bypassed");
    check_taps(0, expected_bank(0, held_step), "while A is bypassed");
    check_gain_bins(held_step, loop_step[1], 9, 61, "while A is bypassed");

    // B keeps adapting meanwhile
    follow_loops(held_step, 3, 0);
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    if (int'(spectra[15:0]) != held_spectra) begin
      fail($sformatf("SPECTRA_CNT of A moved from %0d to %0d while A was bypassed", held_spectra, spectra[15:0]));
    end
    read_served(ADDR_SWAP_CNT, swaps, "SWAP_CNT");
    if (int'(swaps[15:0]) != held_step) begin
      fail($sformatf("SWAP_CNT of A moved from %0d to %0d while A was bypassed", held_step, swaps[15:0]));
    end
    check_taps(0, expected_bank(0, held_step), "at the end of the bypass");
    check_gain_bins(held_step, loop_step[1], 9, 61, "at the end of the bypass");

    // Change the stimulus of A while bypassed, so a restart shows in the first average
    note("stimulus of A switched while bypassed");
    alt_request = 1'b1;
    wait (alt_active);
    alt_from = held_step;
    loop_armed[0] = 1'b0;
    pend_bank[0] = expected_bank(0, held_step + 1);

    // End of bypass restarts the average and the spectrum count
    note("bypass of A ends");
    set_ctrl(reg_ctrl & ~CTRL_BYPASS_A);
    wait_spectra(0, held_spectra + 1);
    check_average_bins(0, held_step, 1'b0, 0, 8, "after the first spectrum once bypass ended");
    wait_spectra(0, held_spectra + spectra_setting);
    if (swaps_seen[0] != held_step) begin
      fail("loop A stepped before two new spectra once bypass ended");
    end
    follow_loop_swap(0, held_step + 1, 0);
    hold_loops();
    check_held_loops(spectra_setting, "after the bypass hold");
  endtask

  // Average of one bin after k spectra of the first stimulus and j of the alternate one
  function automatic logic [31:0] average_after(int bin, int first_spectra, int later_spectra, int shift);
    longint average;
    longint power;
    average = longint'(case_power(0, 0, bin));
    power = longint'(alt_power(0, bin));
    for (int i = 0; i < later_spectra; i++) begin
      average = average + ((power - average) >>> shift);
    end
    return first_spectra > 0 ? 32'(average) : 32'(power);
  endfunction

  // 10. Averaging of unequal spectra
  task automatic run_averaging();
    int          shift;
    int          before_switch;
    int          after_switch;
    int          count_before;
    int          count_after;
    int          agreeing [5];
    logic [31:0] spectra;
    logic [31:0] rdata;
    bit          found;
    shift = 3;
    write_case_settings();
    note("loop A with sixteen spectra a step and averaging shift 3");
    start_loops(2'b01, (case_ctrl_with_spectra(16) & ~32'h70) | 32'(shift << 4));
    wait_spectra(0, 2);
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    before_switch = int'(spectra[15:0]);
    note("stimulus of A switched at a snapshot boundary");
    alt_request = 1'b1;
    wait (alt_active);
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    after_switch = int'(spectra[15:0]);

    // Each read must match the recursion for some split of the spectra counted around it
    for (int round = 0; round < 4; round++) begin
      wait_spectra(0, after_switch + 3 + round);
      read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
      count_before = int'(spectra[15:0]);
      for (int k = round; k < BINS; k += 16) begin
        read_served(ADDR_AVG_A + 12'(4 * k), rdata, "AVG_A");
        read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
        count_after = int'(spectra[15:0]);
        found = 1'b0;
        for (int first = before_switch; first <= after_switch + 2; first++) begin
          for (int total = count_before; total <= count_after; total++) begin
            if (total >= first) begin
              found |= rdata == average_after(k, first, total - first, shift);
            end
          end
        end
        if (!found) begin
          fail($sformatf("AVG_A bin %0d: 0x%08h matches no average of %0d to %0d spectra of the first stimulus among %0d to %0d",
                         k, rdata, before_switch, after_switch + 2, count_before, count_after));
        end
        count_before = count_after;
      end
    end

    // Held: every bin from the same split
    hold_loops();
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    count_after = int'(spectra[15:0]);
    for (int i = 0; i < 5; i++) begin
      agreeing[i] = 0;
    end
    for (int k = 0; k < BINS; k++) begin
      read_served(ADDR_AVG_A + 12'(4 * k), rdata, "AVG_A");
      for (int i = 0; i < 5; i++) begin
        if (before_switch + i <= count_after && rdata == average_after(k, before_switch + i, count_after - before_switch - i, shift)) begin
          agreeing[i]++;
        end
      end
    end
    found = 1'b0;
    for (int i = 0; i < 5; i++) begin
      found |= agreeing[i] == BINS && before_switch + i <= after_switch + 2;
    end
    if (!found) begin
      fail($sformatf("held AVG_A matches no single split of %0d spectra: %0d %0d %0d %0d %0d bins for %0d to %0d of the first stimulus",
                     count_after, agreeing[0], agreeing[1], agreeing[2], agreeing[3], agreeing[4], before_switch, before_switch + 4));
    end
    check_taps(0, IDENTITY_BANK, "after the averaging run");
    check_gain_bins(0, 0, 0, 5, "after the averaging run");
    grade_spectra_steps();
  endtask

  // Bypass changes of A aimed at given output edges

  // An aimed CTRL write raises its request on a pclk edge clear of clk_dsp with the handshake idle, so the
  // bench knows the edge E that executes it. The marker comes a fixed number of clk_dsp edges after E,
  // which the first aimed write measures and every later one must repeat.
  longint bypass_marker_lead = 0;

  function automatic int frame_count(longint out_edge);
    return int'((out_edge - rise_edge - 1) % 128);
  endfunction

  // Edge E of a write whose request rises on the pclk edge at the given time: the fourth clk_est edge
  // after it, where clk_est rises with clk_dsp edges R+4, R+6 and so on
  function automatic longint execute_edge_at(real request_ns);
    longint first;
    first = dsp_edge + longint'($floor((request_ns - dsp_edge_ns) / period_ns)) + 1;
    if ((first - rise_edge) % 2 != 0) begin
      first++;
    end
    return first + 6;
  endfunction

  // Whether a pclk edge from the given one on puts the marker of an aimed write on the target edge
  function automatic bit marker_reachable(real request_ns, longint target);
    longint predicted;
    do begin
      predicted = execute_edge_at(request_ns) + bypass_marker_lead;
      if (predicted == target && dsp_edge_distance(request_ns) >= CLIP_AIM_MARGIN_NS) begin
        return 1'b1;
      end
      request_ns += pclk_period_ns;
    end while (predicted < target);
    return 1'b0;
  endfunction

  // Write CTRL so that its marker falls on the target edge, or in the target cycle of a frame when
  // first_frame_cycle is set. Markers come on every second edge only, so a frame target may give the
  // cycle after it. With a later offset, the marker may fall up to 16 cycles either side of the target
  // cycle, in a frame from whose end a later write can put its marker exactly that many edges on.
  localparam int AIM_FRAMES = 64;

  task automatic aimed_ctrl(input logic [31:0] value, input longint target, input bit first_frame_cycle,
                            input int later_offset, output longint marker_edge);
    longint earliest;
    longint execute;
    longint predicted;
    longint previous;
    real    request_ns;
    int     slack;
    earliest = dsp_edge + 60;
    slack = later_offset != 0 ? 16 : 0;
    waiting_for = "the pclk edge of an aimed CTRL write";
    forever begin
      @(posedge pclk);
      #1;
      if (dsp_edge > earliest + 128 * AIM_FRAMES) begin
        fail($sformatf("bench: no pclk edge in %0d frames puts the marker of an aimed CTRL write on its target",
                       AIM_FRAMES));
        finish_run();
      end
      request_ns = $realtime - 1.0 + pclk_period_ns;
      if (pclk_edge < apb_done_pclk + CLIP_AIM_IDLE_CYCLES || dsp_edge_distance(request_ns) < CLIP_AIM_MARGIN_NS) begin
        continue;
      end
      execute = execute_edge_at(request_ns);
      predicted = execute + bypass_marker_lead;
      if (first_frame_cycle) begin
        if (predicted >= earliest && (bypass_marker_lead == 0
            || ((frame_count(predicted) - int'(target) + slack + 128) % 128 <= 2 * slack + 1
                && (later_offset == 0 || marker_reachable(request_ns + pclk_period_ns,
                                                          predicted - frame_count(predicted) + 128 + later_offset))))) begin
          break;
        end
      end else if (predicted >= target) begin
        break;
      end
    end
    previous = bypass_marker_edge[0];
    set_ctrl(value, 1'b1);
    waiting_for = "the marker of an aimed CTRL write";
    wait (bypass_marker_edge[0] != previous);
    waiting_for = "";
    marker_edge = bypass_marker_edge[0];
    if (bypass_marker_lead == 0) begin
      bypass_marker_lead = marker_edge - execute;
      note($sformatf("marker of an aimed CTRL write on clk_dsp edge E+%0d", bypass_marker_lead));
    end else if (marker_edge != predicted) begin
      fail($sformatf("marker of an aimed CTRL write on clk_dsp edge %0d, E+%0d, where the first came on E+%0d",
                     marker_edge, marker_edge - execute, bypass_marker_lead));
    end
  endtask

  // 12. Bypass of A ending just after a frame boundary, and set around the end of a transform
  task automatic run_aimed_bypass();
    logic [31:0] held;
    logic [31:0] spectra;
    logic [31:0] swaps;
    longint      marker;
    longint      frame_start;
    int          offset;
    int          target;
    int          no_swap_latest;
    int          swap_earliest;
    int          swap_offset;
    int          lower;
    int          upper;
    bit          bracketed;
    string       outcome;

    // A filtered by the taps of step 1, so a bypassed sample changes the spectrum
    note("taps of step 1 on A, loop A held by bypass with 255 spectra a step");
    write_case_settings();
    write_taps(0, case_bank(0, 1));
    software_swap(2'b01, 1'b1);
    loop_step[0] = 1;
    held = case_ctrl_with_spectra(255) | CTRL_ADAPT_A | CTRL_BYPASS_A;
    aimed_ctrl(held, 64, 1'b1, 0, marker);
    wait_dsp(200);

    // Snapshots that hold the marker of the bypass end are discarded and taken again
    for (int aim = 1; aim <= 6; aim++) begin
      read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
      aimed_ctrl(held & ~CTRL_BYPASS_A, aim, 1'b1, 0, marker);
      note($sformatf("bypass of A ended with its marker in output cycle %0d of the frame", frame_count(marker)));
      wait_spectra(0, int'(spectra[15:0]) + 1);
      check_average_bins(0, 1, 1'b0, aim, 16, $sformatf("after the bypass ended in frame cycle %0d", frame_count(marker)));
      set_ctrl(held);
      wait_loop_idle();
      wait_dsp(400);
    end

    // Bypass set around the end of a transform. Until the step starts, the loop is held without a swap;
    // once it has started, the step completes with a swap that gives no marker.
    no_swap_latest = -1;
    swap_earliest = -1;
    swap_offset = 0;
    bracketed = 1'b0;
    for (int trial = 0; trial < 16 && !bracketed; trial++) begin
      wait_dsp(5 * trial);
      pulse_dsp_reset(16);
      wait_served();
      wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
      write_case_settings();
      held = case_ctrl_with_spectra(1) | CTRL_ADAPT_A | CTRL_BYPASS_A;
      set_ctrl(held);
      arm_loop(0);
      wait_dsp(100);

      // Aim half way between the latest offset that held the loop and the earliest that let the step run, on
      // an offset of the parity that markers take. Until a trial has found one of them, the step lies
      // between the end of the capture, one frame into the snapshot, and the swap marker.
      target = 0;
      if (trial > 0) begin
        lower = no_swap_latest >= 0 ? no_swap_latest : 128;
        upper = swap_earliest >= 0 ? swap_earliest : swap_offset;
        target = (lower + upper) / 2;
        if ((target - swap_offset) % 2 != 0) begin
          target++;
        end
      end

      // End bypass in mid-frame, so the snapshot starts at the next frame boundary
      aimed_ctrl(held & ~CTRL_BYPASS_A, 64, 1'b1, target, marker);
      frame_start = marker - frame_count(marker) + 128;

      // The first trial runs free and finds the offset of the swap marker
      if (trial == 0) begin
        follow_loop_swap(0, 1, 0);
        swap_offset = int'(swap_marker_edge[0] - frame_start);
        note($sformatf("loop swap of A at the pins %0d clk_dsp cycles after its snapshot started", swap_offset));
        continue;
      end
      aimed_ctrl(held, frame_start + target, 1'b0, 0, marker);
      offset = int'(marker - frame_start);
      wait_loop_idle();
      read_served(ADDR_SWAP_CNT, swaps, "SWAP_CNT");
      if (swaps[15:0] == 16'd1) begin
        take_silent_swap(0);
        if (swap_earliest < 0 || offset < swap_earliest) begin
          swap_earliest = offset;
        end
      end else begin
        disarm_loop(0);
        if (offset > no_swap_latest) begin
          no_swap_latest = offset;
        end
      end
      outcome = swaps[15:0] == 16'd1 ? "the step ran and swapped" : "the loop was held";
      note($sformatf("bypass marker of A %0d cycles after the snapshot started: %s", offset, outcome));
      check_swap_count("after bypass was set around the end of a transform");
      check_taps(0, expected_bank(0, loop_step[0]), "after bypass was set around the end of a transform");
      if (no_swap_latest >= 0 && swap_earliest >= 0 && no_swap_latest >= swap_earliest) begin
        fail($sformatf("bypass at offset %0d let the step run, but at offset %0d it held the loop",
                       swap_earliest, no_swap_latest));
        break;
      end
      bracketed = no_swap_latest >= 0 && swap_earliest == no_swap_latest + 2;
    end
    if (bracketed) begin
      note($sformatf("bypass at offset %0d held the loop in the last clk_est cycle before its step", no_swap_latest));
    end else begin
      fail($sformatf("bench: bypass never landed in the last clk_est cycle before the step: held up to %0d, swapped from %0d",
                     no_swap_latest, swap_earliest));
    end
  endtask

  // Clip counts

  // Hot taps on both inputs, neither bypassed
  task automatic clip_traffic();
    set_ctrl(CTRL_RESET);
    load_clip_banks(hot_bank(), hot_bank());
  endtask

  task automatic require_mid_count(input logic [31:0] count, input string label);
    if (count[15:0] == 16'h0 || count[31:16] == 16'h0) begin
      fail($sformatf("bench: CLIP_CNT read 0x%08h before %s, so the reset does not meet both counts in mid-count",
                     count, label));
    end
  endtask

  // rst_dsp_n during a CLIP_CNT access in mid-count, then a CLIP_CNT access in the first pclk cycle after release
  task automatic clip_dsp_reset_case(input bit write, input real delay_ns, input bit first_write, input string label);
    logic [31:0] count;
    logic [31:0] rdata;
    logic [31:0] first_data;
    logic        error;
    logic        first_error;
    bit          aborted;
    longint      asserted_edge;

    note(label);
    clip_traffic();
    wait_dsp(300);
    read_clip_count(count, {"before ", label});
    require_mid_count(count, label);

    // Access in flight when the reset arrives
    clip_context = label;
    fork
      apb_transfer(write, ADDR_CLIP_CNT, 32'h0002_0003, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(delay_ns);
        assert_dsp_reset();
        asserted_edge = dsp_edge;
      end
    join
    note($sformatf("the access ended with apb_pslverr %b", error));

    // Release with the next CLIP_CNT access already in its setup phase
    while (dsp_edge < asserted_edge + 19) begin
      @(negedge clk_dsp);
    end
    release_dsp_reset();
    accesses_at_reset = apb_accesses;
    clip_context = {"first access after ", label};
    apb_transfer(first_write, ADDR_CLIP_CNT, 32'h0001_0001, first_data, first_error, aborted, 1'b1);
    if (first_write) begin
      note($sformatf("the first CLIP_CNT write after release ended with apb_pslverr %b", first_error));
    end else begin
      note($sformatf("the first CLIP_CNT read after release ended with apb_pslverr %b", first_error));
    end
    wait_served();
    expect_clip_count(32'h0, {"cleared by ", label});
  endtask

  // presetn during a CLIP_CNT access in mid-count: the counts are kept, and a write acts at most once
  task automatic clip_apb_reset_case(input bit write, input real delay_ns, input string label);
    logic [31:0] count;
    logic [31:0] rdata;
    logic [31:0] first_data;
    logic        error;
    logic        first_error;
    bit          aborted;

    note(label);
    clip_traffic();
    wait_dsp(300);
    read_clip_count(count, {"before ", label});
    require_mid_count(count, label);

    // Access in flight when presetn falls
    clip_context = label;
    fork
      apb_transfer(write, ADDR_CLIP_CNT, 32'h0003_0002, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(delay_ns);
        presetn = 1'b0;
      end
    join
    if (!aborted) begin
      note("the access completed before presetn fell");
    end

    // Release with a CLIP_CNT read already in its setup phase
    repeat (5) begin
      @(posedge pclk);
    end
    #1;
    presetn = 1'b1;
    accesses_at_reset = apb_accesses;
    clip_context = {"first read after ", label};
    apb_transfer(1'b0, ADDR_CLIP_CNT, 32'h0, first_data, first_error, aborted, 1'b1);
    if (first_error !== 1'b0) begin
      fail($sformatf("%s: first read of CLIP_CNT after release refused", label));
    end else if (first_data[15:0] + 16'd3 < count[15:0] || first_data[31:16] + 16'd2 < count[31:16]) begin
      fail($sformatf("%s: CLIP_CNT fell from 0x%08h to 0x%08h across presetn", label, count, first_data));
    end
    stim_quiet(2'b11);
    check_clip_settled({"after ", label}, count);
    stim_release(2'b11);
  endtask

  // A value read before a rst_dsp_n reset and written back after it subtracts from the new clips alone.
  // A gets more new clips than it had, so its count keeps the difference, and B fewer, so its count
  // stops at 0.
  task automatic clip_stale_write_case();
    logic [31:0] stale;
    logic [31:0] value;
    logic [31:0] expected;
    longint      start [2];
    int          burst [2];

    note("read, rst_dsp_n alone, clips, the value read before the reset written back, then a read");
    stim_quiet(2'b11);
    clip_traffic();
    stim_hot(2'b11);
    wait_dsp(40);
    stim_quiet(2'b01);
    wait_dsp(60);
    stim_quiet(2'b10);
    check_clip_settled("before rst_dsp_n", stale);
    if (stale[15:0] == 16'h0 || stale[31:16] < 16'd40) begin
      fail($sformatf("bench: CLIP_CNT read 0x%08h before rst_dsp_n, too few counts to show the stale write", stale));
    end

    pulse_dsp_reset(20);
    accesses_at_reset = apb_accesses;
    wait_served();
    clip_traffic();

    // New clips after the reset: more than the stale value on A, half of it on B
    burst[0] = int'(stale[15:0]) + 25;
    burst[1] = int'(stale[31:16]) / 2;
    start = clip_cycles;
    for (int x = 0; x < 2; x++) begin
      stim_hot(2'(1 << x));
      wait_dsp(burst[x]);
      stim_quiet(2'(1 << x));
    end
    wait_clip_drained();
    for (int x = 0; x < 2; x++) begin
      burst[x] = int'(clip_cycles[x] - start[x]);
      expected[16*x +: 16] = burst[x] > int'(stale[16*x +: 16]) ? 16'(burst[x] - int'(stale[16*x +: 16])) : 16'h0;
    end
    if (expected[15:0] == 16'h0 || expected[31:16] != 16'h0) begin
      fail($sformatf("bench: %0d new clips on A and %0d on B against a stale 0x%08h do not leave A above 0 and B at 0",
                     burst[0], burst[1], stale));
    end

    write_clip_count(stale, "of the value read before rst_dsp_n");
    check_clip_settled("after the stale write-back", value);
    if (value !== expected) begin
      fail($sformatf("CLIP_CNT after writing back 0x%08h, read before rst_dsp_n, over %0d new clips on A and %0d on B: expected 0x%08h, read 0x%08h",
                     stale, burst[0], burst[1], expected, value));
    end
    stim_release(2'b11);
  endtask

  // Registers run: CLIP_CNT is mapped and stops at 0. Its taps stay as they are, so that the
  // swaps that the bench counts on A are those of its loop.
  task automatic clip_register_steps();
    note("CLIP_CNT at 0x024: a write larger than the zero counts");
    write_clip_count(32'hFFFF_FFFF, "of more than the zero counts");
    expect_clip_count(32'h0, "after a write of more than the counts");
    expect_clip_count(32'h0, "at byte offset 1", 12'h1);
  endtask

  // Registers run: fields, byte offsets and subtraction on bursts of unequal length, with the hot set in use
  task automatic clip_burst_steps();
    logic [31:0] counted;
    logic [31:0] value;
    logic [15:0] left;

    note("clip bursts of 37 cycles on A and 61 on B");
    stim_hot(2'b11);
    wait_dsp(37);
    stim_quiet(2'b01);
    wait_dsp(24);
    stim_quiet(2'b10);
    check_clip_settled("after the bursts", counted);
    if (counted[15:0] < 16'd30 || counted[31:16] < counted[15:0] + 16'd20) begin
      fail($sformatf("bench: the bursts of 37 and 61 cycles gave 0x%08h", counted));
    end
    read_clip_count(value, "at byte offset 3", 12'h3);

    // Each half subtracts its own field and stops at 0
    write_clip_count({16'hFFFF, 16'd5}, "of 5 on A and more than the count on B");
    left = counted[15:0] - 16'd5;
    check_clip_settled("after subtracting 5 from A and more than the count from B", value);
    if (value !== {16'h0, left}) begin
      fail($sformatf("CLIP_CNT after subtracting 0xFFFF0005 from 0x%08h: expected 0x%08h, read 0x%08h",
                     counted, {16'h0, left}, value));
    end
    write_clip_count(32'h0, "of zero");
    check_clip_settled("after a write of zero", value);
    if (value !== {16'h0, left}) begin
      fail($sformatf("CLIP_CNT after a write of zero: expected 0x%08h, read 0x%08h", {16'h0, left}, value));
    end
    write_clip_count(32'h0000_0001, "of 1 on A at byte offset 2", 12'h2);
    left = left - 16'd1;
    check_clip_settled("after subtracting 1 at byte offset 2", value);
    if (value !== {16'h0, left}) begin
      fail($sformatf("CLIP_CNT after subtracting 1: expected 0x%08h, read 0x%08h", {16'h0, left}, value));
    end
    write_clip_count({16'h0, left + 16'd1}, "of one more than the count of A");
    check_clip_settled("after subtracting one more than the count of A", value);
    if (value !== 32'h0) begin
      fail($sformatf("CLIP_CNT after subtracting one more than the count: read 0x%08h, expected 0", value));
    end
  endtask

  // Registers run: both counts to 0xFFFF during the stop of loop A, then subtractions of every power of two
  task automatic clip_limit_steps(input int stop_cycles);
    longint      stop_end;
    bank_t       kept [2];
    logic [31:0] value;
    logic [31:0] subtract;
    logic [31:0] expected;

    stop_end = dsp_edge + stop_cycles;
    kept[0] = cur_bank[0];
    kept[1] = cur_bank[1];
    stim_quiet(2'b11);
    load_clip_banks(hot_bank(), hot_bank());
    for (int climb = 0; climb < 2; climb++) begin
      note("both inputs clipping in every cycle until both counts stop at 0xFFFF");
      stim_hot(2'b11);
      for (int i = 0; i < 4; i++) begin
        wait_dsp(4000);
        read_clip_count(value, "while both inputs clip in every cycle");
      end
      waiting_for = "both clip counts at 0xFFFF";
      while (!(clip_states.size() == 1 && clip_value(clip_states[0]) == 32'hFFFF_FFFF)) begin
        @(negedge clk_dsp);
      end
      waiting_for = "";
      note($sformatf("both counts at 0xFFFF, after %0d clipped cycles of A and %0d of B", clip_cycles[0],
                     clip_cycles[1]));
      wait_dsp(100);
      expect_clip_count(32'hFFFF_FFFF, "at the limit while clipping");
      if (climb == 0) begin
        write_clip_count(32'h0001_0001, "of 1 on both at the limit while clipping");
        expect_clip_count(32'hFFFF_FFFF, "after subtracting 1 at the limit while clipping");

        // Clips at 0xFFFF are not counted, so the write-back of 0xFFFF leaves only the clips from its
        // subtraction edge on, where each half becomes 0xFFFF + 1 - 0xFFFF
        note("write-back of 0xFFFF at the limit while clipping, then a read of the clips since its subtraction edge");
        write_clip_count_aimed(32'hFFFF_FFFF, "of 0xFFFF on both at the limit while clipping");
        if (!clip_write_clipped[0] || !clip_write_clipped[1]) begin
          fail("bench: a cycle of the write-back of 0xFFFF at the limit did not clip on both inputs");
        end
        wait_dsp(50);
        stim_quiet(2'b11);
        check_clip_edge("after the write-back of 0xFFFF at the limit while clipping", 1'b0);
      end
    end
    stim_quiet(2'b11);
    check_clip_settled("at the limit with the inputs quiet", value);
    if (value !== 32'hFFFF_FFFF) begin
      fail($sformatf("CLIP_CNT at the limit: expected 0xFFFFFFFF, read 0x%08h", value));
    end

    // Every power of two from 0x8000 down, B one write behind A, so every carry chain of the
    // subtraction is used and each half also takes a write of 0
    note("subtracting every power of two from both counts");
    expected = 32'hFFFF_FFFF;
    for (int i = 0; i <= 16; i++) begin
      subtract[31:16] = i > 0 ? 16'(1 << (16 - i)) : 16'h0;
      subtract[15:0] = i < 16 ? 16'(1 << (15 - i)) : 16'h0;
      write_clip_count(subtract, $sformatf("of 0x%08h", subtract));
      expected = {expected[31:16] - subtract[31:16], expected[15:0] - subtract[15:0]};
      check_clip_settled($sformatf("after subtracting 0x%08h", subtract), value);
      if (value !== expected) begin
        fail($sformatf("CLIP_CNT after subtracting 0x%08h: expected 0x%08h, read 0x%08h", subtract, expected, value));
      end
    end
    clip_burst_steps();

    // Give loop A its taps back before it restarts
    load_clip_banks(kept[0], kept[1]);
    stim_release(2'b11);
    waiting_for = "the end of the stop";
    while (dsp_edge < stop_end) begin
      @(negedge clk_dsp);
    end
    waiting_for = "";
  endtask

  // Saturation run: sustained and intermittent clipping with a tap set of gain three
  task automatic clip_sustained_steps();
    logic [31:0] value;
    logic [31:0] before_burst;
    logic [31:0] burst;
    longint      start [2];
    int          moving;
    longint      cycles;

    note("a tap set of gain three on both inputs");
    stim_quiet(2'b11);
    load_clip_banks(hot_bank(), hot_bank());
    check_clip_settled("before clipping", value);
    if (value !== 32'h0) begin
      fail($sformatf("CLIP_CNT before any clip: read 0x%08h", value));
    end

    // Some cycles clip on full-scale random input, with one, two, three or four samples out of range
    note("full-scale random input on both inputs");
    start = clip_cycles;
    cycles = dsp_edge;
    stim_mode = STIM_RANDOM;
    stim_release(2'b11);
    for (int i = 0; i < 4; i++) begin
      wait_dsp(600);
      read_clip_count(value, "on random input");
    end
    stim_quiet(2'b11);
    check_clip_settled("after random input", value);
    cycles = dsp_edge - cycles;
    for (int x = 0; x < 2; x++) begin
      if (clip_cycles[x] - start[x] < 20 || clip_cycles[x] - start[x] > cycles / 2) begin
        fail($sformatf("bench: random input on %s clipped %0d of %0d cycles", input_name(x), clip_cycles[x] - start[x],
                       cycles));
      end
    end

    // Both counts rise on every edge, so a read that took its halves from two edges matches no count
    note("both inputs clipping in every cycle, with reads and a write meeting increments");
    moving = clip_reads_moving;
    stim_hot(2'b11);
    for (int i = 0; i < 6; i++) begin
      wait_dsp(150 + 37 * i);
      read_clip_count(value, "while both inputs clip in every cycle");
    end
    if (clip_reads_moving - moving != 6) begin
      fail($sformatf("bench: %0d of 6 reads met an increment", clip_reads_moving - moving));
    end

    // Write back the value read: whatever edge takes it, that cycle clips, so each count becomes count + 1 - V
    write_clip_count(value, "of the value read, while both inputs clip in every cycle");
    if (!clip_write_clipped[0] || !clip_write_clipped[1]) begin
      fail("bench: a cycle of the CLIP_CNT write did not clip on both inputs");
    end
    wait_dsp(60);
    stim_quiet(2'b11);
    check_clip_settled("after a write that met a clip in every cycle", value);

    // The write clamps both counts at 0 on its own edge while every cycle around it clips, so a
    // subtraction one clk_dsp edge early or late leaves one count more or one fewer
    note("an aimed write of 0xFFFF on both while every cycle clips, clamping both counts at 0 on its edge");
    stim_hot(2'b11);
    wait_dsp(100);
    write_clip_count_aimed(32'hFFFF_FFFF, "of 0xFFFF on both while every cycle clips");
    if (!clip_write_clipped[0] || !clip_write_clipped[1]) begin
      fail("bench: a cycle of the aimed CLIP_CNT write did not clip on both inputs");
    end
    wait_dsp(30);
    stim_quiet(2'b11);
    check_clip_edge("after the aimed write of 0xFFFF while every cycle clips", 1'b1);

    // Read, a burst, write back the value read, then read the burst
    note("read, a clip burst, the value read written back, then a read of the burst");
    check_clip_settled("before a burst", before_burst);
    start = clip_cycles;
    stim_hot(2'b11);
    wait_dsp(20);
    stim_quiet(2'b01);
    wait_dsp(13);
    stim_quiet(2'b10);
    wait_clip_drained();
    burst = {16'(clip_cycles[1] - start[1]), 16'(clip_cycles[0] - start[0])};
    write_clip_count(before_burst, "of the value read before the burst");
    check_clip_settled("after the value read before the burst was written back", value);
    if (value !== burst) begin
      fail($sformatf("CLIP_CNT after the write-back: expected the burst, 0x%08h, read 0x%08h", burst, value));
    end
    if (burst[15:0] < 16'd18 || burst[31:16] < burst[15:0] + 16'd10) begin
      fail($sformatf("bench: bursts of 20 and 33 cycles counted 0x%08h", burst));
    end

    // Flat inputs at the limits: -2048 and 2047 pass, -2049 and 2048 saturate
    note("flat inputs giving exactly -2048 on A and 2047 on B, then -2049 and 2048");
    load_clip_banks(gain_bank(2046, 1, 0), gain_bank(2047, 2, 0));
    stim_hold(0, -512, 0);
    stim_hold(1, 511, 0);
    start = clip_cycles;
    wait_dsp(200);
    check_clip_settled("with outputs of exactly -2048 on A and 2047 on B", value);
    if (clip_cycles != start) begin
      fail("bench: outputs of exactly -2048 and 2047 were taken as clipped");
    end
    load_clip_banks(gain_bank(2047, 1, 0), gain_bank(2046, 3, 0));
    wait_dsp(200);
    stim_quiet(2'b11);
    check_clip_settled("after outputs of -2049 on A and 2048 on B", value);
    for (int x = 0; x < 2; x++) begin
      if (clip_cycles[x] - start[x] < 200) begin
        fail($sformatf("bench: outputs beyond the limits on %s clipped only %0d cycles", input_name(x),
                       clip_cycles[x] - start[x]));
      end
    end
    stim_release(2'b11);
  endtask

  // Bypass run: saturating taps give no counts while bypassed
  task automatic clip_bypass_steps();
    logic [31:0] first;
    logic [31:0] second;
    longint      start [2];

    note("no clip counts while both inputs with saturating taps are bypassed");
    read_clip_count(first, "with saturating taps on both inputs");
    set_ctrl((CTRL_RESET & ~32'hC) | CTRL_BYPASS_A | CTRL_BYPASS_B);
    wait_dsp(BYPASS_DELAY + LATENCY);
    check_clip_settled("with both inputs bypassed", first);
    start = clip_cycles;
    wait_dsp(400);
    check_clip_settled("400 cycles later, both inputs still bypassed", second);
    if (second !== first) begin
      fail($sformatf("CLIP_CNT moved from 0x%08h to 0x%08h while both inputs were bypassed", first, second));
    end
    set_ctrl(CTRL_RESET & ~32'hC);
    wait_dsp(100);
    read_clip_count(second, "after bypass ended with saturating taps");
    set_ctrl((CTRL_RESET & ~32'hC) | CTRL_BYPASS_A | CTRL_BYPASS_B);
    wait_dsp(BYPASS_DELAY + LATENCY);
    check_clip_settled("at the end of the bypass run", second);
    for (int x = 0; x < 2; x++) begin
      if (clip_cycles[x] - start[x] < 40) begin
        fail($sformatf("bench: %s clipped only %0d cycles once bypass ended", input_name(x), clip_cycles[x] - start[x]));
      end
    end
    if (second[15:0] <= first[15:0] || second[31:16] <= first[31:16]) begin
      fail($sformatf("CLIP_CNT 0x%08h did not rise from 0x%08h once bypass ended with saturating taps", second, first));
    end
    set_ctrl(CTRL_RESET & ~32'hC);
  endtask
