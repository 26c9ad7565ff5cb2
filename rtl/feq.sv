// Quanzhou-FEQ top level

module feq #(
  parameter int TAPS = 11
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic [39:0] conv_a_data,
  input  logic [39:0] conv_b_data,
  output logic [47:0] chan_a_data,
  output logic [47:0] chan_b_data,
  output logic        chan_a_swap,
  output logic        chan_b_swap,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int HALF = (TAPS + 1) / 2;

  // Clocks and resets
  logic clk_dsp_root;
  logic clk_est;
  logic pclk_root;
  logic dsp_rst;
  logic est_rst;
  logic p_rst;

  feq_clocks u_clocks (
    .clk_dsp      (clk_dsp),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .rst_dsp_n    (rst_dsp_n),
    .presetn      (presetn),
    .clk_dsp_root (clk_dsp_root),
    .clk_est      (clk_est),
    .pclk_root    (pclk_root),
    .dsp_rst      (dsp_rst),
    .est_rst      (est_rst),
    .p_rst        (p_rst)
  );

  // Gated clocks of the FFT and the adaptation engine
  logic fft_clock_enable;
  logic adapt_clock_enable;
  logic clk_fft;
  logic clk_adapt;

  feq_clock_gate u_fft_cg (
    .clk         (clk_est),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fft)
  );

  feq_clock_gate u_adapt_cg (
    .clk         (clk_est),
    .enable      (adapt_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_adapt)
  );

  // Check that each unit clock has an edge only with its enable
  // Sampled before the edge, the enable is the value that the gate latched. Scan shift opens both gates through
  // their test enable, so the check is off then.
  fft_clock_enabled : assert property (@(posedge clk_fft) disable iff (est_rst !== 1'b0 || scan_en !== 1'b0)
    fft_clock_enable);

  adapt_clock_enabled : assert property (@(posedge clk_adapt) disable iff (est_rst !== 1'b0 || scan_en !== 1'b0)
    adapt_clock_enable);

  // Register write data, which the clip counters also read
  logic [31:0] reg_wdata;

  // Tap banks
  logic                 bypass_a;
  logic                 bypass_b;
  logic [HALF*18-1:0]   active_booth_a;
  logic [HALF*18-1:0]   active_booth_b;
  logic                 active_mark_a;
  logic                 active_mark_b;
  logic [HALF*12-1:0]   shadow_taps_a;
  logic [HALF*12-1:0]   shadow_taps_b;
  logic                 shadow_we_a;
  logic                 shadow_we_b;
  logic [3:0]           shadow_index;
  logic [11:0]          shadow_data;
  logic                 swap_request_a;
  logic                 swap_request_b;
  logic                 swap_pending_a;
  logic                 swap_pending_b;
  logic                 swap_done_a;
  logic                 swap_done_b;

  feq_taps #(.TAPS(TAPS)) u_taps_a (
    .clk_est       (clk_est),
    .est_rst       (est_rst),
    .shadow_we     (shadow_we_a),
    .shadow_index  (shadow_index),
    .shadow_data   (shadow_data),
    .shadow_taps   (shadow_taps_a),
    .swap_request  (swap_request_a),
    .swap_pending  (swap_pending_a),
    .swap_done     (swap_done_a),
    .clk_dsp       (clk_dsp_root),
    .dsp_rst       (dsp_rst),
    .active_booth  (active_booth_a),
    .active_mark   (active_mark_a)
  );

  feq_taps #(.TAPS(TAPS)) u_taps_b (
    .clk_est       (clk_est),
    .est_rst       (est_rst),
    .shadow_we     (shadow_we_b),
    .shadow_index  (shadow_index),
    .shadow_data   (shadow_data),
    .shadow_taps   (shadow_taps_b),
    .swap_request  (swap_request_b),
    .swap_pending  (swap_pending_b),
    .swap_done     (swap_done_b),
    .clk_dsp       (clk_dsp_root),
    .dsp_rst       (dsp_rst),
    .active_booth  (active_booth_b),
    .active_mark   (active_mark_b)
  );

  // Filters
  logic [47:0] bus_a_data;
  logic [47:0] bus_b_data;
  logic        bus_a_swap;
  logic        bus_b_swap;
  logic        bus_a_clip;
  logic        bus_b_clip;
  logic        clip_toggle;

  feq_fir #(.TAPS(TAPS)) u_fir_a (
    .clk          (clk_dsp_root),
    .rst          (dsp_rst),
    .conv_data    (conv_a_data),
    .bypass       (bypass_a),
    .active_booth (active_booth_a),
    .active_mark  (active_mark_a),
    .bus_data     (bus_a_data),
    .bus_marker   (bus_a_swap),
    .bus_clip     (bus_a_clip),
    .chan_data    (chan_a_data),
    .chan_swap    (chan_a_swap)
  );

  feq_fir #(.TAPS(TAPS)) u_fir_b (
    .clk          (clk_dsp_root),
    .rst          (dsp_rst),
    .conv_data    (conv_b_data),
    .bypass       (bypass_b),
    .active_booth (active_booth_b),
    .active_mark  (active_mark_b),
    .bus_data     (bus_b_data),
    .bus_marker   (bus_b_swap),
    .bus_clip     (bus_b_clip),
    .chan_data    (chan_b_data),
    .chan_swap    (chan_b_swap)
  );

  // Clip counters
  logic [15:0] clip_count_a;
  logic [15:0] clip_count_b;

  feq_clip_count u_clip_a (
    .clk             (clk_dsp_root),
    .rst             (dsp_rst),
    .clip            (bus_a_clip),
    .subtract_toggle (clip_toggle),
    .subtract_value  (reg_wdata[15:0]),
    .count           (clip_count_a)
  );

  feq_clip_count u_clip_b (
    .clk             (clk_dsp_root),
    .rst             (dsp_rst),
    .clip            (bus_b_clip),
    .subtract_toggle (clip_toggle),
    .subtract_value  (reg_wdata[31:16]),
    .count           (clip_count_b)
  );

  // Snapshot capture
  logic [1:0]  snap_request;
  logic [1:0]  snap_done;
  logic [1:0]  snap_valid;
  logic        snap_a0_we;
  logic        snap_a1_we;
  logic        snap_b0_we;
  logic        snap_b1_we;
  logic [5:0]  snap_a_waddr;
  logic [5:0]  snap_b_waddr;
  logic [63:0] snap_a_wdata;
  logic [63:0] snap_b_wdata;
  logic        snap_a0_open;
  logic        snap_a1_open;
  logic        snap_b0_open;
  logic        snap_b1_open;
  logic [3:0]  snap_re;
  logic [3:0]  snap_read_open;
  logic        gate_off;
  logic [5:0]  snap_raddr;
  logic [63:0] snap_a0_rdata;
  logic [63:0] snap_a1_rdata;
  logic [63:0] snap_b0_rdata;
  logic [63:0] snap_b1_rdata;

  feq_snapshot u_snapshot (
    .clk_dsp      (clk_dsp_root),
    .dsp_rst      (dsp_rst),
    .bus_a_data   (bus_a_data),
    .bus_b_data   (bus_b_data),
    .bus_a_swap   (bus_a_swap),
    .bus_b_swap   (bus_b_swap),
    .snap_a0_we   (snap_a0_we),
    .snap_a1_we   (snap_a1_we),
    .snap_b0_we   (snap_b0_we),
    .snap_b1_we   (snap_b1_we),
    .snap_a0_open (snap_a0_open),
    .snap_a1_open (snap_a1_open),
    .snap_b0_open (snap_b0_open),
    .snap_b1_open (snap_b1_open),
    .snap_a_waddr (snap_a_waddr),
    .snap_b_waddr (snap_b_waddr),
    .snap_a_wdata (snap_a_wdata),
    .snap_b_wdata (snap_b_wdata),
    .clk_est      (clk_est),
    .est_rst      (est_rst),
    .snap_request (snap_request),
    .gate_off     (gate_off),
    .snap_done    (snap_done),
    .snap_valid   (snap_valid)
  );

  feq_snap_ram u_snap_a0 (
    .wclk        (clk_dsp_root),
    .write_open  (snap_a0_open),
    .we          (snap_a0_we),
    .waddr       (snap_a_waddr),
    .wdata       (snap_a_wdata),
    .rclk        (clk_est),
    .read_open   (snap_read_open[0]),
    .re          (snap_re[0]),
    .raddr       (snap_raddr),
    .rdata       (snap_a0_rdata),
    .test_enable (scan_en)
  );

  feq_snap_ram u_snap_a1 (
    .wclk        (clk_dsp_root),
    .write_open  (snap_a1_open),
    .we          (snap_a1_we),
    .waddr       (snap_a_waddr),
    .wdata       (snap_a_wdata),
    .rclk        (clk_est),
    .read_open   (snap_read_open[1]),
    .re          (snap_re[1]),
    .raddr       (snap_raddr),
    .rdata       (snap_a1_rdata),
    .test_enable (scan_en)
  );

  feq_snap_ram u_snap_b0 (
    .wclk        (clk_dsp_root),
    .write_open  (snap_b0_open),
    .we          (snap_b0_we),
    .waddr       (snap_b_waddr),
    .wdata       (snap_b_wdata),
    .rclk        (clk_est),
    .read_open   (snap_read_open[2]),
    .re          (snap_re[2]),
    .raddr       (snap_raddr),
    .rdata       (snap_b0_rdata),
    .test_enable (scan_en)
  );

  feq_snap_ram u_snap_b1 (
    .wclk        (clk_dsp_root),
    .write_open  (snap_b1_open),
    .we          (snap_b1_we),
    .waddr       (snap_b_waddr),
    .wdata       (snap_b_wdata),
    .rclk        (clk_est),
    .read_open   (snap_read_open[3]),
    .re          (snap_re[3]),
    .raddr       (snap_raddr),
    .rdata       (snap_b1_rdata),
    .test_enable (scan_en)
  );

  // Shared FFT and power
  logic        fft_start;
  logic        fft_input;
  logic        fft_busy;
  logic        power_valid;
  logic        power_input;
  logic [7:0]  power_bin;
  logic [31:0] power_value;
  logic        power_valid_next;
  logic        power_input_next;
  logic        fft_ram0_ce;
  logic        fft_ram0_we;
  logic [7:0]  fft_ram0_addr;
  logic [31:0] fft_ram0_wdata;
  logic [31:0] fft_ram0_rdata;
  logic        fft_ram1_ce;
  logic        fft_ram1_we;
  logic [7:0]  fft_ram1_addr;
  logic [31:0] fft_ram1_wdata;
  logic [31:0] fft_ram1_rdata;

  feq_fft u_fft (
    .clk           (clk_fft),
    .rst           (est_rst),
    .start         (fft_start),
    .input_select  (fft_input),
    .busy          (fft_busy),
    .snap_re       (snap_re),
    .snap_raddr    (snap_raddr),
    .snap_a0_rdata (snap_a0_rdata),
    .snap_a1_rdata (snap_a1_rdata),
    .snap_b0_rdata (snap_b0_rdata),
    .snap_b1_rdata (snap_b1_rdata),
    .ram0_ce       (fft_ram0_ce),
    .ram0_we       (fft_ram0_we),
    .ram0_addr     (fft_ram0_addr),
    .ram0_wdata    (fft_ram0_wdata),
    .ram0_rdata    (fft_ram0_rdata),
    .ram1_ce       (fft_ram1_ce),
    .ram1_we       (fft_ram1_we),
    .ram1_addr     (fft_ram1_addr),
    .ram1_wdata    (fft_ram1_wdata),
    .ram1_rdata    (fft_ram1_rdata),
    .power_valid   (power_valid),
    .power_input   (power_input),
    .power_bin     (power_bin),
    .power_value   (power_value),
    .power_valid_next (power_valid_next),
    .power_input_next (power_input_next),
    .clk_est       (clk_est),
    .clock_enable  (fft_clock_enable),
    .gate_off      (gate_off),
    .snap_read_open (snap_read_open)
  );

  feq_fft_ram u_fft_ram0 (
    .clk   (clk_fft),
    .ce    (fft_ram0_ce),
    .we    (fft_ram0_we),
    .addr  (fft_ram0_addr),
    .wdata (fft_ram0_wdata),
    .rdata (fft_ram0_rdata)
  );

  feq_fft_ram u_fft_ram1 (
    .clk   (clk_fft),
    .ce    (fft_ram1_ce),
    .we    (fft_ram1_we),
    .addr  (fft_ram1_addr),
    .wdata (fft_ram1_wdata),
    .rdata (fft_ram1_rdata)
  );

  // Averages and gains
  logic        avg_restart_a;
  logic        avg_restart_b;
  logic [2:0]  avg_shift;
  logic        clear_start;
  logic        clear_busy;
  logic        adapt_busy;
  logic        adapt_access;
  logic        adapt_we;
  logic        adapt_input;
  logic [7:0]  adapt_addr;
  logic [63:0] adapt_wdata;
  logic [63:0] adapt_rdata;
  logic        bin_request;
  logic [1:0]  bin_view;
  logic [7:0]  bin_addr;
  logic        bin_done;
  logic [31:0] bin_rdata;
  logic        bin_cancel;
  logic        avg_a_ce;
  logic        avg_a_we;
  logic [7:0]  avg_a_addr;
  logic [63:0] avg_a_wdata;
  logic [63:0] avg_a_rdata;
  logic        avg_b_ce;
  logic        avg_b_we;
  logic [7:0]  avg_b_addr;
  logic [63:0] avg_b_wdata;
  logic [63:0] avg_b_rdata;
  logic        avg_a_open;
  logic        avg_b_open;
  logic        adapt_access_next;
  logic        adapt_input_next;
  logic        bin_request_next;

  feq_avg u_avg (
    .clk           (clk_est),
    .rst           (est_rst),
    .avg_shift     (avg_shift),
    .restart_a     (avg_restart_a),
    .restart_b     (avg_restart_b),
    .power_valid   (power_valid),
    .power_input   (power_input),
    .power_bin     (power_bin),
    .power_value   (power_value),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .adapt_busy    (adapt_busy),
    .adapt_access  (adapt_access),
    .adapt_we      (adapt_we),
    .adapt_input   (adapt_input),
    .adapt_addr    (adapt_addr),
    .adapt_wdata   (adapt_wdata),
    .adapt_rdata   (adapt_rdata),
    .bin_request   (bin_request),
    .bin_cancel    (bin_cancel),
    .bin_view      (bin_view),
    .bin_addr      (bin_addr),
    .bin_done      (bin_done),
    .bin_rdata     (bin_rdata),
    .avg_a_ce      (avg_a_ce),
    .avg_a_we      (avg_a_we),
    .avg_a_addr    (avg_a_addr),
    .avg_a_wdata   (avg_a_wdata),
    .avg_a_rdata   (avg_a_rdata),
    .avg_b_ce      (avg_b_ce),
    .avg_b_we      (avg_b_we),
    .avg_b_addr    (avg_b_addr),
    .avg_b_wdata   (avg_b_wdata),
    .avg_b_rdata   (avg_b_rdata),
    .power_valid_next   (power_valid_next),
    .power_input_next   (power_input_next),
    .fft_clock_enable   (fft_clock_enable),
    .adapt_access_next  (adapt_access_next),
    .adapt_input_next   (adapt_input_next),
    .adapt_clock_enable (adapt_clock_enable),
    .bin_request_next   (bin_request_next),
    .gate_off           (gate_off),
    .avg_a_open         (avg_a_open),
    .avg_b_open         (avg_b_open)
  );

  feq_avg_ram u_avg_a (
    .clk         (clk_est),
    .clock_open  (avg_a_open),
    .ce          (avg_a_ce),
    .we          (avg_a_we),
    .addr        (avg_a_addr),
    .wdata       (avg_a_wdata),
    .rdata       (avg_a_rdata),
    .test_enable (scan_en)
  );

  feq_avg_ram u_avg_b (
    .clk         (clk_est),
    .clock_open  (avg_b_open),
    .ce          (avg_b_ce),
    .we          (avg_b_we),
    .addr        (avg_b_addr),
    .wdata       (avg_b_wdata),
    .rdata       (avg_b_rdata),
    .test_enable (scan_en)
  );

  // Adaptation engine
  logic                adapt_start;
  logic                adapt_select;
  logic [31:0]         target_power;
  logic [15:0]         band_mask;
  logic [2:0]          deadband_shift;
  logic                adapt_taps_we;
  logic [3:0]          adapt_taps_index;
  logic [11:0]         adapt_taps_data;

  feq_adapt #(.TAPS(TAPS)) u_adapt (
    .clk            (clk_adapt),
    .rst            (est_rst),
    .start          (adapt_start),
    .input_select   (adapt_select),
    .busy           (adapt_busy),
    .target_power   (target_power),
    .band_mask      (band_mask),
    .deadband_shift (deadband_shift),
    .avg_access     (adapt_access),
    .avg_we         (adapt_we),
    .avg_input      (adapt_input),
    .avg_access_next (adapt_access_next),
    .avg_input_next (adapt_input_next),
    .avg_addr       (adapt_addr),
    .avg_wdata      (adapt_wdata),
    .avg_rdata      (adapt_rdata),
    .taps_we        (adapt_taps_we),
    .taps_index     (adapt_taps_index),
    .taps_data      (adapt_taps_data)
  );

  // Control registers and loop schedule
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        reg_cancel;

  feq_est_ctrl #(.TAPS(TAPS)) u_est_ctrl (
    .clk                (clk_est),
    .rst                (est_rst),
    .reg_request        (reg_request),
    .reg_cancel         (reg_cancel),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .bypass_a           (bypass_a),
    .bypass_b           (bypass_b),
    .shadow_taps_a      (shadow_taps_a),
    .shadow_taps_b      (shadow_taps_b),
    .shadow_we_a        (shadow_we_a),
    .shadow_we_b        (shadow_we_b),
    .shadow_index       (shadow_index),
    .shadow_data        (shadow_data),
    .swap_request_a     (swap_request_a),
    .swap_request_b     (swap_request_b),
    .swap_pending_a     (swap_pending_a),
    .swap_pending_b     (swap_pending_b),
    .swap_done_a        (swap_done_a),
    .swap_done_b        (swap_done_b),
    .snap_request       (snap_request),
    .snap_done          (snap_done),
    .snap_valid         (snap_valid),
    .fft_clock_enable   (fft_clock_enable),
    .fft_start          (fft_start),
    .fft_input          (fft_input),
    .fft_busy           (fft_busy),
    .avg_shift          (avg_shift),
    .avg_restart_a      (avg_restart_a),
    .avg_restart_b      (avg_restart_b),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .bin_request        (bin_request),
    .bin_request_next   (bin_request_next),
    .bin_cancel         (bin_cancel),
    .bin_view           (bin_view),
    .bin_addr           (bin_addr),
    .bin_done           (bin_done),
    .bin_rdata          (bin_rdata),
    .adapt_clock_enable (adapt_clock_enable),
    .gate_off           (gate_off),
    .adapt_start        (adapt_start),
    .adapt_select       (adapt_select),
    .adapt_busy         (adapt_busy),
    .target_power       (target_power),
    .band_mask          (band_mask),
    .deadband_shift     (deadband_shift),
    .adapt_taps_we      (adapt_taps_we),
    .adapt_taps_index   (adapt_taps_index),
    .adapt_taps_data    (adapt_taps_data),
    .clip_count_a       (clip_count_a),
    .clip_count_b       (clip_count_b),
    .clip_toggle        (clip_toggle)
  );

  // APB slave and crossing to clk_est
  feq_apb u_apb (
    .pclk         (pclk_root),
    .p_rst        (p_rst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk_est      (clk_est),
    .est_rst      (est_rst),
    .reg_request  (reg_request),
    .reg_cancel   (reg_cancel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata)
  );

  // Check that each macro clock passes every edge in which its macro is enabled
  // Sampled on the ungated clock before the edge, the open bit is the value that the gate latched. The
  // averager clocks must pass every edge of the clk_est reset, from the second on, and of the clear too.
  logic [3:0] snap_we;
  logic [3:0] snap_write_open;

  assign snap_we = {snap_b1_we, snap_b0_we, snap_a1_we, snap_a0_we};
  assign snap_write_open = {snap_b1_open, snap_b0_open, snap_a1_open, snap_a0_open};

  for (genvar m = 0; m < 4; m++) begin : g_snap_gate_checks
    snap_write_clock_open : assert property (@(posedge clk_dsp_root) disable iff (dsp_rst !== 1'b0 || scan_en !== 1'b0)
      snap_we[m] |-> snap_write_open[m]);

    snap_read_clock_open : assert property (@(posedge clk_est) disable iff (est_rst !== 1'b0 || scan_en !== 1'b0)
      snap_re[m] |-> snap_read_open[m]);
  end

  avg_a_clock_open : assert property (@(posedge clk_est) disable iff (scan_en !== 1'b0)
    (est_rst && $past(est_rst)) || clear_start || clear_busy || avg_a_ce |-> avg_a_open);

  avg_b_clock_open : assert property (@(posedge clk_est) disable iff (scan_en !== 1'b0)
    (est_rst && $past(est_rst)) || clear_start || clear_busy || avg_b_ce |-> avg_b_open);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
