// FFT outputs as the design reads them

module feq_fft_observed (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        input_select,
  output logic        busy,
  output logic        snap_re,
  output logic [5:0]  snap_raddr,
  input  logic [63:0] snap_a0_rdata,
  input  logic [63:0] snap_a1_rdata,
  input  logic [63:0] snap_b0_rdata,
  input  logic [63:0] snap_b1_rdata,
  output logic        ram0_ce,
  output logic        ram0_we,
  output logic [7:0]  ram0_addr,
  output logic [31:0] ram0_wdata,
  input  logic [31:0] ram0_rdata,
  output logic        ram1_ce,
  output logic        ram1_we,
  output logic [7:0]  ram1_addr,
  output logic [31:0] ram1_wdata,
  input  logic [31:0] ram1_rdata,
  output logic        power_valid,
  output logic        power_input,
  output logic [7:0]  power_bin,
  output logic [31:0] power_value
);

  logic [5:0]  fft_snap_raddr;
  logic [7:0]  fft_ram0_addr;
  logic [31:0] fft_ram0_wdata;
  logic [7:0]  fft_ram1_addr;
  logic [31:0] fft_ram1_wdata;
  logic        fft_power_input;
  logic [7:0]  fft_power_bin;
  logic [31:0] fft_power_value;

  feq_fft u_fft (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .input_select  (input_select),
    .busy          (busy),
    .snap_re       (snap_re),
    .snap_raddr    (fft_snap_raddr),
    .snap_a0_rdata (snap_a0_rdata),
    .snap_a1_rdata (snap_a1_rdata),
    .snap_b0_rdata (snap_b0_rdata),
    .snap_b1_rdata (snap_b1_rdata),
    .ram0_ce       (ram0_ce),
    .ram0_we       (ram0_we),
    .ram0_addr     (fft_ram0_addr),
    .ram0_wdata    (fft_ram0_wdata),
    .ram0_rdata    (ram0_rdata),
    .ram1_ce       (ram1_ce),
    .ram1_we       (ram1_we),
    .ram1_addr     (fft_ram1_addr),
    .ram1_wdata    (fft_ram1_wdata),
    .ram1_rdata    (ram1_rdata),
    .power_valid   (power_valid),
    .power_input   (fft_power_input),
    .power_bin     (fft_power_bin),
    .power_value   (fft_power_value)
  );

  // Show addresses and data only with their enables
  // A macro ignores its address while disabled and its write data while not written, and the averager takes
  // the power fields only with power_valid, so these are the values that reach anything else in feq.
  assign snap_raddr = snap_re ? fft_snap_raddr : 6'd0;
  assign ram0_addr = ram0_ce ? fft_ram0_addr : 8'd0;
  assign ram0_wdata = ram0_we ? fft_ram0_wdata : 32'd0;
  assign ram1_addr = ram1_ce ? fft_ram1_addr : 8'd0;
  assign ram1_wdata = ram1_we ? fft_ram1_wdata : 32'd0;
  assign power_input = power_valid ? fft_power_input : 1'b0;
  assign power_bin = power_valid ? fft_power_bin : 8'd0;
  assign power_value = power_valid ? fft_power_value : 32'd0;

endmodule
