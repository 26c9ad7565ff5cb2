// Scan shift testbench

`timescale 1ns / 1ps

module feq_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int PORTS = 16;
  localparam int MOST_ELEMENTS = 1024;
  localparam int MOST_SHIFTS = 4096;

  // Inputs stay unknown unless the description's setup holds them
  logic        clk_dsp = 1'bx;
  logic        rst_dsp_n = 1'bx;
  logic [39:0] conv_a_data = 'x;
  logic [39:0] conv_b_data = 'x;
  logic        pclk = 1'bx;
  logic        presetn = 1'bx;
  logic        apb_psel = 1'bx;
  logic        apb_penable = 1'bx;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic        scan_clk = 1'bx;
  logic        scan_mode = 1'bx;
  logic        scan_en = 1'bx;
  logic [15:0] scan_in = 'x;
  logic        shift_clock = 1'b0;

  logic [47:0] chan_a_data;
  logic [47:0] chan_b_data;
  logic        chan_a_swap;
  logic        chan_b_swap;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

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
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chains, setup and element pins, as generated from the description
  feq_scan_description description ();

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  bit stream [PORTS][MOST_SHIFTS];
  int delay [PORTS][MOST_ELEMENTS];
  bit polarity [PORTS][MOST_ELEMENTS];
  bit chain_polarity [PORTS];
  int first_known [PORTS];
  int output_wrong [PORTS];
  int output_checked [PORTS];
  int element_wrong [PORTS];
  int element_checked [PORTS];
  int chains;
  int longest;
  int shifts;

  // Clock gates of the FFT and the adaptation engine, which shift must open whatever GATE_OFF holds
  localparam int GATES = 2;
  localparam string GATE_NAME [GATES] = '{"u_fft_cg", "u_adapt_cg"};

  wire [GATES-1:0] gated_clock = {dut.\u_adapt_cg.u_icg .GCLK, dut.\u_fft_cg.u_icg .GCLK};
  wire [GATES-1:0] gate_enable = {dut.\u_adapt_cg.u_icg .ENA, dut.\u_fft_cg.u_icg .ENA};

  int gate_rises [GATES];
  logic [GATES-1:0] gate_high;
  logic gate_off_before;
  logic [GATES-1:0] enable_before;
  int gate_edges [GATES];
  int gate_missed [GATES];
  int gate_off_edges [GATES][2];
  int enable_low_edges [GATES];
  int enable_wrong [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gated_clock[gate]) begin
      gate_rises[gate]++;
    end
  end

  // Sample each gated clock in the middle of the high phase of scan_clk
  always @(posedge shift_clock) begin
    #(PERIOD / 4);
    gate_high = gated_clock;
  end

  // Derive each element's delay and polarity from the description
  // An element's output holds the bit that entered its chain delay shifts ago, complemented where its polarity
  // is 1. A lockup latch adds no shift, since it passes its flop's bit on in the low phase of scan_clk.
  task automatic read_description();
    bit used_input [PORTS];
    bit used_output [PORTS];
    chains = description.CHAINS;
    if (chains > PORTS || description.ELEMENTS > MOST_ELEMENTS) begin
      $fatal(1, "SCAN %0d chains of up to %0d elements are more than the testbench holds", chains,
             description.ELEMENTS);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int flops;
      bit inverted;
      int input_port;
      int output_port;
      input_port = description.input_port[chain];
      output_port = description.output_port[chain];
      if (input_port >= PORTS || output_port >= PORTS || used_input[input_port] || used_output[output_port]) begin
        $fatal(1, "SCAN chain %0d: ports scan_in[%0d] and scan_out[%0d] are out of range or taken twice",
               chain, input_port, output_port);
      end
      used_input[input_port] = 1'b1;
      used_output[output_port] = 1'b1;
      flops = 0;
      inverted = 1'b0;
      for (int position = 0; position < description.elements[chain]; position++) begin
        flops += description.is_flop[chain][position];
        inverted ^= description.invert[chain][position];
        delay[chain][position] = flops;
        polarity[chain][position] = inverted;
      end
      chain_polarity[chain] = inverted ^ description.output_invert[chain];
      longest = description.length[chain] > longest ? description.length[chain] : longest;
      first_known[chain] = -1;
    end
    shifts = 2 * longest + 32;
    if (shifts >= MOST_SHIFTS) begin
      $fatal(1, "SCAN %0d shifts are more than the testbench holds", shifts);
    end
  endtask

  // Draw each chain's bits from a maximal-length sequence of period 1023, each chain at its own phase
  // Two elements of one chain at different delays then differ within ten shifts, so a swap shows, and
  // chains with exchanged ports see each other's phase.
  task automatic draw_stream();
    for (int chain = 0; chain < chains; chain++) begin
      logic [9:0] state;
      state = 10'(chain * 61 + 1);
      for (int shift = 0; shift < MOST_SHIFTS; shift++) begin
        stream[chain][shift] = state[0];
        state = {state[0] ^ state[3], state[9:1]};
      end
    end
  endtask

  // Bit that has passed delay shifts of a chain after a given number of shifts
  function automatic logic expected_bit(int chain, int shift, int passed, bit inverted);
    if (shift - passed < 0) begin
      return 1'bx;
    end
    return stream[chain][shift - passed] ^ inverted;
  endfunction

  // Compare scan_out with the input stream delayed by the chain's length
  task automatic check_output(int chain, int shift);
    logic expected;
    logic seen;
    seen = scan_out[description.output_port[chain]];
    if (first_known[chain] < 0 && !$isunknown(seen)) begin
      first_known[chain] = shift;
      $display("SCAN chain %0d: first known bit after %0d shifts, %0d flops described", chain, shift,
               description.length[chain]);
    end
    expected = expected_bit(chain, shift, description.length[chain], chain_polarity[chain]);
    output_checked[chain]++;
    if (seen !== expected) begin
      output_wrong[chain]++;
      if (output_wrong[chain] <= 3) begin
        $display("SCAN chain %0d: after %0d shifts scan_out[%0d] is %b, %b expected", chain, shift,
                 description.output_port[chain], seen, expected);
      end
    end
  endtask

  // Compare each element's output pin, and its data pin, with the bits that the description puts there
  // A flop's data pin holds the bit of the next shift, a lockup latch's the bit that it passes now.
  task automatic check_elements(int chain, int shift);
    for (int position = 0; position < description.elements[chain]; position++) begin
      logic expected;
      logic seen;
      int passed;
      passed = delay[chain][position];
      expected = expected_bit(chain, shift, passed, polarity[chain][position]);
      seen = description.output_value(chain, position);
      if (!$isunknown(expected)) begin
        element_checked[chain]++;
        if (seen !== expected) begin
          report_element(chain, position, shift, "output", seen, expected);
        end
      end
      if (description.is_flop[chain][position]) begin
        passed--;
      end
      expected = expected_bit(chain, shift, passed,
                              polarity[chain][position] ^ description.output_pin_inverts[chain][position]);
      seen = description.data_value(chain, position);
      if (!$isunknown(expected)) begin
        element_checked[chain]++;
        if (seen !== expected) begin
          report_element(chain, position, shift, "data", seen, expected);
        end
      end
    end
  endtask

  task automatic report_element(int chain, int position, int shift, string pin, logic seen, logic expected);
    element_wrong[chain]++;
    if (element_wrong[chain] <= 3) begin
      $display("SCAN chain %0d: after %0d shifts the %s pin of %0d %s is %b, %b expected", chain, shift, pin,
               position, description.name[chain][position], seen, expected);
    end
  endtask

  // Take the GATE_OFF value and the enables that each gate latches for the next edge
  task automatic sample_gates();
    gate_off_before = description.gate_off;
    enable_before = gate_enable;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_rises[gate] = 0;
    end
  endtask

  // Check that each gated clock passed the last edge of scan_clk, exactly once
  // A pulse counts with GATE_OFF at the value that the gate's latch saw before the edge. Where GATE_OFF was 1,
  // the enable must have been 1 too, which shows that the register found is the one behind both gates. A gate
  // passes only if some edges came with GATE_OFF at 0, some at 1 and some with the enable low, where the test
  // enable alone opened it.
  task automatic check_gates(int shift);
    for (int gate = 0; gate < GATES; gate++) begin
      bit passed;
      passed = gate_rises[gate] == 1 && gate_high[gate] === 1'b1 && gated_clock[gate] === 1'b0;
      gate_edges[gate]++;
      if (!passed) begin
        gate_missed[gate]++;
        if (gate_missed[gate] <= 3) begin
          $display("SCAN gate %s: edge %0d passed %0d times, high phase %b, low phase %b, GATE_OFF %b, enable %b",
                   GATE_NAME[gate], shift, gate_rises[gate], gate_high[gate], gated_clock[gate], gate_off_before,
                   enable_before[gate]);
        end
      end else if (!$isunknown(gate_off_before)) begin
        gate_off_edges[gate][gate_off_before]++;
      end
      if (enable_before[gate] === 1'b0) begin
        enable_low_edges[gate]++;
      end
      if (gate_off_before === 1'b1 && enable_before[gate] !== 1'b1) begin
        enable_wrong[gate]++;
      end
    end
    sample_gates();
  endtask

  // Drive in the low phase of scan_clk, then check what the last rising edge brought
  initial begin
    #(PERIOD / 100);
    read_description();
    draw_stream();
    $display("SCAN %0d chains, the longest %0d flops, %0d shifts", chains, longest, shifts);
    for (int chain = 0; chain < chains; chain++) begin
      scan_in[description.input_port[chain]] = stream[chain][0];
    end
    if (description.GATE_OFF_CHAIN >= 0) begin
      $display("SCAN GATE_OFF is %s, position %0d of chain %0d", description.GATE_OFF_NAME,
               description.GATE_OFF_POSITION, description.GATE_OFF_CHAIN);
    end else begin
      $display("SCAN GATE_OFF is on no chain, so shift cannot load it");
    end
    sample_gates();
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[description.input_port[chain]] = stream[chain][shift];
      end
      #(PERIOD / 10);
      for (int chain = 0; chain < chains; chain++) begin
        check_output(chain, shift);
        check_elements(chain, shift);
      end
      check_gates(shift);
      if (shift % 200 == 0) begin
        $display("SCAN shift %0d of %0d", shift, shifts);
      end
    end
    report();
    $finish;
  end

  task automatic report();
    int failed;
    int gates_failed;
    bit passed;
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      passed = output_wrong[chain] == 0 && element_wrong[chain] == 0 && first_known[chain] == description.length[chain];
      failed += !passed;
      $display("SCAN chain %0d (scan_in[%0d] to scan_out[%0d]): %0d flops, %0d lockup latches, first bit after %0d shifts, %0d of %0d scan_out bits and %0d of %0d element pins wrong, %s",
               chain, description.input_port[chain], description.output_port[chain], description.length[chain],
               description.lockups[chain], first_known[chain], output_wrong[chain], output_checked[chain],
               element_wrong[chain], element_checked[chain], passed ? "PASS" : "FAIL");
    end
    gates_failed = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      passed = description.GATE_OFF_CHAIN >= 0 && gate_missed[gate] == 0 && gate_off_edges[gate][0] > 0 &&
               gate_off_edges[gate][1] > 0 && enable_low_edges[gate] > 0 && enable_wrong[gate] == 0;
      gates_failed += !passed;
      $display("SCAN gate %s: %0d of %0d edges of scan_clk passed, %0d with GATE_OFF at 0 and %0d at 1, %0d with the enable low, %0d with GATE_OFF at 1 and the enable not 1, %s",
               GATE_NAME[gate], gate_edges[gate] - gate_missed[gate], gate_edges[gate], gate_off_edges[gate][0],
               gate_off_edges[gate][1], enable_low_edges[gate], enable_wrong[gate], passed ? "PASS" : "FAIL");
    end
    if (failed > 0 || gates_failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains, %0d of %0d clock gates", failed, chains, gates_failed, GATES);
    end else begin
      $display("SCAN PASS: %0d chains, %0d clock gates", chains, GATES);
    end
  endtask

endmodule
