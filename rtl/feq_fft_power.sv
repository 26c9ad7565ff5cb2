// Real-input split and bin power

module feq_fft_power (
  input  logic        clk,
  input  logic        second,
  input  logic [7:0]  bin,
  input  logic [31:0] in_data,
  output logic [31:0] power
);

  // F[k] arrives first and F[256-k] second, on consecutive cycles. The power
  // of bin k is loaded 6 cycles after the second word.

  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;

  assign in_re = in_data[15:0];
  assign in_im = in_data[31:16];

  // Hold F[k]
  always_ff @(posedge clk) begin
    if (!second) begin
      hold_re <= in_re;
      hold_im <= in_im;
    end
  end

  // Even and odd parts with the conjugate of F[256-k], halved
  logic signed [15:0] even_sum_re;
  logic signed [15:0] even_sum_im;
  logic signed [15:0] odd_sum_re;
  logic signed [15:0] odd_sum_im;
  logic signed [15:0] e_re;
  logic signed [15:0] e_im;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;

  assign even_sum_re = 16'((17'(hold_re) + 17'(in_re)) >>> 1);
  assign even_sum_im = 16'((17'(hold_im) - 17'(in_im)) >>> 1);
  assign odd_sum_re = 16'((17'(hold_re) - 17'(in_re)) >>> 1);
  assign odd_sum_im = 16'((17'(hold_im) + 17'(in_im)) >>> 1);

  always_ff @(posedge clk) begin
    if (second) begin
      e_re <= even_sum_re;
      e_im <= even_sum_im;
      d_re <= odd_sum_re;
      d_im <= odd_sum_im;
    end
  end

  // Look up C[k] with F[k] and C[k+128] = -S[k] with F[256-k]
  logic [8:0]         rom_index;
  logic signed [15:0] rom_value;
  logic signed [15:0] cos_first;

  assign rom_index = {bin[7] & second, bin[7] ^ second, bin[6:0]};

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
  logic real_sum;
  logic real_square;
  logic square_pair;
  logic power_load;

  always_ff @(posedge clk) begin
    real_products <= second;
    real_round <= real_products;
    real_sum <= real_round;
    real_square <= real_sum;
    square_pair <= real_square;
    power_load <= square_pair;
  end

  // Present (C, -S) for the real part of r, then (-S, -C) for the imaginary part
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;

  always_ff @(posedge clk) begin
    if (second) begin
      factor_a <= cos_first;
      factor_b <= rom_value;
    end else if (real_products) begin
      factor_a <= factor_b;
      factor_b <= -factor_a;
    end
  end

  // Multiply for r = o * w with o = (d.im, -d.re)
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;

  always_ff @(posedge clk) begin
    product_a <= d_im * factor_a;
    product_b <= d_re * factor_b;
  end

  // Add and round
  logic signed [32:0] combined;
  logic signed [15:0] rounded;
  logic signed [15:0] r_part;

  assign combined = 33'(product_a) + 33'(product_b);
  assign rounded = 16'((combined + 33'sd16384) >>> 15);

  // Keep 16 bits of r and 17 of x, and leave out the clip of the power. Every
  // word of F is at most 23183 in magnitude, so |r| <= 23184, |x| <= 46366 and
  // the power stays below 2^32.
  always_ff @(posedge clk) begin
    r_part <= rounded;
  end

  // Add the even part
  logic signed [15:0] e_delayed_re;
  logic signed [15:0] e_delayed_im;
  logic signed [15:0] e_part;
  logic signed [16:0] x_part;

  always_ff @(posedge clk) begin
    if (real_round) begin
      e_delayed_re <= e_re;
      e_delayed_im <= e_im;
    end
  end

  assign e_part = real_sum ? e_delayed_re : e_delayed_im;

  always_ff @(posedge clk) begin
    x_part <= 17'(e_part) + 17'(r_part);
  end

  // Square each part and add
  logic [31:0]        square_full;
  logic [31:0]        square;
  logic [31:0]        square_previous;

  assign square_full = 32'(x_part * x_part);

  always_ff @(posedge clk) begin
    square <= square_full;
    square_previous <= square;
  end

  always_ff @(posedge clk) begin
    if (power_load) begin
      power <= square_previous + square;
    end
  end

endmodule
