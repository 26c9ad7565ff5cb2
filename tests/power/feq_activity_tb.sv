// Workload activity counters

`timescale 1ns/1ps

// Edges of one clock net, and those that rise to an unknown level
module feq_activity_clock (
  input wire clk
);

  longint edges = 0;
  longint unknown_edges = 0;

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
    end else begin
      unknown_edges++;
    end
  end

endmodule

// Edges of one macro clock pin, with those at which its enable and a narrower condition are asserted
module feq_activity_pin (
  input wire clk,
  input wire enable,
  input wire narrow
);

  longint edges = 0;
  longint enabled = 0;
  longint narrowed = 0;

  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
      enabled += longint'(enable === 1'b1);
      narrowed += longint'(narrow === 1'b1);
    end
  end

endmodule

// Gated macro clock pin against the gate's enable register and the macro's enable
// A window is a run of clock cycles with the enable register at 1. The edges that the structure passes are those
// with the macro's enable low while the extra condition (the clk_est reset or the clear) holds.
module feq_activity_gate (
  input wire clk,
  input wire gated_clk,
  input wire open,
  input wire enable,
  input wire structural
);

  longint edges = 0;
  longint enabled_cycles = 0;
  longint missed_cycles = 0;
  longint open_cycles = 0;
  longint windows = 0;
  longint structural_edges = 0;
  bit     open_before = 1'b0;
  bit     enabled_now = 1'b0;
  bit     passed_now = 1'b0;

  // Sample on the gate's own clock, before the edge, as the gate's latch does
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      enabled_now = enable === 1'b1;
      enabled_cycles += longint'(enabled_now);
      open_cycles += longint'(open === 1'b1);
      windows += longint'(open === 1'b1 && !open_before);
      open_before = open === 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      edges++;
      passed_now = 1'b1;
      structural_edges += longint'(structural === 1'b1 && enable !== 1'b1);
    end
  end

  // Pair each enabled cycle with its pin edge half a cycle later, when both edges of the cycle have been seen
  always @(negedge clk) begin
    missed_cycles += longint'(enabled_now && !passed_now);
    enabled_now = 1'b0;
    passed_now = 1'b0;
  end

endmodule

// Bit toggles on a snapshot macro's write address and data pins
module feq_activity_data_pins (
  input wire        clk,
  input wire        we,
  input wire [5:0]  address,
  input wire [63:0] data
);

  longint address_toggles = 0;
  longint data_toggles = 0;
  longint change_edges = 0;
  longint idle_change_edges = 0;
  longint idle_address_toggles = 0;
  longint idle_data_toggles = 0;
  logic [5:0]  address_last = 'x;
  logic [63:0] data_last = 'x;

  // Compare at the falling edge, after the registers ahead of the pins have loaded
  // A value loaded while we is low is never written, since the pins load again at the next edge.
  always @(negedge clk) begin
    int address_flips;
    int data_flips;
    address_flips = $countones(address ^ address_last);
    data_flips = $countones(data ^ data_last);
    address_toggles += address_flips;
    data_toggles += data_flips;
    if (address_flips + data_flips > 0) begin
      change_edges++;
      if (we !== 1'b1) begin
        idle_change_edges++;
        idle_address_toggles += address_flips;
        idle_data_toggles += data_flips;
      end
    end
    address_last = address;
    data_last = data;
  end

endmodule

// Averager macro accesses by cause
module feq_activity_average (
  input wire clk,
  input wire ce,
  input wire power_read,
  input wire power_write,
  input wire engine,
  input wire engine_write,
  input wire apb_read,
  input wire clear_write
);

  longint enabled = 0;
  longint power_reads = 0;
  longint power_writes = 0;
  longint engine_reads = 0;
  longint engine_writes = 0;
  longint apb_reads = 0;
  longint clear_writes = 0;
  longint unexplained = 0;
  longint overlapped = 0;

  always @(posedge clk) begin
    int causes;
    if (clk === 1'b1 && ce === 1'b1) begin
      enabled++;
      causes = 0;
      if (power_read === 1'b1) begin
        power_reads++;
        causes++;
      end
      if (power_write === 1'b1) begin
        power_writes++;
        causes++;
      end
      if (engine === 1'b1 && engine_write === 1'b1) begin
        engine_writes++;
        causes++;
      end
      if (engine === 1'b1 && engine_write !== 1'b1) begin
        engine_reads++;
        causes++;
      end
      if (apb_read === 1'b1) begin
        apb_reads++;
        causes++;
      end
      if (clear_write === 1'b1) begin
        clear_writes++;
        causes++;
      end
      unexplained += longint'(causes == 0);
      overlapped += longint'(causes > 1);
    end
  end

endmodule

// Register bank: edges, reset and load edges, and bit toggles
// The value is zero-extended to the port, and bits holds its declared width.
module feq_activity_bank #(
  parameter string NAME = "",
  parameter string CLOCK_NAME = "",
  parameter bit    RESETS = 1'b1,
  parameter string LOAD_TEXT = ""
) (
  input wire          clk,
  input wire          reset,
  input wire          load,
  input wire [1023:0] value
);

  int     bits = 0;
  longint edges = 0;
  longint reset_edges = 0;
  longint load_edges = 0;
  longint change_edges = 0;
  longint bit_toggles = 0;
  logic [1023:0] value_last = 'x;

  // Count the reset ahead of the load, since the reset wins
  always @(posedge clk) begin
    if (clk === 1'b1) begin
      edges++;
      if (RESETS && reset === 1'b1) begin
        reset_edges++;
      end else if (load === 1'b1) begin
        load_edges++;
      end
    end
  end

  // Check that the bank fits the port
  initial begin
    #1;
    if (bits > $bits(value)) begin
      $error("activity: bank %s has %0d bits, more than the counter's %0d", NAME, bits, $bits(value));
    end
  end

  always @(negedge clk) begin
    int flips;
    flips = $countones(value ^ value_last);
    bit_toggles += flips;
    change_edges += longint'(flips > 0);
    value_last = value;
  end

  function automatic string row();
    return $sformatf("bank\t%s\t%0d\t%s\t%0d\t%s\t%0d\t%0d\t%0d\t%s", NAME, bits, CLOCK_NAME, edges,
                     RESETS ? $sformatf("%0d", reset_edges) : "-", load_edges, change_edges, bit_toggles,
                     LOAD_TEXT);
  endfunction

endmodule

// Bank counter with the declared width of its registers
`define FEQ_ACTIVITY_BANK(ID, CLOCK_TEXT, CLOCK_NET, HAS_RESET, RESET_NET, LOAD_EXPRESSION, ENABLE_TEXT, BANK) \
  feq_activity_bank #(.NAME(`"ID`"), .CLOCK_NAME(CLOCK_TEXT), .RESETS(HAS_RESET), .LOAD_TEXT(ENABLE_TEXT)) u_``ID ( \
    .clk (CLOCK_NET), .reset (RESET_NET), .load (LOAD_EXPRESSION), .value (BANK)); \
  initial u_``ID.bits = $bits(BANK);

