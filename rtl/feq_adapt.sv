// Adaptation engine

module feq_adapt #(
  parameter int TAPS = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        input_select,
  output logic        busy,
  input  logic [31:0] target_power,
  input  logic [15:0] band_mask,
  input  logic [2:0]  deadband_shift,
  output logic        avg_access,
  output logic        avg_we,
  output logic        avg_input,
  output logic        avg_access_next,
  output logic        avg_input_next,
  output logic [7:0]  avg_addr,
  output logic [63:0] avg_wdata,
  input  logic [63:0] avg_rdata,
  output logic        taps_we,
  output logic [3:0]  taps_index,
  output logic [11:0] taps_data
);

  localparam int HALF = (TAPS + 1) / 2;

  // Sample the step settings, then widen the target by the margin
  logic [35:0] margin;
  logic [36:0] upper_limit;
  logic [35:0] lower_limit;
  logic [2:0]  deadband;
  logic [15:0] mask;
  logic        limit_step;

  assign margin = lower_limit >> deadband;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_step <= 1'b0;
    end else begin
      limit_step <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      upper_limit <= {1'b0, target_power, 4'd0};
      lower_limit <= {target_power, 4'd0};
      deadband <= deadband_shift;
      mask <= band_mask;
    end else if (limit_step) begin
      upper_limit <= upper_limit + {1'b0, margin};
      lower_limit <= lower_limit - margin;
    end
  end

  // Read every word twice, averages then gains
  // Slot 512 reads nothing and stands for the end point of the trapezoid
  // sum, which repeats the stepped gain of bin 255.
  logic       read_active;
  logic [9:0] read_count;
  logic       read_active_next;
  logic [9:0] read_count_next;

  always_comb begin
    read_active_next = read_active;
    read_count_next = read_count;
    avg_input_next = avg_input;
    if (rst) begin
      read_active_next = 1'b0;
      read_count_next = 10'd0;
      avg_input_next = 1'b0;
    end else if (start) begin
      read_active_next = 1'b1;
      read_count_next = 10'd0;
      avg_input_next = input_select;
    end else if (read_active) begin
      read_count_next = read_count + 10'd1;
      if (read_count[9]) begin
        read_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_active <= read_active_next;
    read_count <= read_count_next;
    avg_input <= avg_input_next;
  end

  // Stage tags
  logic       s1_decide;
  logic       s1_synth;
  logic [8:0] s1_bin;
  logic       s2_decide;
  logic       s2_synth;
  logic       s2_realize;
  logic [8:0] s2_bin;
  logic       s3_decide;
  logic       s3_synth;
  logic       s3_realize;
  logic [8:0] s3_bin;
  logic       s4_synth;
  logic       s4_realize;
  logic       s4_last;
  logic       s5_realize;
  logic       s6_realize;
  logic       synth_last;

  assign synth_last = s4_synth & s4_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_decide <= 1'b0;
      s1_synth <= 1'b0;
      s2_decide <= 1'b0;
      s2_synth <= 1'b0;
      s2_realize <= 1'b0;
      s3_decide <= 1'b0;
      s3_synth <= 1'b0;
      s3_realize <= 1'b0;
      s4_synth <= 1'b0;
      s4_realize <= 1'b0;
      s5_realize <= 1'b0;
      s6_realize <= 1'b0;
    end else begin
      s1_decide <= read_active & ~read_count[9] & ~read_count[8];
      s1_synth <= read_active & (read_count[9] | read_count[8]);
      s2_decide <= s1_decide;
      s2_synth <= s1_synth;
      s2_realize <= synth_last | (s2_realize & (s2_bin[7:0] != 8'd255));
      s3_decide <= s2_decide;
      s3_synth <= s2_synth;
      s3_realize <= s2_realize;
      s4_synth <= s3_synth;
      s4_realize <= s3_realize;
      s5_realize <= s4_realize;
      s6_realize <= s5_realize;
    end
  end

  // Count realized bins from the end of synthesis
  always_ff @(posedge clk) begin
    s1_bin <= {read_count[9], read_count[7:0]};
    if (synth_last) begin
      s2_bin <= 9'd0;
    end else if (s2_realize) begin
      s2_bin <= s2_bin + 9'd1;
    end else begin
      s2_bin <= s1_bin;
    end
    s3_bin <= s2_bin;
    s4_last <= s3_bin[8];
  end

  // Take the average or the gain from the word
  logic [31:0] field;

  always_ff @(posedge clk) begin
    field <= s1_synth ? {16'd0, avg_rdata[47:32]} : avg_rdata[31:0];
  end

  // Sum the band
  logic [35:0] band_sum;

  always_ff @(posedge clk) begin
    if (s2_decide) begin
      band_sum <= (s2_bin[3:0] == 4'd0 ? 36'd0 : band_sum) + {4'd0, field};
    end
  end

  // Decide each band
  logic [1:0] decision [16];
  logic [3:0] decide_band;

  assign decide_band = s3_bin[7:4];

  always_ff @(posedge clk) begin
    if (s3_decide && s3_bin[3:0] == 4'd15) begin
      decision[decide_band][0] <= mask[decide_band] & ({1'b0, band_sum} > upper_limit);
      decision[decide_band][1] <= mask[decide_band] & (band_sum < lower_limit);
    end
  end

  // Step and clamp the gain
  logic [15:0] gain;
  logic [1:0]  gain_decision;
  logic [16:0] gain_stepped;
  logic [14:0] gain_clamped;
  logic [14:0] stepped_gain;

  assign gain = field[15:0];
  assign gain_decision = decision[s2_bin[7:4]];

  always_comb begin
    if (gain_decision[0]) begin
      gain_stepped = {1'b0, gain} - {6'd0, gain[15:5]};
    end else if (gain_decision[1]) begin
      gain_stepped = {1'b0, gain} + {6'd0, gain[15:5]};
    end else begin
      gain_stepped = {1'b0, gain};
    end
    if (gain_stepped < 17'd8192) begin
      gain_clamped = 15'd8192;
    end else if (gain_stepped > 17'd32767) begin
      gain_clamped = 15'd32767;
    end else begin
      gain_clamped = gain_stepped[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!s2_bin[8]) begin
      stepped_gain <= gain_clamped;
    end
  end

  // Trapezoid weights, half at both ends
  // Both are decoded from s3_bin into registers, so the sums see them at a register output.
  logic sum_keep;
  logic sum_double;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_keep <= 1'b0;
      sum_double <= 1'b0;
    end else begin
      sum_keep <= s3_synth & (s3_bin != 9'd0);
      sum_double <= s3_synth & ~s3_bin[8] & (s3_bin[7:0] != 8'd0);
    end
  end

  // Cosine sums, one multiplier per coefficient
  // Each sum is added in two halves at bit SUM_SPLIT. The carries out of the lower half wait in sum_carry and enter
  // the upper half one cycle later, so no carry runs through all 40 bits in one cycle. The value of a sum is
  // sum + (sum_carry << SUM_SPLIT), and every reader adds the carries in.
  localparam int SUM_SPLIT = 20;
  localparam int LOWER_WIDTH = SUM_SPLIT + 2;
  localparam int UPPER_WIDTH = 40 - SUM_SPLIT;

  logic signed [39:0] sum [HALF];
  logic [1:0]         sum_carry [HALF];
  logic signed [11:0] coefficient [HALF];
  logic               coefficient_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_load <= 1'b0;
    end else begin
      coefficient_load <= synth_last;
    end
  end

  for (genvar d = 0; d < HALF; d++) begin : g_term
    logic signed [15:0] cosine;
    logic signed [15:0] operand;
    logic signed [15:0] multiplicand;
    logic signed [23:0] high_product;
    logic signed [23:0] low_product;
    logic signed [39:0] high_term;
    logic signed [39:0] low_term;
    logic [39:0]        kept_sum;
    logic [1:0]         kept_carry;
    logic [LOWER_WIDTH-1:0] lower_sum;
    logic [UPPER_WIDTH-1:0] upper_sum;
    logic signed [39:0] sum_value;
    logic signed [40:0] rounded;

    // Look up C[(d*k) mod 512]
    if (d == 0) begin : g_centre
      assign cosine = 16'sd32767;
    end else begin : g_rom
      logic [8:0]         index;
      logic signed [15:0] value;

      assign index = 9'(d * s2_bin);

      feq_cos_rom u_rom (
        .index (index),
        .value (value)
      );

      always_ff @(posedge clk) begin
        cosine <= value;
      end
    end

    // Multiply by the stepped gain or by the coefficient
    if (d == 0) begin : g_centre_operand
      assign operand = {{4{coefficient[d][11]}}, coefficient[d]};
    end else begin : g_pair_operand
      assign operand = {{3{coefficient[d][11]}}, coefficient[d], 1'b0};
    end

    assign multiplicand = s3_realize ? operand : $signed({1'b0, stepped_gain});

    always_ff @(posedge clk) begin
      high_product <= multiplicand * $signed(cosine[15:8]);
      low_product <= multiplicand * $signed({1'b0, cosine[7:0]});
    end

    // Accumulate over the bins, or hold one product per bin
    always_comb begin
      if (sum_double) begin
        high_term = {{7{high_product[23]}}, high_product, 9'd0};
        low_term = {{15{low_product[23]}}, low_product, 1'b0};
      end else begin
        high_term = {{8{high_product[23]}}, high_product, 8'd0};
        low_term = {{16{low_product[23]}}, low_product};
      end
    end

    assign kept_sum = sum_keep ? sum[d] : 40'd0;
    assign kept_carry = sum_keep ? sum_carry[d] : 2'd0;

    // Add the lower and upper halves apart
    assign lower_sum = LOWER_WIDTH'(kept_sum[SUM_SPLIT-1:0]) + LOWER_WIDTH'(high_term[SUM_SPLIT-1:0])
                     + LOWER_WIDTH'(low_term[SUM_SPLIT-1:0]);
    assign upper_sum = kept_sum[39:SUM_SPLIT] + high_term[39:SUM_SPLIT] + low_term[39:SUM_SPLIT]
                     + UPPER_WIDTH'(kept_carry);

    always_ff @(posedge clk) begin
      if (s4_synth || s4_realize) begin
        sum[d] <= {upper_sum, lower_sum[SUM_SPLIT-1:0]};
        sum_carry[d] <= lower_sum[SUM_SPLIT+1:SUM_SPLIT];
      end
    end

    // Round and saturate the coefficient
    // The rounding add is one bit wider, because a gain of 2.0 at every bin
    // gives a sum just below 2^39.
    assign sum_value = sum[d] + (40'(sum_carry[d]) << SUM_SPLIT);
    assign rounded = ($signed({sum_value[39], sum_value}) + 41'sd134217728) >>> 28;

    always_ff @(posedge clk) begin
      if (coefficient_load) begin
        if (rounded > 41'sd2047) begin
          coefficient[d] <= 12'sd2047;
        end else if (rounded < -41'sd2048) begin
          coefficient[d] <= -12'sd2048;
        end else begin
          coefficient[d] <= rounded[11:0];
        end
      end
    end
  end

  // Write the new coefficients
  always_ff @(posedge clk) begin
    if (rst) begin
      taps_we <= 1'b0;
      taps_index <= 4'd0;
    end else if (coefficient_load) begin
      taps_we <= 1'b1;
      taps_index <= 4'd0;
    end else if (taps_we) begin
      if (taps_index == 4'(HALF - 1)) begin
        taps_we <= 1'b0;
      end else begin
        taps_index <= taps_index + 4'd1;
      end
    end
  end

  assign taps_data = coefficient[taps_index[$clog2(HALF)-1:0]];

  // Realized gain of each bin
  // The response is added in two halves at bit 16 in the same way, with up to five carries out of the lower
  // half held in response_carry. The carries of the sums enter the upper half at bit SUM_SPLIT.
  logic signed [31:0] response;
  logic [2:0]         response_carry;
  logic [18:0]        response_lower;
  logic [15:0]        response_upper;
  logic signed [31:0] response_value;
  logic signed [20:0] response_rounded;
  logic [14:0]        realized_gain;

  always_comb begin
    response_lower = 19'd0;
    response_upper = 16'd0;
    for (int d = 0; d < HALF; d++) begin
      response_lower = response_lower + 19'(sum[d][15:0]);
      response_upper = response_upper + sum[d][31:16] + (16'(sum_carry[d]) << (SUM_SPLIT - 16));
    end
  end

  always_ff @(posedge clk) begin
    response <= {response_upper, response_lower[15:0]};
    response_carry <= response_lower[18:16];
  end

  assign response_value = response + (32'(response_carry) << 16);
  assign response_rounded = 21'((response_value + 32'sd1024) >>> 11);

  always_ff @(posedge clk) begin
    if (response_rounded < 21'sd8192) begin
      realized_gain <= 15'd8192;
    end else if (response_rounded > 21'sd32767) begin
      realized_gain <= 15'd32767;
    end else begin
      realized_gain <= response_rounded[14:0];
    end
  end

  // Write the realized gains with average 0
  logic       write_active;
  logic [7:0] write_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_bin <= 8'd0;
    end else begin
      write_active <= s6_realize;
      write_bin <= write_active ? write_bin + 8'd1 : 8'd0;
    end
  end

  // The averager opens its macro clock one edge ahead from the next access
  assign avg_access = (read_active & ~read_count[9]) | write_active;
  assign avg_access_next = (read_active_next & ~read_count_next[9]) | (~rst & s6_realize);
  assign avg_we = write_active;
  assign avg_addr = write_active ? write_bin : read_count[7:0];
  assign avg_wdata = {16'd0, 1'b0, realized_gain, 32'd0};

  // Busy until the last realized gain is written
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (write_active && write_bin == 8'd255) begin
      busy <= 1'b0;
    end
  end

  start_when_idle : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> !busy);

endmodule
