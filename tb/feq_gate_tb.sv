// Testbench with clock gate and macro probes

`timescale 1ns/1ps

// The probes read only pins of the clock gate cells and the macros, bound to their models, because
// those instances keep their names in the RTL and in the netlists. Sign-off refuses a bind in the bench
// of design.json as a reach inside the design, so the probes stand in this top of their own, which runs
// the same twelve runs.

package feq_gate_names;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Index of a probed instance from its path, or -1
  function automatic int index_of(string path, string names [$]);
    foreach (names[i]) begin
      if (contains(path, names[i])) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage

module feq_gate_clock_probe (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  int gate = -1;

  initial begin
    gate = feq_gate_names::index_of($sformatf("%m"), '{"u_est_cg", "u_fft_cg", "u_adapt_cg"});
    if (gate >= 0) begin
      feq_gate_tb.gates_found[gate]++;
    end
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      feq_gate_tb.pulse[gate] = 1'b1;
    end
  end

endmodule

module feq_gate_ram_probe #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input wire                    clk,
  input wire                    ce_in,
  input wire                    we_in,
  input wire [ADDRESS_BITS-1:0] addr_in,
  input wire [DATA_BITS-1:0]    wd_in
);

  int ram = -1;

  initial begin
    ram = feq_gate_names::index_of($sformatf("%m"), '{"u_fft_ram0", "u_fft_ram1", "u_avg_a", "u_avg_b"});
    if (ram >= 0) begin
      feq_gate_tb.rams_found[ram]++;
    end
  end

  always @(posedge clk) begin
    if (ram >= 0 && ce_in !== 1'b0) begin
      feq_gate_tb.access_seen[ram] = 1'b1;
      if (we_in !== 1'b0) begin
        feq_gate_tb.write_seen[ram] = 1'b1;
        feq_gate_tb.write_address[ram] = 8'(addr_in);
        feq_gate_tb.write_data[ram] = 64'(wd_in);
      end
    end
  end

endmodule

module feq_gate_snapshot_probe (
  input wire        wclk,
  input wire        wen_in,
  input wire [5:0]  waddr_in,
  input wire [63:0] wdata_in,
  input wire        rclk,
  input wire        ren_in
);

  int ram = -1;

  initial begin
    ram = feq_gate_names::index_of($sformatf("%m"), '{"u_snap_a0", "u_snap_a1", "u_snap_b0", "u_snap_b1"});
    if (ram >= 0) begin
      ram += 4;
      feq_gate_tb.rams_found[ram]++;
    end
  end

  always @(posedge wclk) begin
    if (ram >= 0 && wen_in !== 1'b0) begin
      feq_gate_tb.write_seen[ram] = 1'b1;
      feq_gate_tb.write_address[ram] = 8'(waddr_in);
      feq_gate_tb.write_data[ram] = wdata_in;
    end
  end

  always @(posedge rclk) begin
    if (ram >= 0 && ren_in !== 1'b0) begin
      feq_gate_tb.access_seen[ram] = 1'b1;
    end
  end

endmodule

module feq_gate_tb;

  feq_tb bench ();

  localparam int HISTORY = 256;
  localparam int AIM_WINDOW = 16;
  localparam int RAMS = 8;

  // A unit's gate opens one clk_est edge before the unit's first macro access and closes a few edges
  // after its last; edges further than these from any access of the unit, with GATE_OFF clear and
  // clk_est out of reset, are edges that the gate should not have passed (clk_dsp edges)
  localparam int OPEN_LEAD = 4;
  localparam int CLOSE_LAG = 24;

  string gate_names [3] = '{"clk_est", "clk_fft", "clk_adapt"};
  string ram_names [RAMS] = '{"u_fft_ram0", "u_fft_ram1", "u_avg_a", "u_avg_b", "u_snap_a0", "u_snap_a1",
                              "u_snap_b0", "u_snap_b1"};

  // Set by the bound probes on each rising edge, taken at the next falling edge of clk_dsp
  int          gates_found [3] = '{0, 0, 0};
  int          rams_found [RAMS] = '{0, 0, 0, 0, 0, 0, 0, 0};
  bit          pulse [3] = '{1'b0, 1'b0, 1'b0};
  bit          access_seen [RAMS];
  bit          write_seen [RAMS];
  logic [7:0]  write_address [RAMS];
  logic [63:0] write_data [RAMS];

  initial begin
    bench.gate_probe_attached = 1'b1;
    #1;
    foreach (gates_found[i]) begin
      if (gates_found[i] != 1) begin
        bench.fail($sformatf("probe: %0d clock gates of %s found, not 1", gates_found[i], gate_names[i]));
      end
    end
    foreach (rams_found[i]) begin
      if (rams_found[i] != 1) begin
        bench.fail($sformatf("probe: %0d macros %s found, not 1", rams_found[i], ram_names[i]));
      end
    end
  end

  // Edge history by clk_dsp edge
  bit est_at [HISTORY];
  bit fft_at [HISTORY];
  bit adapt_at [HISTORY];
  bit fft_work_at [HISTORY];
  bit adapt_work_at [HISTORY];
  bit free_at [HISTORY];

  function automatic int slot(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  // GATE_OFF is known clear while CTRL holds it clear and no CTRL write is in flight
  function automatic bit gate_off_clear();
    return bench.reg_ctrl[19] == 1'b0
        && !(bench.apb_psel === 1'b1 && bench.apb_pwrite === 1'b1 && bench.apb_paddr[11:2] == 10'h001);
  endfunction

  // clk_est is out of reset from R+11 after a release, until rst_dsp_n falls again
  function automatic bit est_out_of_reset(longint edge_number);
    return !bench.in_reset && bench.powered_up && edge_number > bench.rise_edge + 11;
  endfunction

  always @(negedge bench.clk_dsp) begin
    longint edge_now;
    longint judged;
    bit     near;
    edge_now = bench.dsp_edge;
    if ((pulse[1] || pulse[2]) && !pulse[0] && edge_now > 8) begin
      bench.fail($sformatf("probe: a gated clock rose at clk_dsp edge %0d without clk_est", edge_now));
    end

    // Working store and snapshot reads belong to the FFT; average macro accesses may belong to the engine
    est_at[slot(edge_now)] = pulse[0];
    fft_at[slot(edge_now)] = pulse[1];
    adapt_at[slot(edge_now)] = pulse[2];
    fft_work_at[slot(edge_now)] = access_seen[0] || access_seen[1] || access_seen[4] || access_seen[5]
                               || access_seen[6] || access_seen[7];
    adapt_work_at[slot(edge_now)] = access_seen[2] || access_seen[3];
    free_at[slot(edge_now)] = gate_off_clear() && est_out_of_reset(edge_now);

    // The pass that writes one working-store macro reads the other or the snapshot, so the two are
    // never written on the same edge
    if (write_seen[0] && write_seen[1] && edge_now > 8) begin
      bench.fail($sformatf("probe: u_fft_ram0 and u_fft_ram1 both written at clk_dsp edge %0d, addresses 0x%02h and 0x%02h",
                           edge_now, write_address[0], write_address[1]));
    end
    if (edge_now > 8) begin
      bench.gate_probe_ram_writes[0] += int'(write_seen[0]);
      bench.gate_probe_ram_writes[1] += int'(write_seen[1]);
    end
    record_writes();

    // Judge the edge CLOSE_LAG back, once the accesses after it are known
    judged = edge_now - CLOSE_LAG;
    if (judged > 16 && free_at[slot(judged)] && free_at[slot(judged - 2)] && est_at[slot(judged)]) begin
      bench.gate_probe_judged++;
      for (int c = 1; c < 3; c++) begin
        near = 1'b0;
        for (longint n = judged - CLOSE_LAG; n <= judged + OPEN_LEAD; n++) begin
          near |= c == 1 ? fft_work_at[slot(n)] : adapt_work_at[slot(n)];
        end
        if (!near) begin
          bench.gate_probe_closed += int'(c == 1);
          if (c == 1 ? fft_at[slot(judged)] : adapt_at[slot(judged)]) begin
            bench.fail($sformatf("probe: %s rose at clk_dsp edge %0d with GATE_OFF 0, clk_est out of reset and no access of its unit from %0d edges before to %0d after",
                                 gate_names[c], judged, CLOSE_LAG, OPEN_LEAD));
          end
        end
      end
    end

    pulse = '{1'b0, 1'b0, 1'b0};
    access_seen = '{RAMS{1'b0}};
    write_seen = '{RAMS{1'b0}};
  end

  // Aimed CTRL writes: with both units idle, each gate holds the old GATE_OFF up to the executing
  // clk_est edge E and the new one from E+1 on
  longint aim_judged = 0;

  always @(negedge bench.clk_dsp) begin
    longint execute;
    longint first_new [2];
    bit     gated;
    bit     expected;
    execute = bench.gate_execute_edge;
    if (execute != 0 && execute != aim_judged && bench.dsp_edge == execute + AIM_WINDOW + 2) begin
      aim_judged = execute;
      first_new = '{0, 0};
      for (longint n = execute - AIM_WINDOW; n <= execute + AIM_WINDOW; n += 2) begin
        if (!est_at[slot(n)]) begin
          bench.fail($sformatf("probe: the aimed CTRL write was taken to execute at clk_dsp edge %0d, but clk_est did not rise at edge %0d",
                               execute, n));
        end
        if (fft_work_at[slot(n)] || fft_work_at[slot(n - 1)]) begin
          bench.fail($sformatf("probe: the FFT accessed its macros at clk_dsp edge %0d, around an aimed CTRL write", n));
        end
        expected = n <= execute ? bench.gate_aim_previous : bench.gate_aim_value;
        for (int c = 1; c < 3; c++) begin
          gated = c == 1 ? fft_at[slot(n)] : adapt_at[slot(n)];
          if (gated && n > execute && first_new[c - 1] == 0) begin
            first_new[c - 1] = n;
          end
          if (gated != expected) begin
            bench.fail($sformatf("probe: GATE_OFF %0b written at clk_est edge E (clk_dsp edge %0d) after %0b: %s %s at E%s%0d",
                                 bench.gate_aim_value, execute, bench.gate_aim_previous, gate_names[c],
                                 gated ? "rose" : "did not rise", n < execute ? "" : "+", (n - execute) / 2));
          end
        end
      end
      if (bench.gate_aim_value && !bench.gate_aim_previous) begin
        $display("[%s] probe: GATE_OFF 1 written at clk_est edge E (clk_dsp edge %0d): first clk_fft edge at E+%0d, first clk_adapt edge at E+%0d",
                 bench.run_name, execute, (first_new[0] - execute) / 2, (first_new[1] - execute) / 2);
      end else if (!bench.gate_aim_value && bench.gate_aim_previous) begin
        $display("[%s] probe: GATE_OFF 0 written at clk_est edge E (clk_dsp edge %0d): last gated edges at E, none from E+1 to E+%0d",
                 bench.run_name, execute, AIM_WINDOW / 2);
      end
      bench.gate_probe_aim_checks++;
    end
  end

  // After each release of rst_dsp_n at edge R, clk_est rises at R+4, R+6 and so on, and its reset
  // holds both gates open up to R+10. Then, with GATE_OFF cleared and both units idle, they close.
  longint reset_release = 0;
  longint reset_fall = 0;
  bit     reset_first = 1'b1;
  bit     reset_judge = 1'b0;

  always @(bench.dsp_reset_released) begin
    reset_release = bench.rise_edge;
    reset_fall = bench.fall_edge;
    reset_judge = 1'b1;
  end

  always @(negedge bench.clk_dsp) begin
    longint from;
    if (reset_judge && bench.dsp_edge == reset_release + 20) begin
      reset_judge = 1'b0;
      for (longint n = reset_release + 3; n <= reset_release + 18; n++) begin
        if (est_at[slot(n)] != ((n - reset_release) % 2 == 0)) begin
          bench.fail($sformatf("probe: clk_est %s at clk_dsp edge R+%0d after the release of rst_dsp_n",
                               est_at[slot(n)] ? "rose" : "did not rise", n - reset_release));
        end
      end
      for (longint n = reset_release + 4; n <= reset_release + 18; n += 2) begin
        if (fft_at[slot(n)] != (n <= reset_release + 10) || adapt_at[slot(n)] != (n <= reset_release + 10)) begin
          bench.fail($sformatf("probe: at clk_est edge R+%0d after the release of rst_dsp_n, clk_fft %s and clk_adapt %s",
                               n - reset_release, fft_at[slot(n)] ? "rose" : "did not rise",
                               adapt_at[slot(n)] ? "rose" : "did not rise"));
        end
      end

      // While the reset was held, every clk_est edge passes both gates; the divider is unknown before the first release
      from = reset_fall + 6 > reset_release - HISTORY + 24 ? reset_fall + 6 : reset_release - HISTORY + 24;
      if (!reset_first) begin
        for (longint n = from; n <= reset_release; n++) begin
          if (est_at[slot(n)] && (!fft_at[slot(n)] || !adapt_at[slot(n)])) begin
            bench.fail($sformatf("probe: a gate was closed at clk_est edge R-%0d, while rst_dsp_n was held",
                                 reset_release - n));
          end
        end
      end
      reset_first = 1'b0;
    end
  end

  // Macro writes in a compared sequence, each at its clk_dsp edge from the release: the FFT working
  // store, the averages and gains, and the snapshots
  typedef struct packed {
    longint      offset;
    logic [3:0]  ram;
    logic [7:0]  address;
    logic [63:0] value;
  } result_t;

  result_t results [$];
  result_t reference_results [$];

  function automatic void record_writes();
    result_t result;
    if (!bench.gate_recording) begin
      return;
    end
    for (int i = 0; i < RAMS; i++) begin
      if (write_seen[i]) begin
        result.offset = bench.dsp_edge - bench.gate_origin_edge;
        result.ram = 4'(i);
        result.address = write_address[i];
        result.value = write_data[i];
        results.push_back(result);
      end
    end
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("write of %s at clk_dsp edge %0d, address 0x%02h, value 0x%0h", ram_names[result.ram],
                     result.offset, result.address, result.value);
  endfunction

  function automatic int compare_results(input bit report);
    int count;
    int differences;
    differences = 0;
    count = results.size() < reference_results.size() ? results.size() : reference_results.size();
    for (int i = 0; i < count; i++) begin
      if (results[i] !== reference_results[i]) begin
        differences++;
        if (report && differences <= 4) begin
          bench.fail($sformatf("probe: macro write %0d differs: reference %s, here %s", i + 1,
                               result_text(reference_results[i]), result_text(results[i])));
        end
      end
    end
    if (results.size() != reference_results.size()) begin
      differences++;
      if (report) begin
        bench.fail($sformatf("probe: %0d macro writes against %0d in the reference", results.size(),
                             reference_results.size()));
      end
    end
    return differences;
  endfunction

  always @(bench.gate_sequence_done) begin
    int differences;
    int averages;
    int middle;
    if (bench.gate_sequence_index == 0) begin
      reference_results = results;
    end else begin
      differences = compare_results(1'b1);
      averages = 0;
      foreach (results[i]) begin
        averages += int'(results[i].ram == 4'd2 || results[i].ram == 4'd3);
      end
      $display("[%s] probe: %0d macro writes compared (%0d of averages and gains), %0d differences", bench.run_name,
               results.size(), averages, differences);

      // The comparison must find one flipped bit of one write
      if (bench.gate_sequence_index == 1 && results.size() > 0) begin
        middle = results.size() / 2;
        results[middle].value[0] = ~results[middle].value[0];
        if (compare_results(1'b0) != differences + 1) begin
          bench.fail($sformatf("probe: a flipped bit of macro write %0d was not found", middle + 1));
        end else begin
          $display("[%s] probe: the comparison found a flipped bit of macro write %0d (%s)", bench.run_name,
                   middle + 1, result_text(results[middle]));
        end
      end
    end
    results.delete();
    bench.gate_probe_compares++;
  end

endmodule

bind ICGx2_ASAP7_75t_L feq_gate_clock_probe u_gate_probe (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

bind fakeram7_256x32 feq_gate_ram_probe #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_ram_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

bind fakeram_256x64 feq_gate_ram_probe #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_ram_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

bind fakeregfile_64x64 feq_gate_snapshot_probe u_snapshot_probe (
  .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .rclk(rclk), .ren_in(ren_in));