module feq_activity_tb;

  feq_tb bench ();

  localparam int HALF = 6;

  int lines = 0;

  function automatic void emit(input string line);
    $display("ACTIVITY %s", line);
    lines++;
  endfunction

  // Clock nets
  feq_activity_clock u_clk_dsp (.clk (bench.clk_dsp));
  feq_activity_clock u_clk_dsp_root (.clk (bench.dut.clk_dsp_root));
  feq_activity_clock u_clk_est (.clk (bench.dut.clk_est));
  feq_activity_clock u_clk_fft (.clk (bench.dut.clk_fft));
  feq_activity_clock u_clk_adapt (.clk (bench.dut.clk_adapt));
  feq_activity_clock u_pclk_root (.clk (bench.dut.pclk_root));

  // Gated macro clock nets
  feq_activity_clock u_snap_a0_write_clk (.clk (bench.dut.u_snap_a0.write_clk));
  feq_activity_clock u_snap_a0_read_clk (.clk (bench.dut.u_snap_a0.read_clk));
  feq_activity_clock u_snap_a1_write_clk (.clk (bench.dut.u_snap_a1.write_clk));
  feq_activity_clock u_snap_a1_read_clk (.clk (bench.dut.u_snap_a1.read_clk));
  feq_activity_clock u_snap_b0_write_clk (.clk (bench.dut.u_snap_b0.write_clk));
  feq_activity_clock u_snap_b0_read_clk (.clk (bench.dut.u_snap_b0.read_clk));
  feq_activity_clock u_snap_b1_write_clk (.clk (bench.dut.u_snap_b1.write_clk));
  feq_activity_clock u_snap_b1_read_clk (.clk (bench.dut.u_snap_b1.read_clk));
  feq_activity_clock u_avg_a_ram_clk (.clk (bench.dut.u_avg_a.ram_clk));
  feq_activity_clock u_avg_b_ram_clk (.clk (bench.dut.u_avg_b.ram_clk));

  // Snapshot macro write clocks, behind their gates
  feq_activity_pin u_snap_a0_write (.clk (bench.dut.u_snap_a0.u_ram.wclk), .enable (bench.dut.u_snap_a0.we),
                                    .narrow (bench.dut.u_snap_a0.we));
  feq_activity_pin u_snap_a1_write (.clk (bench.dut.u_snap_a1.u_ram.wclk), .enable (bench.dut.u_snap_a1.we),
                                    .narrow (bench.dut.u_snap_a1.we));
  feq_activity_pin u_snap_b0_write (.clk (bench.dut.u_snap_b0.u_ram.wclk), .enable (bench.dut.u_snap_b0.we),
                                    .narrow (bench.dut.u_snap_b0.we));
  feq_activity_pin u_snap_b1_write (.clk (bench.dut.u_snap_b1.u_ram.wclk), .enable (bench.dut.u_snap_b1.we),
                                    .narrow (bench.dut.u_snap_b1.we));

  // Snapshot macro read clocks, behind their gates, with each macro's own reads
  // At stage 0 the FFT reads complex sample n = read_address = {cycle[0], cycle[1], cycle[7:2]}, which stands in
  // half n[0] of snapshot word n[7:1]. Bit 7 therefore picks the macro (x0 holds words 0 to 63, x1 words 64 to 127)
  // and alternates every cycle, selected picks the input (0 for A), and the next edge takes the data through
  // {selected, snap_upper}. A read of u_snap_xh is a cycle of a stage 0 read (snap_read) with selected equal to x
  // and read_address[7] equal to h, which the split enable snap_re[m] must repeat.
  feq_activity_pin u_snap_a0_read (.clk (bench.dut.u_snap_a0.u_ram.rclk), .enable (bench.dut.u_snap_a0.re),
                                   .narrow (bench.dut.u_fft.snap_read && bench.dut.u_fft.selected == 1'b0
                                            && bench.dut.u_fft.read_address[7] == 1'b0));
  feq_activity_pin u_snap_a1_read (.clk (bench.dut.u_snap_a1.u_ram.rclk), .enable (bench.dut.u_snap_a1.re),
                                   .narrow (bench.dut.u_fft.snap_read && bench.dut.u_fft.selected == 1'b0
                                            && bench.dut.u_fft.read_address[7] == 1'b1));
  feq_activity_pin u_snap_b0_read (.clk (bench.dut.u_snap_b0.u_ram.rclk), .enable (bench.dut.u_snap_b0.re),
                                   .narrow (bench.dut.u_fft.snap_read && bench.dut.u_fft.selected == 1'b1
                                            && bench.dut.u_fft.read_address[7] == 1'b0));
  feq_activity_pin u_snap_b1_read (.clk (bench.dut.u_snap_b1.u_ram.rclk), .enable (bench.dut.u_snap_b1.re),
                                   .narrow (bench.dut.u_fft.snap_read && bench.dut.u_fft.selected == 1'b1
                                            && bench.dut.u_fft.read_address[7] == 1'b1));

  // Count the stage 0 read cycles of the FFT
  longint stage0_reads = 0;

  always @(posedge bench.dut.clk_fft) begin
    if (bench.dut.clk_fft === 1'b1) begin
      stage0_reads += longint'(bench.dut.u_fft.snap_read === 1'b1);
    end
  end

  // Count the words taken at the edge after each read, by the FFT's own select
  longint taken [4] = '{0, 0, 0, 0};
  bit     read_before = 1'b0;

  always @(posedge bench.dut.clk_fft) begin
    if (bench.dut.clk_fft === 1'b1) begin
      if (read_before) begin
        taken[{bench.dut.u_fft.selected, bench.dut.u_fft.snap_upper}]++;
      end
      read_before = bench.dut.u_fft.snap_read === 1'b1;
    end
  end

  // Working store and averager clocks
  feq_activity_pin u_fft_ram0_pin (.clk (bench.dut.u_fft_ram0.clk), .enable (bench.dut.u_fft_ram0.ce),
                                   .narrow (bench.dut.u_fft_ram0.we));
  feq_activity_pin u_fft_ram1_pin (.clk (bench.dut.u_fft_ram1.clk), .enable (bench.dut.u_fft_ram1.ce),
                                   .narrow (bench.dut.u_fft_ram1.we));
  feq_activity_pin u_avg_a_pin (.clk (bench.dut.u_avg_a.u_ram.clk), .enable (bench.dut.u_avg_a.ce),
                                .narrow (bench.dut.u_avg_a.we));
  feq_activity_pin u_avg_b_pin (.clk (bench.dut.u_avg_b.u_ram.clk), .enable (bench.dut.u_avg_b.ce),
                                .narrow (bench.dut.u_avg_b.we));

  // Gated pins against their enable registers
  // The averager gates are open by structure through the clk_est reset and the clear.
  feq_activity_gate u_snap_a0_write_gate (.clk (bench.dut.clk_dsp_root), .gated_clk (bench.dut.u_snap_a0.u_ram.wclk),
    .open (bench.dut.u_snapshot.lower_open[0]), .enable (bench.dut.u_snap_a0.we), .structural (1'b0));
  feq_activity_gate u_snap_a1_write_gate (.clk (bench.dut.clk_dsp_root), .gated_clk (bench.dut.u_snap_a1.u_ram.wclk),
    .open (bench.dut.u_snapshot.upper_open[0]), .enable (bench.dut.u_snap_a1.we), .structural (1'b0));
  feq_activity_gate u_snap_b0_write_gate (.clk (bench.dut.clk_dsp_root), .gated_clk (bench.dut.u_snap_b0.u_ram.wclk),
    .open (bench.dut.u_snapshot.lower_open[1]), .enable (bench.dut.u_snap_b0.we), .structural (1'b0));
  feq_activity_gate u_snap_b1_write_gate (.clk (bench.dut.clk_dsp_root), .gated_clk (bench.dut.u_snap_b1.u_ram.wclk),
    .open (bench.dut.u_snapshot.upper_open[1]), .enable (bench.dut.u_snap_b1.we), .structural (1'b0));
  feq_activity_gate u_snap_a0_read_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_snap_a0.u_ram.rclk),
    .open (bench.dut.u_fft.snap_read_open[0]), .enable (bench.dut.u_snap_a0.re), .structural (1'b0));
  feq_activity_gate u_snap_a1_read_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_snap_a1.u_ram.rclk),
    .open (bench.dut.u_fft.snap_read_open[1]), .enable (bench.dut.u_snap_a1.re), .structural (1'b0));
  feq_activity_gate u_snap_b0_read_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_snap_b0.u_ram.rclk),
    .open (bench.dut.u_fft.snap_read_open[2]), .enable (bench.dut.u_snap_b0.re), .structural (1'b0));
  feq_activity_gate u_snap_b1_read_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_snap_b1.u_ram.rclk),
    .open (bench.dut.u_fft.snap_read_open[3]), .enable (bench.dut.u_snap_b1.re), .structural (1'b0));
  feq_activity_gate u_avg_a_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_avg_a.u_ram.clk),
    .open (bench.dut.u_avg.avg_a_open), .enable (bench.dut.u_avg_a.ce),
    .structural (bench.dut.u_avg.rst || bench.dut.u_avg.clear_start || bench.dut.u_avg.clear_busy));
  feq_activity_gate u_avg_b_gate (.clk (bench.dut.clk_est), .gated_clk (bench.dut.u_avg_b.u_ram.clk),
    .open (bench.dut.u_avg.avg_b_open), .enable (bench.dut.u_avg_b.ce),
    .structural (bench.dut.u_avg.rst || bench.dut.u_avg.clear_start || bench.dut.u_avg.clear_busy));

  // Averager accesses by cause
  feq_activity_average u_avg_a_causes (
    .clk          (bench.dut.u_avg_a.clk),
    .ce           (bench.dut.u_avg_a.ce),
    .power_read   (bench.dut.u_avg.power_read_a),
    .power_write  (bench.dut.u_avg.update_write_a),
    .engine       (bench.dut.u_avg.engine_a),
    .engine_write (bench.dut.u_avg.adapt_we),
    .apb_read     (bench.dut.u_avg.bin_read_a),
    .clear_write  (bench.dut.u_avg.clear_write)
  );

  feq_activity_average u_avg_b_causes (
    .clk          (bench.dut.u_avg_b.clk),
    .ce           (bench.dut.u_avg_b.ce),
    .power_read   (bench.dut.u_avg.power_read_b),
    .power_write  (bench.dut.u_avg.update_write_b),
    .engine       (bench.dut.u_avg.engine_b),
    .engine_write (bench.dut.u_avg.adapt_we),
    .apb_read     (bench.dut.u_avg.bin_read_b),
    .clear_write  (bench.dut.u_avg.clear_write)
  );

  // Snapshot write address and data pins, compared on every clk_dsp cycle
  feq_activity_data_pins u_snap_a0_data (.clk (bench.dut.clk_dsp_root), .we (bench.dut.u_snap_a0.we),
                                         .address (bench.dut.u_snap_a0.waddr), .data (bench.dut.u_snap_a0.wdata));
  feq_activity_data_pins u_snap_a1_data (.clk (bench.dut.clk_dsp_root), .we (bench.dut.u_snap_a1.we),
                                         .address (bench.dut.u_snap_a1.waddr), .data (bench.dut.u_snap_a1.wdata));
  feq_activity_data_pins u_snap_b0_data (.clk (bench.dut.clk_dsp_root), .we (bench.dut.u_snap_b0.we),
                                         .address (bench.dut.u_snap_b0.waddr), .data (bench.dut.u_snap_b0.wdata));
  feq_activity_data_pins u_snap_b1_data (.clk (bench.dut.clk_dsp_root), .we (bench.dut.u_snap_b1.we),
                                         .address (bench.dut.u_snap_b1.waddr), .data (bench.dut.u_snap_b1.wdata));

  // Tap banks
  `FEQ_ACTIVITY_BANK(taps_a_shadow, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_taps_a.est_rst,
    bench.dut.u_taps_a.shadow_we && !bench.dut.u_taps_a.swap_pending && bench.dut.u_taps_a.shadow_index < HALF,
    "u_taps_a: shadow_we & !swap_pending & shadow_index < HALF", bench.dut.u_taps_a.shadow)
  `FEQ_ACTIVITY_BANK(taps_b_shadow, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_taps_b.est_rst,
    bench.dut.u_taps_b.shadow_we && !bench.dut.u_taps_b.swap_pending && bench.dut.u_taps_b.shadow_index < HALF,
    "u_taps_b: shadow_we & !swap_pending & shadow_index < HALF", bench.dut.u_taps_b.shadow)
  `FEQ_ACTIVITY_BANK(taps_a_active, "clk_dsp_root", bench.dut.clk_dsp_root, 1'b1, bench.dut.u_taps_a.dsp_rst,
    bench.dut.u_taps_a.load, "u_taps_a: load (request_toggle ^ request_seen)", bench.dut.u_taps_a.active)
  `FEQ_ACTIVITY_BANK(taps_b_active, "clk_dsp_root", bench.dut.clk_dsp_root, 1'b1, bench.dut.u_taps_b.dsp_rst,
    bench.dut.u_taps_b.load, "u_taps_b: load (request_toggle ^ request_seen)", bench.dut.u_taps_b.active)

  // Gain registers of the engine, behind its own gate
  `FEQ_ACTIVITY_BANK(gain_stepped, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0, !bench.dut.u_adapt.s2_bin[8],
    "u_adapt: !s2_bin[8]", bench.dut.u_adapt.stepped_gain)
  `FEQ_ACTIVITY_BANK(gain_realized, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0, bench.dut.u_adapt.s6_realize,
    "u_adapt: no enable (loads every edge) and s6_realize counted (the loads that the write pass stores)",
    bench.dut.u_adapt.realized_gain)

  // Register file and loop schedule
  `FEQ_ACTIVITY_BANK(ctrl_registers, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_est_ctrl.rst,
    bench.dut.u_est_ctrl.commit && (bench.dut.u_est_ctrl.select_control || bench.dut.u_est_ctrl.select_target
                                    || bench.dut.u_est_ctrl.select_band_mask),
    "u_est_ctrl CTRL TARGET BAND_MASK: commit & (select_control | select_target | select_band_mask)",
    {bench.dut.u_est_ctrl.adapt_enable, bench.dut.u_est_ctrl.bypass, bench.dut.u_est_ctrl.avg_shift,
     bench.dut.u_est_ctrl.spectra, bench.dut.u_est_ctrl.deadband_shift, bench.dut.u_est_ctrl.gate_off,
     bench.dut.u_est_ctrl.target_power, bench.dut.u_est_ctrl.band_mask})
  `FEQ_ACTIVITY_BANK(ctrl_counters, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_est_ctrl.rst,
    bench.dut.u_est_ctrl.fft_finished || (|bench.dut.u_est_ctrl.swap_done),
    "u_est_ctrl SPECTRA_CNT SWAP_CNT: any bit's enable (fft_finished | swap_done)",
    {bench.dut.u_est_ctrl.spectra_total[1], bench.dut.u_est_ctrl.spectra_total[0],
     bench.dut.u_est_ctrl.swap_total[1], bench.dut.u_est_ctrl.swap_total[0]})
  `FEQ_ACTIVITY_BANK(ctrl_interval, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_est_ctrl.rst,
    bench.dut.u_est_ctrl.fft_finished
      || (bench.dut.u_est_ctrl.interval_count != 16'h0000 && bench.dut.u_est_ctrl.interval_count != 16'hFFFF)
      || (bench.dut.u_est_ctrl.commit && bench.dut.u_est_ctrl.select_interval),
    "u_est_ctrl INTERVAL: any bit's enable (fft_finished | interval_count counting | commit & select_interval)",
    {bench.dut.u_est_ctrl.interval_count, bench.dut.u_est_ctrl.interval_longest})
  `FEQ_ACTIVITY_BANK(ctrl_schedule, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_est_ctrl.rst, 1'b1,
    "u_est_ctrl loop states and unit handshakes: no single enable (every edge)",
    {bench.dut.u_est_ctrl.loop_state[1], bench.dut.u_est_ctrl.loop_state[0], bench.dut.u_est_ctrl.spectra_count[1],
     bench.dut.u_est_ctrl.spectra_count[0], bench.dut.u_est_ctrl.halted, bench.dut.u_est_ctrl.snap_request,
     bench.dut.u_est_ctrl.swap_request, bench.dut.u_est_ctrl.restart_wanted, bench.dut.u_est_ctrl.avg_restart,
     bench.dut.u_est_ctrl.bypass_last, bench.dut.u_est_ctrl.fft_active, bench.dut.u_est_ctrl.fft_start,
     bench.dut.u_est_ctrl.fft_input, bench.dut.u_est_ctrl.adapt_active, bench.dut.u_est_ctrl.adapt_start,
     bench.dut.u_est_ctrl.adapt_select, bench.dut.u_est_ctrl.clear_start, bench.dut.u_est_ctrl.clearing,
     bench.dut.u_est_ctrl.bin_request, bench.dut.u_est_ctrl.clip_toggle})

  // APB slave and crossing
  `FEQ_ACTIVITY_BANK(apb_answer, "pclk_root", bench.dut.pclk_root, 1'b1, bench.dut.u_apb.p_rst,
    bench.dut.u_apb.finish || (bench.dut.u_apb.access && bench.dut.u_apb.closed),
    "u_apb apb_prdata: finish | access & closed", bench.dut.u_apb.apb_prdata)
  `FEQ_ACTIVITY_BANK(apb_handshake, "pclk_root", bench.dut.pclk_root, 1'b1, bench.dut.u_apb.p_rst, 1'b1,
    "u_apb apb_pready apb_pslverr and u_cdc request and synchronizers: no single enable (every edge)",
    {bench.dut.u_apb.apb_pready, bench.dut.u_apb.apb_pslverr, bench.dut.u_apb.u_cdc.request,
     bench.dut.u_apb.u_cdc.u_acknowledge_sync.stage1, bench.dut.u_apb.u_cdc.u_acknowledge_sync.q,
     bench.dut.u_apb.u_cdc.u_closed_sync.stage1, bench.dut.u_apb.u_cdc.u_closed_sync.q})
  `FEQ_ACTIVITY_BANK(cdc_hold, "pclk_root", bench.dut.pclk_root, 1'b0, 1'b0, bench.dut.u_apb.u_cdc.send,
    "u_cdc held_write held_addr held_wdata: send",
    {bench.dut.u_apb.u_cdc.held_write, bench.dut.u_apb.u_cdc.held_addr, bench.dut.u_apb.u_cdc.held_wdata})
  `FEQ_ACTIVITY_BANK(cdc_capture, "clk_est", bench.dut.clk_est, 1'b0, 1'b0, bench.dut.u_apb.u_cdc.capture,
    "u_cdc reg_write reg_addr reg_wdata: capture",
    {bench.dut.u_apb.u_cdc.reg_write, bench.dut.u_apb.u_cdc.reg_addr[11:2], bench.dut.u_apb.u_cdc.reg_wdata})
  `FEQ_ACTIVITY_BANK(cdc_answer, "clk_est", bench.dut.clk_est, 1'b0, 1'b0,
    bench.dut.u_apb.u_cdc.reg_request && bench.dut.u_apb.u_cdc.reg_done,
    "u_cdc answer_error answer_rdata: reg_request & reg_done",
    {bench.dut.u_apb.u_cdc.answer_error, bench.dut.u_apb.u_cdc.answer_rdata})
  `FEQ_ACTIVITY_BANK(cdc_handshake, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_apb.u_cdc.est_rst, 1'b1,
    "u_cdc est_closed reg_request reg_cancel acknowledge and synchronizer: no single enable (every edge)",
    {bench.dut.u_apb.u_cdc.est_closed, bench.dut.u_apb.u_cdc.reg_request, bench.dut.u_apb.u_cdc.reg_cancel,
     bench.dut.u_apb.u_cdc.acknowledge, bench.dut.u_apb.u_cdc.u_request_sync.stage1,
     bench.dut.u_apb.u_cdc.u_request_sync.q})

  // Averager
  `FEQ_ACTIVITY_BANK(avg_update, "clk_est", bench.dut.clk_est, 1'b0, 1'b0, bench.dut.u_avg.power_valid,
    "u_avg update stage: no enable (loads every edge) and power_valid counted (the loads that the write uses)",
    {bench.dut.u_avg.update_input, bench.dut.u_avg.update_bin, bench.dut.u_avg.update_power,
     bench.dut.u_avg.update_load, bench.dut.u_avg.update_shift})
  `FEQ_ACTIVITY_BANK(avg_sequencer, "clk_est", bench.dut.clk_est, 1'b1, bench.dut.u_avg.rst, 1'b1,
    "u_avg fresh flags clear sequencer and bin read state: no single enable (every edge)",
    {bench.dut.u_avg.fresh_a, bench.dut.u_avg.fresh_b, bench.dut.u_avg.update_valid, bench.dut.u_avg.clear_busy,
     bench.dut.u_avg.clear_addr, bench.dut.u_avg.bin_wait, bench.dut.u_avg.bin_view_held,
     bench.dut.u_avg.engine_input_held})

  // Adaptation engine, behind its own gate
  logic [31:0]        decision_bits;
  logic [HALF*40-1:0] sum_bits;
  logic [HALF*2-1:0]  sum_carry_bits;
  logic [HALF*12-1:0] coefficient_bits;

  for (genvar b = 0; b < 16; b++) begin : g_decision
    assign decision_bits[2*b +: 2] = bench.dut.u_adapt.decision[b];
  end

  for (genvar d = 0; d < HALF; d++) begin : g_term
    assign sum_bits[40*d +: 40] = bench.dut.u_adapt.sum[d];
    assign sum_carry_bits[2*d +: 2] = bench.dut.u_adapt.sum_carry[d];
    assign coefficient_bits[12*d +: 12] = bench.dut.u_adapt.coefficient[d];
  end

  `FEQ_ACTIVITY_BANK(adapt_limits, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0,
    bench.dut.u_adapt.start || bench.dut.u_adapt.limit_step, "u_adapt limits deadband mask: start | limit_step",
    {bench.dut.u_adapt.upper_limit, bench.dut.u_adapt.lower_limit, bench.dut.u_adapt.deadband,
     bench.dut.u_adapt.mask})
  `FEQ_ACTIVITY_BANK(adapt_band_sum, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0, bench.dut.u_adapt.s2_decide,
    "u_adapt band_sum: s2_decide", bench.dut.u_adapt.band_sum)
  `FEQ_ACTIVITY_BANK(adapt_decisions, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0,
    bench.dut.u_adapt.s3_decide && bench.dut.u_adapt.s3_bin[3:0] == 4'd15,
    "u_adapt decision: s3_decide & s3_bin[3:0] == 15", decision_bits)
  `FEQ_ACTIVITY_BANK(adapt_sums, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0,
    bench.dut.u_adapt.s4_synth || bench.dut.u_adapt.s4_realize, "u_adapt sum sum_carry: s4_synth | s4_realize",
    {sum_bits, sum_carry_bits})
  `FEQ_ACTIVITY_BANK(adapt_coefficients, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0,
    bench.dut.u_adapt.coefficient_load, "u_adapt coefficient: coefficient_load",
    coefficient_bits)
  `FEQ_ACTIVITY_BANK(adapt_sequencer, "clk_adapt", bench.dut.clk_adapt, 1'b1, bench.dut.u_adapt.rst, 1'b1,
    "u_adapt pass counters stage tags and write state: no single enable (every edge)",
    {bench.dut.u_adapt.read_active, bench.dut.u_adapt.read_count, bench.dut.u_adapt.avg_input,
     bench.dut.u_adapt.limit_step, bench.dut.u_adapt.s1_decide, bench.dut.u_adapt.s1_synth,
     bench.dut.u_adapt.s1_bin, bench.dut.u_adapt.s2_decide, bench.dut.u_adapt.s2_synth,
     bench.dut.u_adapt.s2_realize, bench.dut.u_adapt.s2_bin, bench.dut.u_adapt.s3_decide,
     bench.dut.u_adapt.s3_synth, bench.dut.u_adapt.s3_realize, bench.dut.u_adapt.s3_bin,
     bench.dut.u_adapt.s4_synth, bench.dut.u_adapt.s4_realize, bench.dut.u_adapt.s4_last,
     bench.dut.u_adapt.s5_realize, bench.dut.u_adapt.s6_realize, bench.dut.u_adapt.sum_keep,
     bench.dut.u_adapt.sum_double, bench.dut.u_adapt.coefficient_load, bench.dut.u_adapt.taps_we,
     bench.dut.u_adapt.taps_index, bench.dut.u_adapt.write_active, bench.dut.u_adapt.write_bin,
     bench.dut.u_adapt.busy})
  `FEQ_ACTIVITY_BANK(adapt_datapath, "clk_adapt", bench.dut.clk_adapt, 1'b0, 1'b0, 1'b1,
    "u_adapt field cosines products and response: no enable (every edge)",
    {bench.dut.u_adapt.field, bench.dut.u_adapt.response, bench.dut.u_adapt.response_carry,
     bench.dut.u_adapt.g_term[1].cosine, bench.dut.u_adapt.g_term[2].cosine, bench.dut.u_adapt.g_term[3].cosine,
     bench.dut.u_adapt.g_term[4].cosine, bench.dut.u_adapt.g_term[5].cosine,
     bench.dut.u_adapt.g_term[0].high_product, bench.dut.u_adapt.g_term[0].low_product,
     bench.dut.u_adapt.g_term[1].high_product, bench.dut.u_adapt.g_term[1].low_product,
     bench.dut.u_adapt.g_term[2].high_product, bench.dut.u_adapt.g_term[2].low_product,
     bench.dut.u_adapt.g_term[3].high_product, bench.dut.u_adapt.g_term[3].low_product,
     bench.dut.u_adapt.g_term[4].high_product, bench.dut.u_adapt.g_term[4].low_product,
     bench.dut.u_adapt.g_term[5].high_product, bench.dut.u_adapt.g_term[5].low_product})

  // Snapshot write registers, ahead of the macro pins
  `FEQ_ACTIVITY_BANK(snap_a_write_data, "clk_dsp_root", bench.dut.clk_dsp_root, 1'b0, 1'b0,
    bench.dut.u_snapshot.start[0] || bench.dut.u_snapshot.capturing[0],
    "u_snapshot snap_a_wdata: no enable (loads every edge) and start[0] | capturing[0] counted (the loads written)",
    bench.dut.u_snapshot.snap_a_wdata)
  `FEQ_ACTIVITY_BANK(snap_b_write_data, "clk_dsp_root", bench.dut.clk_dsp_root, 1'b0, 1'b0,
    bench.dut.u_snapshot.start[1] || bench.dut.u_snapshot.capturing[1],
    "u_snapshot snap_b_wdata: no enable (loads every edge) and start[1] | capturing[1] counted (the loads written)",
    bench.dut.u_snapshot.snap_b_wdata)
  `FEQ_ACTIVITY_BANK(snap_write_address, "clk_dsp_root", bench.dut.clk_dsp_root, 1'b0, 1'b0,
    (|bench.dut.u_snapshot.start) || (|bench.dut.u_snapshot.capturing),
    "u_snapshot word_address: no enable (loads every edge) and any start | capturing counted (the loads written)",
    bench.dut.u_snapshot.word_address)

  // Loop events per input
  longint snapshots_started [2] = '{0, 0};
  longint snapshots_done [2] = '{0, 0};
  longint snapshots_valid [2] = '{0, 0};
  longint transforms [2] = '{0, 0};
  longint spectra_averaged [2] = '{0, 0};
  longint gain_steps [2] = '{0, 0};
  longint tap_syntheses [2] = '{0, 0};
  longint swap_requests [2] = '{0, 0};
  longint swap_loads [2] = '{0, 0};
  longint swaps_done [2] = '{0, 0};
  longint fft_busy_cycles = 0;
  longint engine_busy_cycles = 0;

  always @(posedge bench.dut.clk_dsp_root) begin
    if (bench.dut.clk_dsp_root === 1'b1 && bench.dut.dsp_rst === 1'b0) begin
      for (int x = 0; x < 2; x++) begin
        snapshots_started[x] += longint'(bench.dut.u_snapshot.start[x] === 1'b1);
      end
      swap_loads[0] += longint'(bench.dut.u_taps_a.load === 1'b1);
      swap_loads[1] += longint'(bench.dut.u_taps_b.load === 1'b1);
    end
  end

  always @(posedge bench.dut.clk_est) begin
    if (bench.dut.clk_est === 1'b1 && bench.dut.est_rst === 1'b0) begin
      for (int x = 0; x < 2; x++) begin
        snapshots_done[x] += longint'(bench.dut.u_snapshot.snap_done[x] === 1'b1);
        snapshots_valid[x] += longint'(bench.dut.u_snapshot.snap_done[x] === 1'b1
                                       && bench.dut.u_snapshot.snap_valid[x] === 1'b1);
        transforms[x] += longint'(bench.dut.u_est_ctrl.fft_start === 1'b1 && bench.dut.u_est_ctrl.fft_input === x[0]);
        spectra_averaged[x] += longint'(bench.dut.u_avg.power_valid === 1'b1 && bench.dut.u_avg.power_bin === 8'd255
                                        && bench.dut.u_avg.power_input === x[0]);
        gain_steps[x] += longint'(bench.dut.u_est_ctrl.adapt_start === 1'b1
                                  && bench.dut.u_est_ctrl.adapt_select === x[0]);
      end
      swap_requests[0] += longint'(bench.dut.u_taps_a.swap_request === 1'b1 && bench.dut.u_taps_a.swap_pending === 1'b0);
      swap_requests[1] += longint'(bench.dut.u_taps_b.swap_request === 1'b1 && bench.dut.u_taps_b.swap_pending === 1'b0);
      swaps_done[0] += longint'(bench.dut.u_taps_a.swap_done === 1'b1);
      swaps_done[1] += longint'(bench.dut.u_taps_b.swap_done === 1'b1);
      fft_busy_cycles += longint'(bench.dut.u_fft.busy === 1'b1);
      engine_busy_cycles += longint'(bench.dut.u_adapt.busy === 1'b1);
    end
  end

  always @(posedge bench.dut.clk_adapt) begin
    if (bench.dut.clk_adapt === 1'b1 && bench.dut.u_adapt.coefficient_load === 1'b1) begin
      tap_syntheses[bench.dut.u_adapt.avg_input === 1'b1]++;
    end
  end

  // Check the shape that the counters are written for
  initial begin
    #1;
    if (bench.dut.HALF != HALF) begin
      bench.fail($sformatf("activity: the counters are written for HALF %0d, the design has %0d", HALF,
                           bench.dut.HALF));
    end
    if ($bits(decision_bits) != $bits(bench.dut.u_adapt.decision) || $bits(sum_bits) != $bits(bench.dut.u_adapt.sum)
        || $bits(sum_carry_bits) != $bits(bench.dut.u_adapt.sum_carry)
        || $bits(coefficient_bits) != $bits(bench.dut.u_adapt.coefficient)) begin
      bench.fail("activity: the engine's arrays are not as wide as the counters copy them");
    end
  end

  // Print the figures once the bench has finished
  final begin
    emit("header\tclock\tnet\tedges\tunknown_edges");
    emit($sformatf("clock\tclk_dsp\t%0d\t%0d", u_clk_dsp.edges, u_clk_dsp.unknown_edges));
    emit($sformatf("clock\tclk_dsp_root\t%0d\t%0d", u_clk_dsp_root.edges, u_clk_dsp_root.unknown_edges));
    emit($sformatf("clock\tclk_est\t%0d\t%0d", u_clk_est.edges, u_clk_est.unknown_edges));
    emit($sformatf("clock\tclk_fft\t%0d\t%0d", u_clk_fft.edges, u_clk_fft.unknown_edges));
    emit($sformatf("clock\tclk_adapt\t%0d\t%0d", u_clk_adapt.edges, u_clk_adapt.unknown_edges));
    emit($sformatf("clock\tpclk_root\t%0d\t%0d", u_pclk_root.edges, u_pclk_root.unknown_edges));
    emit($sformatf("clock\tu_snap_a0.write_clk\t%0d\t%0d",
                   u_snap_a0_write_clk.edges, u_snap_a0_write_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_a0.read_clk\t%0d\t%0d",
                   u_snap_a0_read_clk.edges, u_snap_a0_read_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_a1.write_clk\t%0d\t%0d",
                   u_snap_a1_write_clk.edges, u_snap_a1_write_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_a1.read_clk\t%0d\t%0d",
                   u_snap_a1_read_clk.edges, u_snap_a1_read_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_b0.write_clk\t%0d\t%0d",
                   u_snap_b0_write_clk.edges, u_snap_b0_write_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_b0.read_clk\t%0d\t%0d",
                   u_snap_b0_read_clk.edges, u_snap_b0_read_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_b1.write_clk\t%0d\t%0d",
                   u_snap_b1_write_clk.edges, u_snap_b1_write_clk.unknown_edges));
    emit($sformatf("clock\tu_snap_b1.read_clk\t%0d\t%0d",
                   u_snap_b1_read_clk.edges, u_snap_b1_read_clk.unknown_edges));
    emit($sformatf("clock\tu_avg_a.ram_clk\t%0d\t%0d", u_avg_a_ram_clk.edges, u_avg_a_ram_clk.unknown_edges));
    emit($sformatf("clock\tu_avg_b.ram_clk\t%0d\t%0d", u_avg_b_ram_clk.edges, u_avg_b_ram_clk.unknown_edges));

    emit("header\tmacro_pin\tpin\tclock\tedges\tenable\tenabled_edges\twrite_edges");
    emit($sformatf("macro_pin\tu_snap_a0.wclk\tu_snap_a0.write_clk\t%0d\twe\t%0d\t%0d", u_snap_a0_write.edges,
                   u_snap_a0_write.enabled, u_snap_a0_write.narrowed));
    emit($sformatf("macro_pin\tu_snap_a1.wclk\tu_snap_a1.write_clk\t%0d\twe\t%0d\t%0d", u_snap_a1_write.edges,
                   u_snap_a1_write.enabled, u_snap_a1_write.narrowed));
    emit($sformatf("macro_pin\tu_snap_b0.wclk\tu_snap_b0.write_clk\t%0d\twe\t%0d\t%0d", u_snap_b0_write.edges,
                   u_snap_b0_write.enabled, u_snap_b0_write.narrowed));
    emit($sformatf("macro_pin\tu_snap_b1.wclk\tu_snap_b1.write_clk\t%0d\twe\t%0d\t%0d", u_snap_b1_write.edges,
                   u_snap_b1_write.enabled, u_snap_b1_write.narrowed));
    emit($sformatf("macro_pin\tu_snap_a0.rclk\tu_snap_a0.read_clk\t%0d\tre (snap_re[0])\t%0d\t-",
                   u_snap_a0_read.edges, u_snap_a0_read.enabled));
    emit($sformatf("macro_pin\tu_snap_a1.rclk\tu_snap_a1.read_clk\t%0d\tre (snap_re[1])\t%0d\t-",
                   u_snap_a1_read.edges, u_snap_a1_read.enabled));
    emit($sformatf("macro_pin\tu_snap_b0.rclk\tu_snap_b0.read_clk\t%0d\tre (snap_re[2])\t%0d\t-",
                   u_snap_b0_read.edges, u_snap_b0_read.enabled));
    emit($sformatf("macro_pin\tu_snap_b1.rclk\tu_snap_b1.read_clk\t%0d\tre (snap_re[3])\t%0d\t-",
                   u_snap_b1_read.edges, u_snap_b1_read.enabled));
    emit($sformatf("macro_pin\tu_fft_ram0.clk\tclk_fft\t%0d\tce\t%0d\t%0d", u_fft_ram0_pin.edges,
                   u_fft_ram0_pin.enabled, u_fft_ram0_pin.narrowed));
    emit($sformatf("macro_pin\tu_fft_ram1.clk\tclk_fft\t%0d\tce\t%0d\t%0d", u_fft_ram1_pin.edges,
                   u_fft_ram1_pin.enabled, u_fft_ram1_pin.narrowed));
    emit($sformatf("macro_pin\tu_avg_a.clk\tu_avg_a.ram_clk\t%0d\tce\t%0d\t%0d", u_avg_a_pin.edges,
                   u_avg_a_pin.enabled, u_avg_a_pin.narrowed));
    emit($sformatf("macro_pin\tu_avg_b.clk\tu_avg_b.ram_clk\t%0d\tce\t%0d\t%0d", u_avg_b_pin.edges,
                   u_avg_b_pin.enabled, u_avg_b_pin.narrowed));

    emit({"header\tgated_pin\tpin\tgate_clock\topen_register\tenable\tedges\tenabled_cycles\twindows",
          "\topen_cycles\treset_clear_edges\tmissed_cycles"});
    emit($sformatf("gated_pin\tu_snap_a0.wclk\tclk_dsp_root\t%s\twe\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   "u_snapshot.lower_open[0]", u_snap_a0_write_gate.edges, u_snap_a0_write_gate.enabled_cycles, u_snap_a0_write_gate.windows,
                   u_snap_a0_write_gate.open_cycles, u_snap_a0_write_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_a1.wclk\tclk_dsp_root\t%s\twe\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   "u_snapshot.upper_open[0]", u_snap_a1_write_gate.edges, u_snap_a1_write_gate.enabled_cycles, u_snap_a1_write_gate.windows,
                   u_snap_a1_write_gate.open_cycles, u_snap_a1_write_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_b0.wclk\tclk_dsp_root\t%s\twe\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   "u_snapshot.lower_open[1]", u_snap_b0_write_gate.edges, u_snap_b0_write_gate.enabled_cycles, u_snap_b0_write_gate.windows,
                   u_snap_b0_write_gate.open_cycles, u_snap_b0_write_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_b1.wclk\tclk_dsp_root\t%s\twe\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   "u_snapshot.upper_open[1]", u_snap_b1_write_gate.edges, u_snap_b1_write_gate.enabled_cycles, u_snap_b1_write_gate.windows,
                   u_snap_b1_write_gate.open_cycles, u_snap_b1_write_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_a0.rclk\tclk_est\tu_fft.snap_read_open[0]\tre\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   u_snap_a0_read_gate.edges, u_snap_a0_read_gate.enabled_cycles, u_snap_a0_read_gate.windows,
                   u_snap_a0_read_gate.open_cycles, u_snap_a0_read_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_a1.rclk\tclk_est\tu_fft.snap_read_open[1]\tre\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   u_snap_a1_read_gate.edges, u_snap_a1_read_gate.enabled_cycles, u_snap_a1_read_gate.windows,
                   u_snap_a1_read_gate.open_cycles, u_snap_a1_read_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_b0.rclk\tclk_est\tu_fft.snap_read_open[2]\tre\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   u_snap_b0_read_gate.edges, u_snap_b0_read_gate.enabled_cycles, u_snap_b0_read_gate.windows,
                   u_snap_b0_read_gate.open_cycles, u_snap_b0_read_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_snap_b1.rclk\tclk_est\tu_fft.snap_read_open[3]\tre\t%0d\t%0d\t%0d\t%0d\t-\t%0d",
                   u_snap_b1_read_gate.edges, u_snap_b1_read_gate.enabled_cycles, u_snap_b1_read_gate.windows,
                   u_snap_b1_read_gate.open_cycles, u_snap_b1_read_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_avg_a.clk\tclk_est\tu_avg.avg_a_open\tce\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d",
                   u_avg_a_gate.edges, u_avg_a_gate.enabled_cycles, u_avg_a_gate.windows, u_avg_a_gate.open_cycles,
                   u_avg_a_gate.structural_edges, u_avg_a_gate.missed_cycles));
    emit($sformatf("gated_pin\tu_avg_b.clk\tclk_est\tu_avg.avg_b_open\tce\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d",
                   u_avg_b_gate.edges, u_avg_b_gate.enabled_cycles, u_avg_b_gate.windows, u_avg_b_gate.open_cycles,
                   u_avg_b_gate.structural_edges, u_avg_b_gate.missed_cycles));

    emit({"header\tsnapshot_read\tpin\tstage0_read_edges\tsplit_enable_edges\town_read_edges\town_words_taken",
          "\trule"});
    emit($sformatf("snapshot_read\tu_snap_a0.rclk\t%0d\t%0d\t%0d\t%0d\t%s", stage0_reads,
                   u_snap_a0_read.enabled, u_snap_a0_read.narrowed, taken[0],
                   "snap_read & selected == 0 & read_address[7] == 0"));
    emit($sformatf("snapshot_read\tu_snap_a1.rclk\t%0d\t%0d\t%0d\t%0d\t%s", stage0_reads,
                   u_snap_a1_read.enabled, u_snap_a1_read.narrowed, taken[1],
                   "snap_read & selected == 0 & read_address[7] == 1"));
    emit($sformatf("snapshot_read\tu_snap_b0.rclk\t%0d\t%0d\t%0d\t%0d\t%s", stage0_reads,
                   u_snap_b0_read.enabled, u_snap_b0_read.narrowed, taken[2],
                   "snap_read & selected == 1 & read_address[7] == 0"));
    emit($sformatf("snapshot_read\tu_snap_b1.rclk\t%0d\t%0d\t%0d\t%0d\t%s", stage0_reads,
                   u_snap_b1_read.enabled, u_snap_b1_read.narrowed, taken[3],
                   "snap_read & selected == 1 & read_address[7] == 1"));

    emit({"header\taverage_cause\tpin\tenabled_edges\tpower_read\tpower_write\tengine_read\tengine_write",
          "\tapb_read\tclear_write\tunexplained\toverlapped"});
    emit($sformatf("average_cause\tu_avg_a.clk\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_avg_a_causes.enabled,
                   u_avg_a_causes.power_reads, u_avg_a_causes.power_writes, u_avg_a_causes.engine_reads,
                   u_avg_a_causes.engine_writes, u_avg_a_causes.apb_reads, u_avg_a_causes.clear_writes,
                   u_avg_a_causes.unexplained, u_avg_a_causes.overlapped));
    emit($sformatf("average_cause\tu_avg_b.clk\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_avg_b_causes.enabled,
                   u_avg_b_causes.power_reads, u_avg_b_causes.power_writes, u_avg_b_causes.engine_reads,
                   u_avg_b_causes.engine_writes, u_avg_b_causes.apb_reads, u_avg_b_causes.clear_writes,
                   u_avg_b_causes.unexplained, u_avg_b_causes.overlapped));

    emit({"header\tdata_pins\tpin\taddress_toggles\tdata_toggles\tchange_edges\tchange_edges_we_low",
          "\taddress_toggles_we_low\tdata_toggles_we_low"});
    emit($sformatf("data_pins\tu_snap_a0\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_snap_a0_data.address_toggles,
                   u_snap_a0_data.data_toggles, u_snap_a0_data.change_edges, u_snap_a0_data.idle_change_edges,
                   u_snap_a0_data.idle_address_toggles, u_snap_a0_data.idle_data_toggles));
    emit($sformatf("data_pins\tu_snap_a1\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_snap_a1_data.address_toggles,
                   u_snap_a1_data.data_toggles, u_snap_a1_data.change_edges, u_snap_a1_data.idle_change_edges,
                   u_snap_a1_data.idle_address_toggles, u_snap_a1_data.idle_data_toggles));
    emit($sformatf("data_pins\tu_snap_b0\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_snap_b0_data.address_toggles,
                   u_snap_b0_data.data_toggles, u_snap_b0_data.change_edges, u_snap_b0_data.idle_change_edges,
                   u_snap_b0_data.idle_address_toggles, u_snap_b0_data.idle_data_toggles));
    emit($sformatf("data_pins\tu_snap_b1\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", u_snap_b1_data.address_toggles,
                   u_snap_b1_data.data_toggles, u_snap_b1_data.change_edges, u_snap_b1_data.idle_change_edges,
                   u_snap_b1_data.idle_address_toggles, u_snap_b1_data.idle_data_toggles));

    emit("header\tbank\tname\tbits\tclock\tedges\treset_edges\tload_edges\tchange_edges\tbit_toggles\tload_enable");
    emit(u_taps_a_shadow.row());
    emit(u_taps_b_shadow.row());
    emit(u_taps_a_active.row());
    emit(u_taps_b_active.row());
    emit(u_gain_stepped.row());
    emit(u_gain_realized.row());
    emit(u_ctrl_registers.row());
    emit(u_ctrl_counters.row());
    emit(u_ctrl_interval.row());
    emit(u_ctrl_schedule.row());
    emit(u_apb_answer.row());
    emit(u_apb_handshake.row());
    emit(u_cdc_hold.row());
    emit(u_cdc_capture.row());
    emit(u_cdc_answer.row());
    emit(u_cdc_handshake.row());
    emit(u_avg_update.row());
    emit(u_avg_sequencer.row());
    emit(u_adapt_limits.row());
    emit(u_adapt_band_sum.row());
    emit(u_adapt_decisions.row());
    emit(u_adapt_sums.row());
    emit(u_adapt_coefficients.row());
    emit(u_adapt_sequencer.row());
    emit(u_adapt_datapath.row());
    emit(u_snap_a_write_data.row());
    emit(u_snap_b_write_data.row());
    emit(u_snap_write_address.row());

    emit({"header\tloop\tinput\tsnapshots_started\tsnapshots_done\tsnapshots_valid\ttransforms\tspectra_averaged",
          "\tgain_steps\ttap_syntheses\tswap_requests\tswap_loads\tswaps_done\tspectra_total\tswap_total"});
    for (int x = 0; x < 2; x++) begin
      emit($sformatf("loop\t%s\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d\t%0d", x ? "B" : "A",
                     snapshots_started[x], snapshots_done[x], snapshots_valid[x], transforms[x], spectra_averaged[x],
                     gain_steps[x], tap_syntheses[x], swap_requests[x], swap_loads[x], swaps_done[x],
                     bench.dut.u_est_ctrl.spectra_total[x], bench.dut.u_est_ctrl.swap_total[x]));
    end

    emit("header\trun\tfigure\tvalue");
    emit($sformatf("run\tclk_dsp_cycles\t%0d", u_clk_dsp.edges));
    emit($sformatf("run\tclk_est_cycles\t%0d", u_clk_est.edges));
    emit($sformatf("run\tfft_busy_clk_est_cycles\t%0d", fft_busy_cycles));
    emit($sformatf("run\tengine_busy_clk_est_cycles\t%0d", engine_busy_cycles));
    emit($sformatf("run\tsimulated_ns\t%0.1f", $realtime));
    emit($sformatf("run\tclk_dsp_period_ns\t%0.3f", bench.period_ns));
    $display("ACTIVITY END %0d", lines);
  end

endmodule
