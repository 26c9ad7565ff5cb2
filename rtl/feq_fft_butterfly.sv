// Radix-2 FFT butterfly

module feq_fft_butterfly (
  input  logic        clk,
  input  logic        second,
  input  logic [8:0]  twiddle_index,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  // The two words of a pair arrive on consecutive cycles, the second flagged
  // by second. The sum leaves 3 cycles after the second word and the rotated
  // difference 4 cycles after it. Each complex product takes two cycles on two
  // multipliers, real part first.

  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;
  logic [31:0]        u_delayed;

  assign in_re = in_data[15:0];
  assign in_im = in_data[31:16];

  // Hold the first word
  always_ff @(posedge clk) begin
    if (!second) begin
      hold_re <= in_re;
      hold_im <= in_im;
    end
  end

  // Sum and difference, halved
  assign sum_re = 16'((17'(hold_re) + 17'(in_re)) >>> 1);
  assign sum_im = 16'((17'(hold_im) + 17'(in_im)) >>> 1);
  assign difference_re = 16'((17'(hold_re) - 17'(in_re)) >>> 1);
  assign difference_im = 16'((17'(hold_im) - 17'(in_im)) >>> 1);

  always_ff @(posedge clk) begin
    if (second) begin
      u_re <= sum_re;
      u_im <= sum_im;
      t_re <= difference_re;
      t_im <= difference_im;
    end
  end

  // Look up C[k] with the first word and C[k+384] = S[k] with the second
  logic [8:0]         rom_index;
  logic signed [15:0] rom_value;
  logic signed [15:0] cos_first;

  assign rom_index = {twiddle_index[8:7] + {second, second}, twiddle_index[6:0]};

  feq_cos_rom u_rom (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge clk) begin
    cos_first <= rom_value;
  end

  // Phase flags
  logic real_products;
  logic real_round;
  logic real_ready;

  always_ff @(posedge clk) begin
    real_products <= second;
    real_round <= real_products;
    real_ready <= real_round;
  end

  // Present (C, S) for the real part, then (-S, C) for the imaginary part
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;

  always_ff @(posedge clk) begin
    if (second) begin
      factor_a <= cos_first;
      factor_b <= rom_value;
    end else if (real_products) begin
      factor_a <= -factor_b;
      factor_b <= factor_a;
    end
  end

  // Multiply
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  always_ff @(posedge clk) begin
    product_a <= t_re * factor_a;
    product_b <= t_im * factor_b;
  end

  // Add and round
  logic signed [32:0] combined;
  logic signed [15:0] rounded;
  logic signed [15:0] v_part;
  logic signed [15:0] v_re;

  assign combined = 33'(product_a) + 33'(product_b);
  assign rounded = 16'((combined + 33'sd16384) >>> 15);

  // Saturation to 16 bits is left out because it can never act. The inputs are
  // 12-bit samples times 8, at most 23171 in magnitude, and each rank adds at
  // most 1.42 to that bound, so no part ever exceeds 23183.
  always_ff @(posedge clk) begin
    v_part <= rounded;
  end

  always_ff @(posedge clk) begin
    if (real_ready) begin
      v_re <= v_part;
    end
  end

  // Delay the sum to leave one cycle ahead of the product
  always_ff @(posedge clk) begin
    if (real_round) begin
      u_delayed <= {u_im, u_re};
    end
  end

  // Sum, then rotated difference
  assign out_data = real_ready ? u_delayed : {v_part, v_re};

endmodule
