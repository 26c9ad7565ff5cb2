// Testbench with macro clock gates held open

module feq_gates_open_tb;

  // Group 1: snapshot writes, 2: snapshot reads, 3: averagers
  localparam int GROUP = `GATES_OPEN_GROUP;

  feq_tb bench ();

  // Hold the group's enables at 1
  initial begin
    case (GROUP)
      1: begin
        force bench.dut.u_snap_a0.u_write_cg.enable = 1'b1;
        force bench.dut.u_snap_a1.u_write_cg.enable = 1'b1;
        force bench.dut.u_snap_b0.u_write_cg.enable = 1'b1;
        force bench.dut.u_snap_b1.u_write_cg.enable = 1'b1;
      end
      2: begin
        force bench.dut.u_snap_a0.u_read_cg.enable = 1'b1;
        force bench.dut.u_snap_a1.u_read_cg.enable = 1'b1;
        force bench.dut.u_snap_b0.u_read_cg.enable = 1'b1;
        force bench.dut.u_snap_b1.u_read_cg.enable = 1'b1;
      end
      3: begin
        force bench.dut.u_avg_a.u_cg.enable = 1'b1;
        force bench.dut.u_avg_b.u_cg.enable = 1'b1;
      end
      default: $fatal(1, "GATES_OPEN_GROUP is %0d, expected 1, 2 or 3", GROUP);
    endcase
  end

  // Collect the clocks of every gate
  logic [9:0] source_clock;
  logic [9:0] gated_clock;
  logic [9:0] held;

  assign source_clock = {bench.dut.u_avg_b.u_cg.clk, bench.dut.u_avg_a.u_cg.clk,
                         bench.dut.u_snap_b1.u_read_cg.clk, bench.dut.u_snap_b0.u_read_cg.clk,
                         bench.dut.u_snap_a1.u_read_cg.clk, bench.dut.u_snap_a0.u_read_cg.clk,
                         bench.dut.u_snap_b1.u_write_cg.clk, bench.dut.u_snap_b0.u_write_cg.clk,
                         bench.dut.u_snap_a1.u_write_cg.clk, bench.dut.u_snap_a0.u_write_cg.clk};
  assign gated_clock = {bench.dut.u_avg_b.u_cg.gated_clk, bench.dut.u_avg_a.u_cg.gated_clk,
                        bench.dut.u_snap_b1.u_read_cg.gated_clk, bench.dut.u_snap_b0.u_read_cg.gated_clk,
                        bench.dut.u_snap_a1.u_read_cg.gated_clk, bench.dut.u_snap_a0.u_read_cg.gated_clk,
                        bench.dut.u_snap_b1.u_write_cg.gated_clk, bench.dut.u_snap_b0.u_write_cg.gated_clk,
                        bench.dut.u_snap_a1.u_write_cg.gated_clk, bench.dut.u_snap_a0.u_write_cg.gated_clk};
  assign held = GROUP == 1 ? 10'b00_0000_1111 : GROUP == 2 ? 10'b00_1111_0000 : 10'b11_0000_0000;

  // Check that every held gate passes every edge
  // Only rises to a known 1 are counted, since clk_est is unknown until the divider is cleared at the end of
  // reset, and the first two are skipped, because the gate's latch holds an unknown enable until its clock
  // has been low once. A failure prints a line that the bench and the comparison with the gated run both refuse.
  for (genvar g = 0; g < 10; g++) begin : g_held
    int edges = 0;
    bit reported = 1'b0;

    always @(posedge source_clock[g]) begin
      if (held[g] && source_clock[g] === 1'b1) begin
        edges++;
        #1ps;
        if (edges > 2 && gated_clock[g] !== 1'b1 && !reported) begin
          $display("BENCH FAIL [gates open] %0.3f ns: gate %0d of group %0d did not pass clock edge %0d", $realtime - 0.001,
                   g, GROUP, edges);
          reported = 1'b1;
        end
      end
    end
  end

endmodule
