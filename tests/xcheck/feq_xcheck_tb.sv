// Four-state power-on check

`timescale 1ns/1ps

module feq_xcheck_tb;

  logic        clk_dsp = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_dsp_n;
  logic        presetn;
  logic [39:0] conv_a_data;
  logic [39:0] conv_b_data;
  logic [47:0] chan_a_data;
  logic [47:0] chan_b_data;
  logic        chan_a_swap;
  logic        chan_b_swap;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  int          errors = 0;
  int          skip_reset = 0;

  feq dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .conv_a_data (conv_a_data),
    .conv_b_data (conv_b_data),
    .chan_a_data (chan_a_data),
    .chan_b_data (chan_b_data),
    .chan_a_swap (chan_a_swap),
    .chan_b_swap (chan_b_swap),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  always #0.4445 clk_dsp = ~clk_dsp;
  always #5 pclk = ~pclk;

  // Check every output for unknown bits
  task automatic check_outputs(input string when);
    if ($isunknown({chan_a_swap, chan_b_swap, apb_pready, apb_pslverr})) begin
      errors++;
      $display("XCHECK: unknown control output %s: swap %b %b, pready %b, pslverr %b",
               when, chan_a_swap, chan_b_swap, apb_pready, apb_pslverr);
    end
    if ($isunknown({chan_a_data, chan_b_data, apb_prdata, scan_out})) begin
      errors++;
      $display("XCHECK: unknown data output %s", when);
    end
  endtask

  // Read one register through APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] value;

  // Stop a run that hangs
  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog at %0t", $time);
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("skip_reset=%d", skip_reset));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    conv_a_data = '0;
    conv_b_data = '0;

    // Hold both resets from time 0, with every register unknown
    if (skip_reset != 0) begin
      $display("XCHECK: resets left high from time 0 (a start that must fail)");
      rst_dsp_n = 1'b1;
      presetn = 1'b1;
    end else begin
      rst_dsp_n = 1'b0;
      presetn = 1'b0;
    end
    repeat (20) @(posedge clk_dsp);
    repeat (5) @(posedge pclk);
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    $display("XCHECK: resets released at %0t", $time);

    // Let the clk_est reset and the filters flush
    repeat (40) @(posedge clk_dsp);
    check_outputs("after reset");

    // Read the identifier and the status
    apb_read(12'h000, value);
    $display("XCHECK: ID reads %h", value);
    if (value !== 32'h46455131) begin
      errors++;
      $display("XCHECK: ID should read 46455131");
    end
    apb_read(12'h008, value);
    $display("XCHECK: STATUS reads %h", value);
    if ($isunknown(value)) begin
      errors++;
      $display("XCHECK: STATUS has unknown bits");
    end

    // Run traffic and watch every cycle
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk_dsp);
      conv_a_data = {$urandom, $urandom};
      conv_b_data = {$urandom, $urandom};
      check_outputs($sformatf("in cycle %0d", cycle));
      if (errors > 10) break;
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
      $fatal(1, "unknown outputs after reset");
    end
    $finish;
  end

endmodule
