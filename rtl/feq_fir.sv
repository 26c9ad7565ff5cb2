// Polyphase FIR with pre-added tap pairs

module feq_fir #(
  parameter int TAPS = 7
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [39:0]              conv_data,
  input  logic                     bypass,
  input  logic [(TAPS+1)/2*18-1:0] active_booth,
  input  logic                     active_mark,
  output logic [47:0]              bus_data,
  output logic                     bus_marker,
  output logic                     bus_clip,
  output logic [47:0]              chan_data,
  output logic                     chan_swap
);

  localparam int HALF = (TAPS + 1) / 2;
  localparam int CENTRE = HALF - 1;
  localparam int HISTORY = 2 * CENTRE;
  localparam int WINDOW = HISTORY + 4;

  // Accumulator width, from |acc| < (2*CENTRE+1) * 2^20
  localparam int WIDTH = 21 + $clog2(2 * CENTRE + 1);
  localparam int KEPT = WIDTH - 9;

  // Partial product rows of one output sample, and the rows left after the three 3:2 levels
  // of the first multiplier stage
  localparam int ROWS = 6 * HALF;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int PARTIAL_ROWS = rows_after(3);

  // Rounding term 256 less the offsets of the inverted sign bits of every row
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(256 - HALF * 1365 * 2048);

  // Bit spans of the partial product rows
  function automatic logic [ROWS-1:0][7:0] row_low();
    for (int row = 0; row < ROWS; row++) begin
      row_low[row] = 8'(2 * (row % 6));
    end
  endfunction

  function automatic logic [ROWS-1:0][7:0] row_high();
    for (int row = 0; row < ROWS; row++) begin
      row_high[row] = 8'(2 * (row % 6) + 11);
    end
  endfunction

  // Input register
  logic [3:0][9:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample <= '0;
    end else begin
      sample <= conv_data;
    end
  end

  // Sample history, oldest first
  logic [HISTORY-1:0][9:0] history;
  logic [WINDOW-1:0][9:0]  window;

  assign window = {sample, history};

  always_ff @(posedge clk) begin
    history <= window[WINDOW-1:4];
  end

  // Pre-add the tap pairs of each phase
  logic [3:0][HALF-1:1][10:0] pair_next;
  logic [3:0][HALF-1:1][10:0] pair;
  logic                       pair_bypass;
  logic                       previous_bypass;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int distance = 1; distance < HALF; distance++) begin
        pair_next[phase][distance] = {window[CENTRE+phase-distance][9], window[CENTRE+phase-distance]}
                                   + {window[CENTRE+phase+distance][9], window[CENTRE+phase+distance]};
      end
    end
  end

  // The bypass level comes from clk_est and is sampled here as a timed synchronous path
  always_ff @(posedge clk) begin
    pair <= pair_next;
    pair_bypass <= bypass;
    previous_bypass <= pair_bypass;
  end

  // Take each centre sample from the history, or hold it where the history no longer has it
  logic [3:0][9:0] centre;

  for (genvar phase = 0; phase < 4; phase++) begin : g_centre
    if (CENTRE + phase >= 4) begin : g_history
      assign centre[phase] = history[CENTRE+phase-4];
    end else begin : g_held
      logic [9:0] held;

      always_ff @(posedge clk) begin
        held <= window[CENTRE+phase];
      end

      assign centre[phase] = held;
    end
  end

  // Correction row of the bank: the ones that complete the negative digits, the offsets of the
  // inverted sign bits and the rounding term
  // It is formed from the bank in the same cycle as the partial products and joins them in the
  // second multiplier stage. Only its low bits can change, so only they are held.
  localparam int COUNT_BITS = $clog2(HALF + 1);
  localparam logic [WIDTH-1:0] CORRECTION_MOST = ROW_CONSTANT + WIDTH'(HALF * 1365);
  localparam logic [WIDTH-1:0] CORRECTION_CHANGE = ROW_CONSTANT ^ CORRECTION_MOST;
  localparam int CORRECTION_BITS = $clog2(int'(CORRECTION_CHANGE) + 1);

  logic [5:0][COUNT_BITS-1:0] negative_count;
  logic [WIDTH-1:0]           correction_next;
  logic [CORRECTION_BITS-1:0] correction_held;
  logic [WIDTH-1:0]           correction;

  always_comb begin
    correction_next = ROW_CONSTANT;
    for (int digit = 0; digit < 6; digit++) begin
      negative_count[digit] = '0;
      for (int distance = 0; distance < HALF; distance++) begin
        negative_count[digit] = negative_count[digit] + COUNT_BITS'(active_booth[18*distance+3*digit+2]);
      end
      correction_next = correction_next + (WIDTH'(negative_count[digit]) << (2 * digit));
    end
  end

  always_ff @(posedge clk) begin
    correction_held <= correction_next[CORRECTION_BITS-1:0];
  end

  assign correction = {ROW_CONSTANT[WIDTH-1:CORRECTION_BITS], correction_held};

  // Form the partial products with the active bank and reduce them by three levels
  logic [3:0][HALF-1:0][10:0]              operand;
  logic [3:0][ROWS-1:0][WIDTH-1:0]         product_rows;
  logic [3:0][PARTIAL_ROWS-1:0][WIDTH-1:0] partial;
  logic [3:0][9:0]                         partial_centre;
  logic                                    partial_bypass;
  logic                                    partial_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_partial
    assign operand[phase][0] = {centre[phase][9], centre[phase]};
    assign operand[phase][HALF-1:1] = pair[phase];

    for (genvar distance = 0; distance < HALF; distance++) begin : g_tap
      feq_partial_products #(
        .WIDTH (WIDTH)
      ) u_products (
        .operand (operand[phase][distance]),
        .booth   (active_booth[18*distance +: 18]),
        .rows    (product_rows[phase][6*distance +: 6])
      );
    end

    feq_compressor_stage #(
      .INPUTS  (ROWS),
      .OUTPUTS (PARTIAL_ROWS),
      .WIDTH   (WIDTH),
      .LOW     (row_low()),
      .HIGH    (row_high())
    ) u_partial (
      .clk      (clk),
      .rows_in  (product_rows[phase]),
      .rows_out (partial[phase])
    );
  end

  always_ff @(posedge clk) begin
    partial_centre <= centre;
    partial_bypass <= pair_bypass;
    partial_marker <= (active_mark & ~pair_bypass) | (pair_bypass ^ previous_bypass);
  end

  // Add the correction row and reduce to one sum row and one carry row
  logic [3:0][1:0][WIDTH-1:0] product;
  logic [3:0][9:0]            product_centre;
  logic                       product_bypass;
  logic                       product_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_product
    feq_compressor_stage #(
      .INPUTS  (PARTIAL_ROWS + 1),
      .OUTPUTS (2),
      .WIDTH   (WIDTH)
    ) u_product (
      .clk      (clk),
      .rows_in  ({correction, partial[phase]}),
      .rows_out (product[phase])
    );
  end

  always_ff @(posedge clk) begin
    product_centre <= partial_centre;
    product_bypass <= partial_bypass;
    product_marker <= partial_marker;
  end

  // Add the two rows and drop the nine fraction bits
  logic [3:0][KEPT-1:0] sum;
  logic [3:0][9:0]      sum_centre;
  logic                 sum_bypass;
  logic                 sum_marker;

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 4; phase++) begin
      sum[phase] <= KEPT'((product[phase][0] + product[phase][1]) >> 9);
    end
    sum_centre <= product_centre;
    sum_bypass <= product_bypass;
    sum_marker <= product_marker;
  end

  // Saturate, or pass twice the centre sample in bypass
  logic [3:0][11:0] result_next;
  logic [3:0]       saturated;
  logic [3:0][11:0] result;
  logic             result_marker;
  logic             result_clip;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      saturated[phase] = 1'b0;
      if (sum_bypass) begin
        result_next[phase] = {sum_centre[phase][9], sum_centre[phase], 1'b0};
      end else if ($signed(sum[phase]) > 2047) begin
        result_next[phase] = 12'h7ff;
        saturated[phase] = 1'b1;
      end else if ($signed(sum[phase]) < -2048) begin
        result_next[phase] = 12'h800;
        saturated[phase] = 1'b1;
      end else begin
        result_next[phase] = sum[phase][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    result <= result_next;
    result_marker <= sum_marker;
    result_clip <= |saturated;
  end

  // Carry the output bus east, with the clip flag beside it
  // The snapshot and the clip counter take the bus stage, so that the output registers drive the pins alone.
  always_ff @(posedge clk) begin
    bus_data <= result;
    bus_marker <= result_marker;
    bus_clip <= result_clip;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      chan_data <= '0;
      chan_swap <= 1'b0;
    end else begin
      chan_data <= bus_data;
      chan_swap <= bus_marker;
    end
  end

endmodule
