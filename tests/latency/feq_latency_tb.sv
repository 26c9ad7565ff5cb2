// Pin-to-pin latency testbench

`timescale 1ns/1ps

module feq_latency_tb;

  parameter int TAPS = 7;

  localparam realtime DSP_HALF_PERIOD = 0.4445ns;
  localparam realtime APB_HALF_PERIOD = 5ns;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [31:0] CTRL_RESET = 32'h0003_0420;
  localparam logic [31:0] CTRL_BYPASS_BOTH = 32'h0000_000C;
  localparam int TIMEOUT_CYCLES = 40;

  // Ports
  logic        clk_dsp = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic [39:0] conv_a_data = '0;
  logic [39:0] conv_b_data = '0;
  logic [47:0] chan_a_data;
  logic [47:0] chan_b_data;
  logic        chan_a_swap;
  logic        chan_b_swap;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  feq #(.TAPS(TAPS)) dut (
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

  always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;
  always #(APB_HALF_PERIOD) pclk = ~pclk;

  // Count clk_dsp edges; at a falling edge the count is settled
  int edge_count = 0;
  always @(posedge clk_dsp) edge_count <= edge_count + 1;

  int errors = 0;
  int measured = 0;

  function automatic logic signed [11:0] output_sample(input logic [47:0] data, input int slot);
    return data[12*slot +: 12];
  endfunction

  // Write one register over APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      $display("ERROR write of 0x%08h to 0x%03h refused", data, address);
      errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // Find the one output sample of an impulse and return its index
  task automatic find_sample(input string name, input logic [47:0] data, input int expected, inout int found);
    for (int slot = 0; slot < 4; slot++) begin
      if ($isunknown(output_sample(data, slot))) begin
        $display("ERROR %s: sample %0d after edge %0d is unknown", name, slot, edge_count);
        errors++;
      end else if (output_sample(data, slot) != 0) begin
        if (found >= 0 || output_sample(data, slot) != expected) begin
          $display("ERROR %s: sample %0d after edge %0d is %0d, one sample of %0d expected",
                   name, slot, edge_count, output_sample(data, slot), expected);
          errors++;
        end
        // The channelizer takes this cycle's samples at the next edge
        found = 4 * (edge_count + 1) + slot;
      end
    end
  endtask

  // Send one impulse on both inputs and time it to each output
  task automatic measure(input string path, input int slot, input int amplitude);
    int sent_sample;
    int found_a = -1;
    int found_b = -1;

    @(negedge clk_dsp);
    conv_a_data[10*slot +: 10] = 10'(amplitude);
    conv_b_data[10*slot +: 10] = 10'(-amplitude);
    sent_sample = 4 * (edge_count + 1) + slot;
    @(negedge clk_dsp);
    conv_a_data = '0;
    conv_b_data = '0;

    repeat (TIMEOUT_CYCLES) begin
      find_sample({path, " A"}, chan_a_data, 2 * amplitude, found_a);
      find_sample({path, " B"}, chan_b_data, -2 * amplitude, found_b);
      @(negedge clk_dsp);
    end

    if (found_a < 0 || found_b < 0) begin
      $display("ERROR %s slot %0d: impulse did not reach the outputs within %0d cycles", path, slot, TIMEOUT_CYCLES);
      errors++;
    end else begin
      $display("LATENCY %s A %0d %0d", path, slot, found_a - sent_sample);
      $display("LATENCY %s B %0d %0d", path, slot, found_b - sent_sample);
      measured += 2;
    end
  endtask

  initial begin
    $display("latency: TAPS=%0d, reset", TAPS);

    // Hold both resets with the clocks running
    // The design's assertions are off until then, since the clk_est reset is unknown before the first clk_dsp edge.
    $assertoff(0, dut);
    repeat (20) @(posedge clk_dsp);
    rst_dsp_n <= 1'b1;
    repeat (8) @(posedge pclk);
    presetn <= 1'b1;
    $asserton(0, dut);
    repeat (64) @(posedge clk_dsp);

    // Filter with the identity taps of reset
    $display("latency: filtered path, identity taps");
    for (int slot = 0; slot < 4; slot++) begin
      measure("filtered", slot, 101 + slot);
    end

    // Bypass both inputs
    $display("latency: bypass");
    apb_write(ADDR_CTRL, CTRL_RESET | CTRL_BYPASS_BOTH);
    repeat (16) @(posedge clk_dsp);
    for (int slot = 0; slot < 4; slot++) begin
      measure("bypass", slot, 111 + slot);
    end

    $display("latency: %0d measurements, %0d errors", measured, errors);
    if (errors != 0) begin
      $error("latency: %0d errors", errors);
    end
    $finish;
  end

endmodule
