// Scan shift testbench

`timescale 1ns / 1ps

module feq_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [47:0] chan_a_data;
  logic [47:0] chan_b_data;
  logic        chan_a_swap;
  logic        chan_b_swap;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Shift mode: every register on scan_clk, every scan flop on its scan input
  feq dut (
    .clk_dsp     (1'b0),
    .rst_dsp_n   (1'b1),
    .conv_a_data (40'd0),
    .conv_b_data (40'd0),
    .chan_a_data (chan_a_data),
    .chan_b_data (chan_b_data),
    .chan_a_swap (chan_a_swap),
    .chan_b_swap (chan_b_swap),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  int length [CHAINS];
  int latches [CHAINS];
  bit invert [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest;
  int walk_start;
  int shifts;

  // Bit that chain k takes in at shift s: 0011 repeated, then a walking one
  // Each chain starts at its own phase and walks its one at its own shift, so swapped chains show.
  function automatic logic stimulus(int chain, int shift);
    if (shift < 0) begin
      return 1'bx;
    end
    if (shift < walk_start) begin
      return ((shift + chain) % 4) >= 2;
    end
    return shift == walk_start + 4 + chain;
  endfunction

  // Read each chain's flops, lockup latches and polarity
  initial begin
    string file;
    int handle;
    int count;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "SCAN no +chains=FILE given");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN cannot open %s", file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(handle, "%d %d %d\n", length[chain], latches[chain], invert[chain]);
      if (count != 3) begin
        $fatal(1, "SCAN %s holds no line for chain %0d", file, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_known[chain] = -1;
    end
    $fclose(handle);
    walk_start = longest + 8;
    shifts = walk_start + longest + CHAINS + 8;
    $display("SCAN %0d chains, the longest %0d flops, %0d shifts", CHAINS, longest, shifts);
  end

  // Drive after each falling edge and check what the last rising edge brought out
  initial begin
    #(PERIOD / 100);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, shift);
        scan_in[chain] = stimulus(chain, shift);
      end
      if (shift % 200 == 0) begin
        $display("SCAN shift %0d of %0d", shift, shifts);
      end
    end
    report();
    $finish;
  end

  // Unknown until exactly the chain's length, then the stimulus delayed by that length
  task automatic check(int chain, int shift);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(seen)) begin
      first_known[chain] = shift;
      $display("SCAN chain %0d: first known bit after %0d shifts, %0d flops", chain, shift, length[chain]);
    end
    expected = stimulus(chain, shift - length[chain]);
    if (!$isunknown(expected)) begin
      expected = expected ^ invert[chain];
    end
    checked[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3) begin
        $display("SCAN chain %0d: after %0d shifts scan_out is %b, %b expected", chain, shift, seen, expected);
      end
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || first_known[chain] != length[chain]) begin
        failed++;
      end
      $display("SCAN chain %0d: %0d flops, %0d lockup latches, first bit after %0d shifts, %0d of %0d shifts wrong, %s",
               chain, length[chain], latches[chain], first_known[chain], mismatches[chain], checked[chain],
               mismatches[chain] == 0 && first_known[chain] == length[chain] ? "PASS" : "FAIL");
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
  endtask

endmodule
