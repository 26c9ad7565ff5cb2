// Snapshot memory, 64 x 64, two gated clocks

module feq_snap_ram (
  input  logic        wclk,
  input  logic        write_open,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        read_open,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_enable
);

  logic write_clk;
  logic read_clk;

  feq_clock_gate u_write_cg (
    .clk         (wclk),
    .enable      (write_open),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  feq_clock_gate u_read_cg (
    .clk         (rclk),
    .enable      (read_open),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
