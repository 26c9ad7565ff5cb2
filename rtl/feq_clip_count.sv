// Output clip counter

module feq_clip_count (
  input  logic        clk,
  input  logic        rst,
  input  logic        clip,
  input  logic        subtract_toggle,
  input  logic [15:0] subtract_value,
  output logic [15:0] count
);

  // Add with a parallel-prefix carry
  // The count's loop must close in one clk_dsp cycle, so the carry takes log2 levels and never ripples.
  function automatic logic [17:0] prefix_add(logic [17:0] a, logic [17:0] b, logic carry_in);
    logic [17:0] half_sum;
    logic [17:0] carry;
    logic [17:0] pass;
    logic [17:0] sum;
    half_sum = a ^ b;
    carry = a & b;
    pass = half_sum;
    carry[0] = carry[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 18; span = span * 2) begin
      for (int bit_index = 17; bit_index >= span; bit_index--) begin
        carry[bit_index] = carry[bit_index] | (pass[bit_index] & carry[bit_index-span]);
        pass[bit_index] = pass[bit_index] & pass[bit_index-span];
      end
    end
    sum[0] = half_sum[0] ^ carry_in;
    for (int bit_index = 1; bit_index < 18; bit_index++) begin
      sum[bit_index] = half_sum[bit_index] ^ carry[bit_index-1];
    end
    return sum;
  endfunction

  // Take the value on the edge that sees a new toggle, and subtract it on the next
  // The toggle and the value come from clk_est as timed synchronous paths, and are registered here first so
  // that the count's own loop stays within clk_dsp. The value is kept negated.
  logic        toggle_seen;
  logic        load;
  logic        take;
  logic [17:0] negated;
  logic [16:0] minus_value;

  assign load = subtract_toggle ^ toggle_seen;
  assign negated = prefix_add({2'b11, ~subtract_value}, 18'd0, 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      take <= 1'b0;
    end else begin
      toggle_seen <= subtract_toggle;
      take <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      minus_value <= negated[16:0];
    end
  end

  // Add the clip and subtract the value, held between 0 and 0xFFFF
  logic [17:0] addend;
  logic [17:0] total;

  assign addend = take ? {minus_value[16], minus_value} : 18'd0;
  assign total = prefix_add({2'b00, count}, addend, clip);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 16'd0;
    end else if (total[17]) begin
      count <= 16'd0;
    end else if (total[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= total[15:0];
    end
  end

  // Check that the value is held until it is taken
  // The value is the register file's write data, which no access can replace within the clk_dsp cycle
  // after the toggle.
  value_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    load |-> $stable(subtract_value));

endmodule
