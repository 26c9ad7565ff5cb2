// Clock head and resets

module feq_clocks (
  input  logic clk_dsp,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_dsp_n,
  input  logic presetn,
  output logic clk_dsp_root,
  output logic clk_est,
  output logic pclk_root,
  output logic dsp_rst,
  output logic est_rst,
  output logic p_rst
);

  // Scan clock muxes
  feq_clock_mux u_dsp_mux (
    .clk0    (clk_dsp),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_dsp_root)
  );

  feq_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_root)
  );

  // Reset synchronizers
  feq_reset_sync u_dsp_rst_sync (
    .clk     (clk_dsp_root),
    .reset_n (rst_dsp_n),
    .rst     (dsp_rst)
  );

  feq_reset_sync u_p_rst_sync (
    .clk     (pclk_root),
    .reset_n (presetn),
    .rst     (p_rst)
  );

  // Divider phase
  logic dsp_rst_delayed;
  logic divider_clear;
  logic divider_phase;

  always_ff @(posedge clk_dsp_root) begin
    dsp_rst_delayed <= dsp_rst;
  end

  assign divider_clear = dsp_rst_delayed & ~dsp_rst;

  // The toggle runs through reset and is cleared once at reset exit, so clk_est never stops
  always_ff @(posedge clk_dsp_root) begin
    if (divider_clear) begin
      divider_phase <= 1'b0;
    end else begin
      divider_phase <= ~divider_phase;
    end
  end

  // Divide by two with a gate on the root
  feq_clock_gate u_est_cg (
    .clk         (clk_dsp_root),
    .enable      (divider_phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_est)
  );

  // Hold clk_est reset for four clk_est cycles after the clear
  logic [3:0] est_rst_count;

  always_ff @(posedge clk_dsp_root) begin
    if (dsp_rst) begin
      est_rst_count <= 4'd0;
    end else if (est_rst_count != 4'd9) begin
      est_rst_count <= est_rst_count + 4'd1;
    end
  end

  // Release only on a known, complete count, so an unknown reset at power-up keeps clk_est in reset
  always_ff @(posedge clk_dsp_root) begin
    if (!dsp_rst && est_rst_count == 4'd9) begin
      est_rst <= 1'b0;
    end else begin
      est_rst <= 1'b1;
    end
  end

endmodule
