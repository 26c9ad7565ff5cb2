// GATE_OFF and REVISION steps

  localparam logic [31:0] STATUS_UNLISTED = 32'h00FF_FFE0;
  localparam int          GATE_RESET_CYCLES = 60;

  // Sequences released a whole number of phase_cycles apart see every edge at the same offsets

  // The probes of the gate bench (feq_gate_tb), which binds them to the clock gate cells and the
  // macros, set these. The bench of design.json may not reach inside the design, so without them the
  // steps check only what the ports show.
  bit gate_probe_attached = 1'b0;
  int gate_probe_aim_checks = 0;
  int gate_probe_compares = 0;
  int gate_probe_judged = 0;
  int gate_probe_closed = 0;
  int gate_probe_ram_writes [2] = '{0, 0};

  task automatic probe_summary();
    if (gate_probe_attached) begin
      note($sformatf("probes: %0d clk_est edges judged at both gates, %0d with the FFT gate due closed, %0d and %0d writes to u_fft_ram0 and u_fft_ram1",
                     gate_probe_judged, gate_probe_closed, gate_probe_ram_writes[0], gate_probe_ram_writes[1]));
    end
  endtask

  // STATUS reads of the release 2.1 runs

  bit revision_watch = 1'b0;
  int revision_reads = 0;

  always @(negedge pclk) begin
    if (revision_watch && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0
        && apb_paddr[11:2] == ADDR_STATUS[11:2] && apb_pslverr === 1'b0) begin
      revision_reads++;
      if (apb_prdata[31:24] !== EXPECTED_REVISION || (apb_prdata & STATUS_UNLISTED) !== 32'h0) begin
        fail($sformatf("STATUS read 0x%08h: expected REVISION 0x%02h in bits 31:24 and 0 in bits 23:5", apb_prdata,
                        EXPECTED_REVISION));
      end
    end
  end

  function automatic logic [31:0] with_gate(logic [31:0] value, bit gate_off);
    return gate_off ? value | CTRL_GATE_OFF : value & ~CTRL_GATE_OFF;
  endfunction

  task automatic set_gate(input bit gate_off);
    set_ctrl(with_gate(reg_ctrl, gate_off));
  endtask

  task automatic check_ctrl(input string when);
    expect_read(ADDR_CTRL, reg_ctrl, {"CTRL ", when});
  endtask

  // Write GATE_OFF while STATUS shows a unit busy. The reads on both sides must still show it busy,
  // and for the FFT no spectrum may complete between them, so the write lands inside one transform.
  task automatic gate_write_while_busy(input logic [31:0] busy_bit, input bit gate_off, input string label);
    logic [31:0] status;
    logic [31:0] spectra_before;
    logic [31:0] spectra_after;
    wait_status_set(busy_bit, STEP_WAIT_EST, label);
    read_served(ADDR_SPECTRA_CNT, spectra_before, "SPECTRA_CNT");
    set_gate(gate_off);
    read_served(ADDR_STATUS, status, "STATUS");
    read_served(ADDR_SPECTRA_CNT, spectra_after, "SPECTRA_CNT");
    if ((status & busy_bit) == 0) begin
      fail($sformatf("bench: STATUS 0x%08h no longer busy after the GATE_OFF write %s", status, label));
    end
    if (busy_bit == STATUS_FFT && spectra_after !== spectra_before) begin
      fail($sformatf("bench: SPECTRA_CNT moved from 0x%08h to 0x%08h around the GATE_OFF write %s",
                     spectra_before, spectra_after, label));
    end
    check_ctrl({"after GATE_OFF ", gate_off ? "1" : "0", " ", label});
  endtask

  // Registers run: GATE_OFF field and REVISION, from a reset

  task automatic gate_register_steps();
    logic [31:0] status;
    logic [31:0] fields [5];

    revision_watch = 1'b1;
    note($sformatf("reset values: GATE_OFF clear, REVISION 0x%02h", EXPECTED_REVISION));
    check_reset_values("after reset");
    expect_read(ADDR_CTRL | 12'h2, CTRL_RESET, "CTRL at byte offset 2 after reset");
    wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");

    note("GATE_OFF written while the FFT is idle");
    read_served(ADDR_STATUS, status, "STATUS");
    if ((status & (STATUS_FFT | STATUS_ADAPT)) != 0) begin
      fail($sformatf("bench: STATUS 0x%08h shows a unit busy with both loops off", status));
    end
    set_gate(1'b1);
    expect_read(ADDR_CTRL, CTRL_RESET | CTRL_GATE_OFF, "CTRL after GATE_OFF 1 with the FFT idle");
    expect_read(ADDR_CTRL | 12'h1, CTRL_RESET | CTRL_GATE_OFF, "CTRL at byte offset 1");
    read_served(ADDR_STATUS, status, "STATUS");
    if ((status & (STATUS_FFT | STATUS_ADAPT)) != 0) begin
      fail($sformatf("STATUS 0x%08h shows a unit busy after GATE_OFF was set with both loops off", status));
    end
    set_gate(1'b0);
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after GATE_OFF 0 with the FFT idle");

    // Bit 19 alone changes, whatever the other fields hold, and unlisted bits stay 0
    note("GATE_OFF against other CTRL fields");
    fields = '{32'h0000_0000, 32'h0007_FF7C, 32'h0005_5A50, 32'h0002_A52C, CTRL_RESET};
    for (int i = 0; i < 5; i++) begin
      set_ctrl(fields[i] | CTRL_GATE_OFF);
      expect_read(ADDR_CTRL, fields[i] | CTRL_GATE_OFF, $sformatf("CTRL after writing 0x%08h", fields[i] | CTRL_GATE_OFF));
      set_ctrl(fields[i]);
      expect_read(ADDR_CTRL, fields[i], $sformatf("CTRL after writing 0x%08h", fields[i]));
      set_ctrl(fields[i] | CTRL_GATE_OFF | 32'hFFF0_0080);
      expect_read(ADDR_CTRL, fields[i] | CTRL_GATE_OFF,
                  $sformatf("CTRL after writing 0x%08h", fields[i] | CTRL_GATE_OFF | 32'hFFF0_0080));
      set_ctrl(fields[i] | 32'hFFF0_0080);
      expect_read(ADDR_CTRL, fields[i], $sformatf("CTRL after writing 0x%08h", fields[i] | 32'hFFF0_0080));
    end

    note("GATE_OFF written while the FFT and the engine are busy");
    write_case_settings();
    start_loops(2'b01, case_data[3]);
    for (int i = 0; i < 4; i++) begin
      gate_write_while_busy(i < 2 ? STATUS_FFT : STATUS_ADAPT, i % 2 == 0, i < 2 ? "in mid-transform" : "in mid-step");
    end
    follow_loops(2, 0, 41);
    hold_loops();
    check_held_loops(1, "after GATE_OFF writes during a transform and a step", 7);

    note("REVISION after traffic, and writes to STATUS refused");
    read_served(ADDR_STATUS, status, "STATUS");
    expect_refused(1'b1, ADDR_STATUS, 32'h0000_0000, "STATUS with REVISION 0");
    expect_refused(1'b1, ADDR_STATUS, 32'hDE00_001F, "STATUS");
    expect_refused(1'b1, ADDR_STATUS | 12'h3, 32'hFFFF_FFFF, "STATUS at byte offset 3");
    expect_read(ADDR_STATUS, status, "STATUS after refused writes");
    check_ctrl("after refused writes to STATUS");

    note("GATE_OFF set and cleared once more");
    set_gate(1'b1);
    check_ctrl("with GATE_OFF 1 after the loop");
    set_gate(1'b0);
    expect_read(ADDR_CTRL, reg_ctrl, "CTRL with GATE_OFF 0 at the end");
    note($sformatf("%0d STATUS reads carried REVISION 0x%02h", revision_reads, EXPECTED_REVISION));
    probe_summary();
  endtask

  // Aimed CTRL writes

  // The request rises on a pclk edge clear of every clk_dsp edge, with the handshake idle, so the
  // bench knows the clk_est edge E that executes the write: the fourth after the request. The probes
  // of feq_gate_tb judge the gated clocks around E.
  bit          gate_aim_request = 1'b0;
  bit          gate_aim_previous = 1'b0;
  bit          gate_aim_value = 1'b0;
  longint      gate_execute_edge = 0;

  // A run given +gate_aim_shift=N takes E N clk_dsp edges late, and must then fail
  int          gate_aim_shift = 0;

  always @(posedge pclk) begin
    longint first;
    if (gate_aim_request && gate_execute_edge == 0 && apb_psel === 1'b1) begin
      if (dsp_edge_distance($realtime) < CLIP_AIM_MARGIN_NS) begin
        fail($sformatf("bench: the request of an aimed CTRL write rises %0.3f ns from a clk_dsp edge",
                       dsp_edge_distance($realtime)));
      end
      first = dsp_edge + 1;
      if ((first - rise_edge) % 2 != 0) begin
        first++;
      end
      if (first < rise_edge + 4) begin
        fail("bench: an aimed CTRL write starts before clk_est runs");
      end
      gate_execute_edge = first + 6 + gate_aim_shift;
      $display("[%s] %0.3f ns: aimed CTRL write of GATE_OFF %0b, request at pclk edge %0d after clk_dsp edge %0d, executed at clk_dsp edge %0d",
               run_name, $realtime, gate_aim_value, pclk_edge, dsp_edge, gate_execute_edge);
    end
  end

  task automatic write_gate_aimed(input bit gate_off);
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          checks;
    waiting_for = "a pclk edge clear of clk_dsp for an aimed CTRL write";
    forever begin
      @(posedge pclk);
      #1;
      if (pclk_edge >= apb_done_pclk + CLIP_AIM_IDLE_CYCLES
          && dsp_edge_distance($realtime + pclk_period_ns - 1.0) >= CLIP_AIM_MARGIN_NS) begin
        break;
      end
    end
    waiting_for = "";
    value = with_gate(reg_ctrl, gate_off);
    checks = gate_probe_aim_checks;
    gate_aim_previous = reg_ctrl[19];
    gate_aim_value = gate_off;
    gate_execute_edge = 0;
    gate_aim_request = 1'b1;
    apb_transfer(1'b1, ADDR_CTRL, value, rdata, error, aborted, 1'b1);
    gate_aim_request = 1'b0;
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("aimed write of 0x%08h to CTRL refused", value));
    end
    reg_ctrl = value & CTRL_FIELDS;
    if (gate_execute_edge == 0) begin
      fail("bench: the aimed CTRL write found no execution edge");
    end

    // Let the probes judge the edges around E
    if (!gate_probe_attached) begin
      gate_execute_edge = 0;
      return;
    end
    waiting_for = "the probes' judgement of an aimed CTRL write";
    repeat (100) begin
      @(negedge clk_dsp);
      if (gate_probe_aim_checks != checks) begin
        break;
      end
    end
    waiting_for = "";
    if (gate_probe_aim_checks == checks) begin
      fail("bench: the probes did not judge the gated clocks around an aimed CTRL write");
    end
    gate_execute_edge = 0;
  endtask

  // Reset_gated run: the clk_est edge on which GATE_OFF acts at each gate

  task automatic gate_edge_steps();
    logic [31:0] status;
    bit          values [17];

    revision_watch = 1'b1;
    if ($value$plusargs("gate_aim_shift=%d", gate_aim_shift) && gate_aim_shift != 0) begin
      note($sformatf("the bench takes each execution edge %0d clk_dsp edges late", gate_aim_shift));
    end
    wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
    read_served(ADDR_STATUS, status, "STATUS");
    if ((status & (STATUS_FFT | STATUS_ADAPT)) != 0) begin
      fail($sformatf("bench: STATUS 0x%08h shows a unit busy with both loops off", status));
    end

    // Six pairs, each starting at another phase of pclk against clk_dsp, then writes that leave GATE_OFF
    // as it is, then a pair after rst_dsp_n
    values = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0};
    note("aimed writes of GATE_OFF with both units idle");
    for (int i = 0; i < 17; i++) begin
      if (i == 12) begin
        note("aimed writes that leave GATE_OFF as it is");
      end
      if (i == 15) begin
        note("rst_dsp_n with GATE_OFF set and both units idle");
        pulse_dsp_reset(20);
        wait_served();
        expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after rst_dsp_n with GATE_OFF set");
        wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
      end
      write_gate_aimed(values[i]);
      check_ctrl($sformatf("after an aimed write of GATE_OFF %0b", values[i]));
      wait_dsp(7 + 5 * i);
    end
    if (gate_probe_attached) begin
      note($sformatf("%0d aimed writes judged by the probes", gate_probe_aim_checks));
    end
    probe_summary();
  endtask

  // Reset_taps run: one sequence run with GATE_OFF at 0, at 1 and changed while busy, compared result for result

  typedef struct packed {
    longint      offset_ps;
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
  } gate_access_t;

  typedef logic [97:0] gate_output_t;

  bit           gate_recording = 1'b0;
  int           gate_sequence_index = 0;
  longint       gate_origin_edge = 0;
  real          gate_origin_ns = 0.0;
  longint       gate_first_origin = 0;
  event         gate_sequence_done;
  gate_access_t gate_accesses [$];
  gate_output_t gate_outputs [$];
  gate_access_t gate_reference_accesses [$];
  gate_output_t gate_reference_outputs [$];

  // Record every completed access and every output cycle from the reset release on
  always @(negedge pclk) begin
    gate_access_t access;
    if (gate_recording && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      access.offset_ps = longint'(($realtime - gate_origin_ns) * 1000.0);
      access.write = apb_pwrite;
      access.address = apb_paddr;
      access.wdata = apb_pwrite ? apb_pwdata : 32'h0;
      access.rdata = apb_pwrite ? 32'h0 : apb_prdata;
      access.error = apb_pslverr;
      gate_accesses.push_back(access);
    end
  end

  always @(negedge clk_dsp) begin
    if (gate_recording && dsp_edge > gate_origin_edge) begin
      gate_outputs.push_back({chan_a_data, chan_a_swap, chan_b_data, chan_b_swap});
    end
  end

  function automatic string access_text(gate_access_t access);
    return $sformatf("%s of 0x%03h at %0.3f ns after the release, %s 0x%08h, apb_pslverr %b",
                     access.write ? "write" : "read", access.address, real'(access.offset_ps) / 1000.0,
                     access.write ? "data" : "returning", access.write ? access.wdata : access.rdata, access.error);
  endfunction

  // CTRL writes and reads may differ in GATE_OFF alone, which the sequence itself checks
  function automatic bit same_access(gate_access_t reference, gate_access_t candidate);
    logic [31:0] mask;
    mask = reference.address[11:2] == ADDR_CTRL[11:2] ? ~CTRL_GATE_OFF : 32'hFFFF_FFFF;
    return reference.offset_ps == candidate.offset_ps && reference.write == candidate.write
        && reference.address == candidate.address && reference.error == candidate.error
        && (reference.wdata & mask) == (candidate.wdata & mask) && (reference.rdata & mask) == (candidate.rdata & mask);
  endfunction

  // Compare the recorded sequence with the reference; report the first differences if asked
  function automatic int compare_with_reference(input string label, input bit report);
    int differences;
    int count;
    differences = 0;
    if (gate_accesses.size() != gate_reference_accesses.size()) begin
      differences++;
      if (report) begin
        fail($sformatf("%s: %0d APB accesses against %0d in the reference", label, gate_accesses.size(),
                       gate_reference_accesses.size()));
      end
    end
    count = gate_accesses.size() < gate_reference_accesses.size() ? gate_accesses.size() : gate_reference_accesses.size();
    for (int i = 0; i < count; i++) begin
      if (!same_access(gate_reference_accesses[i], gate_accesses[i])) begin
        differences++;
        if (report && differences <= 4) begin
          fail($sformatf("%s: APB access %0d differs: reference %s, here %s", label, i + 1,
                         access_text(gate_reference_accesses[i]), access_text(gate_accesses[i])));
        end
      end
    end
    if (gate_outputs.size() != gate_reference_outputs.size()) begin
      differences++;
      if (report) begin
        fail($sformatf("%s: %0d output cycles against %0d in the reference", label, gate_outputs.size(),
                       gate_reference_outputs.size()));
      end
    end
    count = gate_outputs.size() < gate_reference_outputs.size() ? gate_outputs.size() : gate_reference_outputs.size();
    for (int i = 0; i < count; i++) begin
      if (gate_outputs[i] !== gate_reference_outputs[i]) begin
        differences++;
        if (report && differences <= 4) begin
          fail($sformatf("%s: output cycle %0d after the release differs: reference chan_a %012h %b chan_b %012h %b, here %012h %b %012h %b",
                         label, i + 1, gate_reference_outputs[i][97:50], gate_reference_outputs[i][49],
                         gate_reference_outputs[i][48:1], gate_reference_outputs[i][0], gate_outputs[i][97:50],
                         gate_outputs[i][49], gate_outputs[i][48:1], gate_outputs[i][0]));
        end
      end
    end
    if (report && differences > 4) begin
      fail($sformatf("%s: %0d differences in all", label, differences));
    end
    return differences;
  endfunction

  // The comparison must find one flipped bit in a read value and one in an output cycle
  function automatic void check_comparison();
    int read_index;
    int cycle_index;
    int found_read;
    int found_cycle;
    read_index = -1;
    for (int i = gate_accesses.size() / 2; i < gate_accesses.size() && read_index < 0; i++) begin
      if (!gate_accesses[i].write && gate_accesses[i].address[11:10] != 2'd0) begin
        read_index = i;
      end
    end
    if (read_index < 0) begin
      fail("bench: the sequence holds no bin read in its second half to flip");
      return;
    end
    cycle_index = gate_outputs.size() / 2;
    gate_accesses[read_index].rdata[0] = ~gate_accesses[read_index].rdata[0];
    found_read = compare_with_reference("", 1'b0);
    gate_accesses[read_index].rdata[0] = ~gate_accesses[read_index].rdata[0];
    gate_outputs[cycle_index][1] = ~gate_outputs[cycle_index][1];
    found_cycle = compare_with_reference("", 1'b0);
    gate_outputs[cycle_index][1] = ~gate_outputs[cycle_index][1];
    if (found_read != 1 || found_cycle != 1) begin
      fail($sformatf("bench: a flipped bit in read %0d gave %0d differences and one in output cycle %0d gave %0d, not 1 each",
                     read_index + 1, found_read, cycle_index + 1, found_cycle));
    end else begin
      $display("[%s] the comparison found a flipped bit of read %0d (%s) and one of output cycle %0d",
               run_name, read_index + 1, access_text(gate_accesses[read_index]), cycle_index + 1);
    end
  endfunction

  // Hold rst_dsp_n and release it a whole number of phase periods after the first sequence's release
  task automatic begin_gate_sequence(input int index);
    longint earliest;
    assert_dsp_reset();
    earliest = dsp_edge + GATE_RESET_CYCLES;
    if (index == 0) begin
      gate_origin_edge = earliest;
      gate_first_origin = earliest;
    end else begin
      gate_origin_edge = gate_first_origin
                       + phase_cycles * ((earliest - gate_first_origin + phase_cycles - 1) / phase_cycles);
    end
    waiting_for = "the release edge of a compared sequence";
    while (dsp_edge < gate_origin_edge - 1) begin
      @(negedge clk_dsp);
    end
    waiting_for = "";
    gate_accesses.delete();
    gate_outputs.delete();
    gate_sequence_index = index;
    release_dsp_reset();
    gate_origin_ns = $realtime;
    gate_recording = 1'b1;
    accesses_at_reset = apb_accesses;
  endtask

  task automatic end_gate_sequence(input string label);
    int compares;
    int flip;
    gate_recording = 1'b0;
    compares = gate_probe_compares;
    -> gate_sequence_done;
    wait_dsp(4);
    note($sformatf("%s: %0d APB accesses and %0d output cycles recorded", label, gate_accesses.size(),
                   gate_outputs.size()));
    if (gate_sequence_index == 0) begin
      gate_reference_accesses = gate_accesses;
      gate_reference_outputs = gate_outputs;
      return;
    end

    // A run given +gate_flip=N flips a bit of the Nth recorded access, and must then fail
    if ($value$plusargs("gate_flip=%d", flip) && flip > 0 && flip <= gate_accesses.size()) begin
      note($sformatf("flipping bit 0 of recorded access %0d (%s)", flip, access_text(gate_accesses[flip - 1])));
      gate_accesses[flip - 1].rdata[0] = ~gate_accesses[flip - 1].rdata[0];
      gate_accesses[flip - 1].wdata[0] = ~gate_accesses[flip - 1].wdata[0];
    end
    if (compare_with_reference(label, 1'b1) == 0) begin
      note($sformatf("%s: every APB access and output cycle equals the reference", label));
    end
    if (gate_sequence_index == 1) begin
      check_comparison();
    end
    if (gate_probe_attached && gate_probe_compares == compares) begin
      fail($sformatf("bench: the probes did not compare the loop results of %s", label));
    end
  endtask

  // The sequence: both loops on the workload, GATE_OFF writes right after reset, twice in
  // mid-transform and twice in mid-step, then the held loops read at every third bin
  task automatic gate_sequence(input bit first, input bit [3:0] busy_values);
    logic [31:0] spectra;
    logic [31:0] interval;
    int          total;
    wait_served();
    set_ctrl(with_gate(CTRL_RESET, first));
    check_ctrl("after the write right after reset");
    write_case_settings();
    start_loops(2'b11, with_gate(case_data[3], first));

    // Two transforms, then two steps, one after the other
    for (int i = 0; i < 4; i++) begin
      if (i == 1) begin
        read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
        total = int'(spectra[15:0]) + int'(spectra[31:16]);
        while (int'(spectra[15:0]) + int'(spectra[31:16]) == total) begin
          read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
        end
      end
      if (i == 3) begin
        wait_status_clear(STATUS_ADAPT, CLEAR_WAIT_EST, "the end of the step");
      end
      gate_write_while_busy(i < 2 ? STATUS_FFT : STATUS_ADAPT, busy_values[i],
                            i < 2 ? "in mid-transform" : "in mid-step");
    end

    follow_loops(swaps_seen[0] + 1, swaps_seen[1] + 1, 37);
    read_served(ADDR_INTERVAL, interval, "INTERVAL");
    if (interval[15:0] == 16'h0 || interval[15:0] > 16'd2400) begin
      fail($sformatf("INTERVAL reads 0x%08h", interval));
    end
    hold_loops();
    check_held_loops(1, $sformatf("at the end of sequence %0d", gate_sequence_index), 3);
    read_served(ADDR_SPECTRA_CNT, spectra, "SPECTRA_CNT");
    read_served(ADDR_SWAP_CNT, spectra, "SWAP_CNT");
  endtask

  task automatic gate_compare_steps();
    string    labels [4];
    bit       first [4];
    bit [3:0] busy_values [4];
    revision_watch = 1'b1;
    labels = '{"GATE_OFF 0 throughout", "GATE_OFF 1 throughout", "GATE_OFF changed while busy",
               "GATE_OFF changed while busy, the other way"};
    first = '{1'b0, 1'b1, 1'b0, 1'b1};

    // Writes in mid-transform, in the next transform, in mid-step and in a later step, bit 0 first
    busy_values = '{4'b0000, 4'b1111, 4'b0101, 4'b1010};
    for (int i = 0; i < 4; i++) begin
      note(labels[i]);
      begin_gate_sequence(i);
      gate_sequence(first[i], busy_values[i]);
      end_gate_sequence(labels[i]);
    end
    probe_summary();
  endtask

  // Resets run: each reset alone with GATE_OFF set in mid-traffic

  // Both loops running with GATE_OFF set, and a transform in flight
  task automatic gate_traffic();
    write_case_settings();
    start_loops(2'b11, with_gate(case_data[3], 1'b1));
    check_ctrl("with GATE_OFF set in mid-traffic");
    wait_status_set(STATUS_FFT, TRANSFORM_WAIT_EST, "a transform");
  endtask

  // rst_dsp_n during a CTRL read, then a CTRL access in the first pclk cycle after release
  task automatic gate_dsp_reset_case(input bit first_write, input real delay_ns, input int hold_cycles,
                                     input string label);
    logic [31:0] rdata;
    logic [31:0] ctrl_before;
    logic [31:0] first_data;
    logic        error;
    logic        first_error;
    bit          aborted;
    longint      asserted_edge;

    note(label);
    gate_traffic();
    ctrl_before = reg_ctrl;
    fork
      apb_transfer(1'b0, ADDR_CTRL, 32'h0, rdata, error, aborted);
      begin
        @(apb_setup_started);
        #(delay_ns);
        assert_dsp_reset();
        asserted_edge = dsp_edge;
      end
    join
    if (error === 1'b0 && rdata !== ctrl_before) begin
      fail($sformatf("%s: CTRL read served across the reset returned 0x%08h, expected 0x%08h", label, rdata, ctrl_before));
    end
    note($sformatf("the CTRL read met the reset and ended with apb_pslverr %b", error));

    while (dsp_edge < asserted_edge + hold_cycles - 1) begin
      @(negedge clk_dsp);
    end
    release_dsp_reset();
    accesses_at_reset = apb_accesses;
    apb_transfer(first_write, ADDR_CTRL, CTRL_RESET | CTRL_GATE_OFF, first_data, first_error, aborted, 1'b1);
    note($sformatf("the first CTRL %s after release ended with apb_pslverr %b", first_write ? "write" : "read",
                   first_error));
    if (!first_write && first_error === 1'b0 && first_data !== CTRL_RESET) begin
      fail($sformatf("%s: first CTRL read after release returned 0x%08h, expected 0x%08h", label, first_data,
                     CTRL_RESET));
    end
    wait_served();

    // GATE_OFF is clear unless the first write was served
    reg_ctrl = (first_write && first_error === 1'b0) ? CTRL_RESET | CTRL_GATE_OFF : CTRL_RESET;
    check_ctrl({"after ", label});
    read_served(ADDR_STATUS, rdata, "STATUS");
    wait_status_clear(STATUS_CLEARING, CLEAR_WAIT_EST, "the clear after reset");
    check_ctrl({"later after ", label});
    check_taps(0, IDENTITY_BANK, {"after ", label});
    check_swap_count({"after ", label});
    set_gate(1'b0);
  endtask

  // presetn during an access, then a CTRL read in the first pclk cycle after release
  task automatic gate_apb_reset_case(input bit write, input real delay_ns, input string label);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;

    // Start from a reset, so that the held loops can be checked exactly
    note(label);
    pulse_dsp_reset(20);
    wait_served();
    gate_traffic();
    fork
      apb_transfer(write, write ? ADDR_CTRL : ADDR_STATUS, reg_ctrl, rdata, error, aborted);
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
    check_ctrl({"after ", label});
    read_served(ADDR_STATUS, rdata, "STATUS");

    // The loops ran on through the reset
    follow_loops(swaps_seen[0] + 1, swaps_seen[1] + 1, 0);
    hold_loops();
    check_held_loops(1, {"after ", label}, 9);
    check_ctrl({"with the loops held after ", label});
  endtask

  task automatic gate_reset_steps();
    string labels [6];
    real   delays [6];
    revision_watch = 1'b1;

    // The held loops are checked against the workload case, so its stimulus runs from the first reset below
    stim_mode = STIM_PERIODIC;
    labels = '{"rst_dsp_n at the start of a CTRL read with GATE_OFF set",
               "rst_dsp_n in the middle of a CTRL read with GATE_OFF set, a CTRL write first after it",
               "rst_dsp_n pulse of 16 cycles late in a CTRL read with GATE_OFF set",
               "presetn at the start of a STATUS read with GATE_OFF set",
               "presetn in the middle of a CTRL write with GATE_OFF set",
               "presetn in the middle of a STATUS read with GATE_OFF set"};
    delays = '{0.5, 14.0, 31.0, 3.0, 16.0, 21.0};
    for (int i = 0; i < 6; i++) begin
      if (i < 3) begin
        gate_dsp_reset_case(i == 1, delays[i], i == 2 ? 16 : 60, labels[i]);
      end else begin
        gate_apb_reset_case(i == 4, delays[i], labels[i]);
      end
    end
    note($sformatf("%0d STATUS reads carried REVISION 0x%02h", revision_reads, EXPECTED_REVISION));
    probe_summary();
  endtask
