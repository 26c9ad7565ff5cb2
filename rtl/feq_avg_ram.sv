// Average and gain memory, 256 x 64, gated clock

module feq_avg_ram (
  input  logic        clk,
  input  logic        clock_open,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic ram_clk;

  feq_clock_gate u_cg (
    .clk         (clk),
    .enable      (clock_open),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
