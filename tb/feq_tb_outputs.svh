// Converter stimulus and channelizer checks

  localparam int STIM_RANDOM = 0;
  localparam int STIM_PERIODIC = 1;

  // Stimulus state
  int          stim_mode = STIM_RANDOM;
  logic [31:0] stim_seed [2] = '{32'h1234_5679, 32'h0bad_f00d};
  int          pattern [2][512];
  int          alt_pattern [512];
  bit          alt_request = 1'b0;
  bit          alt_active = 1'b0;
  int          driven [2][4];
  int          history [2][64];

  // Level and noise of an input held on a fixed level by the clip tests
  bit          stim_fixed [2] = '{1'b0, 1'b0};
  int          stim_level [2] = '{0, 0};
  int          stim_noise_bits [2] = '{0, 0};

  // Reset tracking, by clk_dsp edge
  bit     in_reset = 1'b1;
  bit     powered_up = 1'b0;
  longint fall_edge = 1;
  longint rise_edge = 0;

  // Response the bench expects at the channelizer pins
  bank_t  cur_bank [2];
  bit     cur_bypass [2];
  bit     pend_swap [2];
  bit     pend_swap_loop [2];
  bank_t  pend_bank [2];
  bit     pend_bypass [2];
  bit     pend_bypass_value [2];
  longint pend_bypass_deadline [2];
  int     swaps_seen [2];
  int     markers_seen [2];
  longint bypass_marker_edge [2] = '{0, 0};
  longint swap_marker_edge [2] = '{0, 0};
  bit     loop_armed [2];
  int     loop_step [2];
  longint outputs_checked = 0;
  bit     edge_clip [2] = '{1'b0, 1'b0};

  function automatic int next_random(int x);
    logic [31:0] state;
    state = stim_seed[x];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    stim_seed[x] = state;
    return int'($signed(state[9:0]));
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int fixed_sample(int x);
    int value;
    value = stim_level[x];
    if (stim_noise_bits[x] > 0) begin
      value += next_random(x) >>> (10 - stim_noise_bits[x]);
    end
    return value > 511 ? 511 : (value < -512 ? -512 : value);
  endfunction

  function automatic int clip12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  // Output of one sample from the window x[n-2D] .. x[n], oldest first, with D = span,
  // before saturation
  function automatic int fir_unsaturated(window_t window, bank_t bank, bit bypass, int span);
    int centre;
    int acc;
    int left;
    int right;
    centre = int'($signed(window[span*10 +: 10]));
    if (bypass) begin
      return 2 * centre;
    end
    acc = sign12(bank[11:0]) * centre;
    for (int d = 1; d <= span; d++) begin
      left = int'($signed(window[(span-d)*10 +: 10]));
      right = int'($signed(window[(span+d)*10 +: 10]));
      acc += sign12(bank[12*d +: 12]) * (left + right);
    end
    return (acc + 256) >>> 9;
  endfunction

  function automatic int fir_point(window_t window, bank_t bank, bit bypass, int span);
    return clip12(fir_unsaturated(window, bank, bypass, span));
  endfunction

  // A sample counts as clipped when saturation replaces it; bypass never saturates
  function automatic bit fir_clipped(window_t window, bank_t bank, bit bypass, int span);
    int value;
    value = fir_unsaturated(window, bank, bypass, span);
    return !bypass && value != clip12(value);
  endfunction

  // Four output samples of the input cycle captured at one edge
  function automatic logic [47:0] expected_cycle_at(int x, longint input_edge, bank_t bank, bit bypass, int span);
    logic [47:0] result;
    window_t window;
    longint n;
    int value;
    window = '0;
    for (int j = 0; j < 4; j++) begin
      n = 4 * input_edge + j;
      for (int i = 0; i <= 2 * span; i++) begin
        window[10*i +: 10] = 10'(history[x][int'((n - 2 * span + i) & 63)]);
      end
      value = fir_point(window, bank, bypass, span);
      result[12*j +: 12] = 12'(value);
    end
    return result;
  endfunction

  function automatic logic [47:0] expected_cycle(int x, longint input_edge, bank_t bank, bit bypass);
    return expected_cycle_at(x, input_edge, bank, bypass, depth);
  endfunction

  // Clip flag of the output cycle of the input cycle captured at one edge: any of its four samples
  function automatic bit expected_clip(int x, longint input_edge, bank_t bank, bit bypass);
    window_t window;
    longint n;
    bit clipped;
    clipped = 1'b0;
    window = '0;
    for (int j = 0; j < 4; j++) begin
      n = 4 * input_edge + j;
      for (int i = 0; i <= 2 * depth; i++) begin
        window[10*i +: 10] = 10'(history[x][int'((n - 2 * depth + i) & 63)]);
      end
      clipped |= fir_clipped(window, bank, bypass, depth);
    end
    return clipped;
  endfunction

  function automatic string bank_text(bank_t bank);
    string text;
    text = "";
    for (int d = 0; d < half; d++) begin
      text = {text, $sformatf("%0d%s", sign12(bank[12*d +: 12]), d == half - 1 ? "" : " ")};
    end
    return {"[", text, "]"};
  endfunction

  function automatic void clear_response(int x);
    cur_bank[x] = IDENTITY_BANK;
    cur_bypass[x] = 1'b0;
    pend_swap[x] = 1'b0;
    pend_swap_loop[x] = 1'b0;
    pend_bank[x] = IDENTITY_BANK;
    pend_bypass[x] = 1'b0;
    pend_bypass_value[x] = 1'b0;
    pend_bypass_deadline[x] = 0;
    swaps_seen[x] = 0;
    markers_seen[x] = 0;
    loop_armed[x] = 1'b0;
    loop_step[x] = 0;
  endfunction

  initial begin
    for (int x = 0; x < 2; x++) begin
      clear_response(x);
      for (int i = 0; i < 64; i++) begin
        history[x][i] = 0;
      end
      for (int j = 0; j < 4; j++) begin
        driven[x][j] = 0;
      end
      for (int i = 0; i < 512; i++) begin
        pattern[x][i] = 0;
        alt_pattern[i] = 0;
      end
    end
  end

  // Apply a swap that the bench expected
  function automatic void take_swap(int x);
    cur_bank[x] = pend_bank[x];
    pend_swap[x] = 1'b0;
    swaps_seen[x]++;
    if (pend_swap_loop[x]) begin
      loop_step[x]++;
      pend_swap_loop[x] = 1'b0;
      if (loop_armed[x] && loop_step[x] < case_steps) begin
        pend_bank[x] = expected_bank(x, loop_step[x] + 1);
        pend_swap[x] = 1'b1;
        pend_swap_loop[x] = 1'b1;
      end
    end
  endfunction

  // Accept a swap that took effect while the input was bypassed
  function automatic void take_silent_swap(int x);
    if (!pend_swap[x]) begin
      fail($sformatf("input %s: a swap was counted that the bench did not request", input_name(x)));
      return;
    end
    if (!cur_bypass[x]) begin
      fail($sformatf("input %s: a swap completed while filtered without a marker", input_name(x)));
    end
    take_swap(x);
  endfunction

  // Decide which expected change a marker shows
  function automatic void take_marker(int x, longint out_edge, logic [47:0] data);
    logic [47:0] candidate;
    logic [47:0] first_candidate;
    bit          have_first;
    bit          bypass_next;
    have_first = 1'b0;
    first_candidate = '0;
    markers_seen[x]++;

    // Bypass change alone
    if (pend_bypass[x]) begin
      candidate = expected_cycle(x, out_edge - LATENCY, cur_bank[x], pend_bypass_value[x]);
      if (data === candidate) begin
        cur_bypass[x] = pend_bypass_value[x];
        pend_bypass[x] = 1'b0;
        bypass_marker_edge[x] = out_edge;
        return;
      end
      first_candidate = candidate;
      have_first = 1'b1;
    end

    // Swap alone, visible only while filtered
    if (pend_swap[x] && !cur_bypass[x]) begin
      candidate = expected_cycle(x, out_edge - LATENCY, pend_bank[x], 1'b0);
      if (data === candidate) begin
        swap_marker_edge[x] = out_edge;
        take_swap(x);
        return;
      end
      if (!have_first) begin
        first_candidate = candidate;
        have_first = 1'b1;
      end
    end

    // Swap and bypass change together
    if (pend_swap[x] && pend_bypass[x]) begin
      bypass_next = pend_bypass_value[x];
      candidate = expected_cycle(x, out_edge - LATENCY, pend_bank[x], bypass_next);
      if (data === candidate) begin
        cur_bypass[x] = bypass_next;
        pend_bypass[x] = 1'b0;
        bypass_marker_edge[x] = out_edge;
        swap_marker_edge[x] = out_edge;
        take_swap(x);
        return;
      end
    end

    if (!have_first) begin
      fail($sformatf("chan_%s_swap high at clk_dsp edge %0d with no swap or bypass change due (bank %s, bypass %0b)",
                     x ? "b" : "a", out_edge, bank_text(cur_bank[x]), cur_bypass[x]));
      return;
    end
    fail($sformatf("chan_%s_data at the marker of clk_dsp edge %0d: expected %012h (bank %s, bypass %0b), got %012h",
                   x ? "b" : "a", out_edge, first_candidate,
                   bank_text(pend_swap[x] ? pend_bank[x] : cur_bank[x]),
                   pend_bypass[x] ? pend_bypass_value[x] : cur_bypass[x], data));

    // Follow the first candidate so that one fault is not reported on every later cycle
    if (pend_bypass[x]) begin
      cur_bypass[x] = pend_bypass_value[x];
      pend_bypass[x] = 1'b0;
    end else begin
      take_swap(x);
    end
  endfunction

  // Keep the tap counts whose identity response matches the pins, and settle after 32 cycles of data
  bit candidate_taps [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  function automatic void find_tap_count(int x, longint out_edge, logic [47:0] data, logic marker);
    int left;
    for (int c = 0; c < 4; c++) begin
      if (data !== expected_cycle_at(x, out_edge - LATENCY, IDENTITY_BANK, 1'b0, c + 2) || marker !== 1'b0) begin
        candidate_taps[c] = 1'b0;
      end
    end
    if (x == 1 && out_edge >= rise_edge + LATENCY + 32) begin
      left = 0;
      for (int c = 0; c < 4; c++) begin
        if (candidate_taps[c]) begin
          left++;
          half = c + 3;
        end
      end
      if (left != 1) begin
        fail($sformatf("the outputs after reset match the identity set of %0d of the tap counts 5, 7, 9 and 11", left));
        half = 4;
      end
      depth = half - 1;
      $display("[%s] %0.0f ns: centre tap at %0d samples, so the design has %0d taps", run_name, $realtime,
               depth, 2 * half - 1);
    end
  endfunction

  // Check one output cycle of one input
  function automatic void check_output(int x, longint out_edge);
    logic [47:0] data;
    logic        marker;
    logic [47:0] expected;
    data = x ? chan_b_data : chan_a_data;
    marker = x ? chan_b_swap : chan_a_swap;
    edge_clip[x] = 1'b0;

    // Power-up: nothing is judged before the reset has acted
    if (!powered_up && out_edge < fall_edge + 2) begin
      return;
    end

    // Reset window
    if (in_reset || out_edge <= rise_edge) begin
      if (out_edge < fall_edge + 2) begin
        expected = expected_cycle(x, out_edge - LATENCY, cur_bank[x], cur_bypass[x]);
        if (data !== expected && data !== '0) begin
          fail($sformatf("chan_%s_data at clk_dsp edge %0d, entering reset: expected %012h or 0, got %012h",
                         x ? "b" : "a", out_edge, expected, data));
        end
        return;
      end
      if (data !== '0 || marker !== 1'b0) begin
        fail($sformatf("chan_%s at clk_dsp edge %0d during reset: expected data 0 and marker 0, got %012h and %b",
                       x ? "b" : "a", out_edge, data, marker));
      end
      return;
    end

    // Find the tap count from the centre-tap delay of the identity set
    if (half == 0) begin
      find_tap_count(x, out_edge, data, marker);
      return;
    end

    outputs_checked++;
    if (marker === 1'b1) begin
      take_marker(x, out_edge, data);
    end else if (marker !== 1'b0) begin
      fail($sformatf("chan_%s_swap unknown at clk_dsp edge %0d", x ? "b" : "a", out_edge));
    end else begin
      expected = expected_cycle(x, out_edge - LATENCY, cur_bank[x], cur_bypass[x]);
      if (data !== expected) begin
        fail($sformatf("chan_%s_data at clk_dsp edge %0d: expected %012h (bank %s, bypass %0b), got %012h, marker 0",
                       x ? "b" : "a", out_edge, expected, bank_text(cur_bank[x]), cur_bypass[x], data));
      end
    end

    // Clip flag of this cycle, with the response the checker settled on
    edge_clip[x] = expected_clip(x, out_edge - LATENCY, cur_bank[x], cur_bypass[x]);

    // Bypass change must reach the pins in time
    if (pend_bypass[x] && pend_bypass_deadline[x] != 0 && out_edge > pend_bypass_deadline[x]) begin
      fail($sformatf("input %s: BYPASS change to %0b not seen at the pins by clk_dsp edge %0d",
                     input_name(x), pend_bypass_value[x], pend_bypass_deadline[x]));
      pend_bypass_deadline[x] = 0;
    end
  endfunction

  // Reset pin as the clk_dsp edge took it, since a release can be placed just after an edge
  logic rst_sampled = 1'b0;

  always @(posedge clk_dsp) begin
    rst_sampled <= rst_dsp_n;
  end

  // Sample pins half a period after each clk_dsp edge
  always @(negedge clk_dsp) begin
    longint edge_now;
    int     value;
    int     index;
    edge_now = dsp_edge;

    // Track rst_dsp_n as sampled by the edge
    if (!rst_sampled) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        fall_edge = edge_now;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      rise_edge = edge_now;
      powered_up = 1'b1;
      for (int x = 0; x < 2; x++) begin
        clear_response(x);
        shadow_bank[x] = IDENTITY_BANK;
      end
      reg_ctrl = CTRL_RESET;
      alt_request = 1'b0;
      alt_active = 1'b0;
      -> dsp_reset_released;
    end

    // Record the samples the input register took at this edge
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 4; j++) begin
        value = (in_reset || edge_now <= rise_edge + 1) ? 0 : driven[x][j];
        history[x][int'((4 * edge_now + j) & 63)] = value;
      end
    end

    // Check the output register of this edge, then follow the clip counts
    for (int x = 0; x < 2; x++) begin
      check_output(x, edge_now);
    end
    clip_edge(edge_now, !powered_up || in_reset || edge_now <= rise_edge);

    // Drive the samples for the next edge
    for (int x = 0; x < 2; x++) begin
      for (int j = 0; j < 4; j++) begin
        if (stim_fixed[x]) begin
          driven[x][j] = fixed_sample(x);
        end else if (stim_mode == STIM_PERIODIC && !in_reset && edge_now + 1 >= rise_edge + 2) begin
          index = int'((4 * (edge_now + 1 - (rise_edge + 2)) + j) % 512);

          // Switch A to the alternate stimulus where a snapshot window starts
          if (x == 0 && alt_request && index == 480) begin
            alt_active = 1'b1;
          end
          driven[x][j] = (x == 0 && alt_active) ? alt_pattern[index] : pattern[x][index];
        end else begin
          driven[x][j] = next_random(x);
        end
      end
    end
    conv_a_data <= {10'(driven[0][3]), 10'(driven[0][2]), 10'(driven[0][1]), 10'(driven[0][0])};
    conv_b_data <= {10'(driven[1][3]), 10'(driven[1][2]), 10'(driven[1][1]), 10'(driven[1][0])};
  end

  // Check the bench's own filter arithmetic against the model, at every tap count
  task automatic check_reference();
    logic [31:0] words [0:4095];
    string       path;
    int          sets;
    int          count;
    int          base;
    int          failures;
    int          span;
    bank_t       bank;
    window_t     window;
    int          sample;
    int          value;
    int          expected;
    int          clip_failures;
    int          clips_seen;
    for (int taps = 5; taps <= 11; taps += 2) begin
      path = $sformatf("%s/tb_fir_t%0d.hex", `FEQ_CASES, taps);
      for (int i = 0; i < 4096; i++) begin
        words[i] = '0;
      end
      $readmemh(path, words);
      if (words[0] !== 32'h4649_5254 || words[1] !== taps) begin
        fail({path, " is missing or was made for another tap count"});
        continue;
      end
      span = (taps - 1) / 2;
      sets = int'(words[2]);
      count = int'(words[3]);
      failures = 0;
      clip_failures = 0;
      clips_seen = 0;
      for (int set = 0; set < sets; set++) begin
        base = 16 + count + set * (span + 1 + 2 * count);
        bank = '0;
        for (int d = 0; d <= span; d++) begin
          bank[12*d +: 12] = words[base + d][11:0];
        end
        for (int n = 0; n < count; n++) begin
          window = '0;
          for (int i = 0; i <= 2 * span; i++) begin
            sample = n - 2 * span + i;
            window[10*i +: 10] = sample < 0 ? 10'd0 : words[16 + sample][9:0];
          end
          value = fir_point(window, bank, 1'b0, span);
          expected = int'($signed(words[base + span + 1 + n]));
          if (value != expected) begin
            failures++;
            if (failures <= 4) begin
              fail($sformatf("bench filter reference at %0d taps, set %0d sample %0d: model %0d, bench %0d",
                             taps, set, n, expected, value));
            end
          end

          // Saturation flag, which the clip counts follow
          clips_seen += int'(words[base + span + 1 + count + n] == 32'h1);
          if (32'(fir_clipped(window, bank, 1'b0, span)) !== words[base + span + 1 + count + n]) begin
            clip_failures++;
            if (clip_failures <= 4) begin
              fail($sformatf("bench clip reference at %0d taps, set %0d sample %0d: model flag %0h, bench %0b",
                             taps, set, n, words[base + span + 1 + count + n], fir_clipped(window, bank, 1'b0, span)));
            end
          end
        end
      end
      if (words[16 + count + sets * (span + 1 + 2 * count)] !== 32'h454E_4421) begin
        fail({path, " is cut short"});
      end
      if (clips_seen == 0) begin
        fail({path, " holds no saturated sample"});
      end
      $display("[%s] bench filter reference checked against the model at %0d taps: %0d sets of %0d samples, %0d differences, %0d saturated samples, %0d clip flag differences",
               run_name, taps, sets, count, failures, clips_seen, clip_failures);
    end
  endtask
