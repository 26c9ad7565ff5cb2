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

  // Partial product rows of one output sample
  localparam int ROWS = 6 * HALF;

  // Rounding term 256 less the offsets of the inverted sign bits of every row
  localparam logic [WIDTH-1:0] ROW_CONSTANT = WIDTH'(256 - HALF * 1365 * 2048);

  // Bit spans of the partial product rows
  function automatic feq_tree_pkg::spans_t row_spans();
    row_spans.low = '1;
    row_spans.high = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_spans.low[row] = 8'(2 * (row % 6));
      row_spans.high[row] = 8'(2 * (row % 6) + 11);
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
  // The add is split above bit 7 to shorten its carry chain. The carry out of the low byte is held beside the two
  // parts and joins the high part in the first multiplier stage, whose operand path has time to spare.
  localparam int SPLIT = 8;

  logic [3:0][HALF-1:1][SPLIT-1:0]  pair_low_next;
  logic [3:0][HALF-1:1]             pair_carry_next;
  logic [3:0][HALF-1:1][10-SPLIT:0] pair_high_next;
  logic [3:0][HALF-1:1][SPLIT-1:0]  pair_low;
  logic [3:0][HALF-1:1]             pair_carry;
  logic [3:0][HALF-1:1][10-SPLIT:0] pair_high;
  logic                             pair_bypass;
  logic                             previous_bypass;

  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      for (int distance = 1; distance < HALF; distance++) begin
        {pair_carry_next[phase][distance], pair_low_next[phase][distance]} =
            {1'b0, window[CENTRE+phase-distance][SPLIT-1:0]} + {1'b0, window[CENTRE+phase+distance][SPLIT-1:0]};
        pair_high_next[phase][distance] =
            {window[CENTRE+phase-distance][9], window[CENTRE+phase-distance][9:SPLIT]}
          + {window[CENTRE+phase+distance][9], window[CENTRE+phase+distance][9:SPLIT]};
      end
    end
  end

  // The bypass level comes from clk_est and is sampled here as a timed synchronous path
  always_ff @(posedge clk) begin
    pair_low <= pair_low_next;
    pair_carry <= pair_carry_next;
    pair_high <= pair_high_next;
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

  // Count the negative digits of the bank at each digit weight
  // The counts give the ones that complete the negative digits. They are formed from the bank in the same cycle
  // as the partial products and join them in the second multiplier stage. The offsets of the inverted sign bits
  // and the rounding term are a constant row, which is added in the sum stage.
  localparam int COUNT_BITS = $clog2(HALF + 1);

  logic [5:0][COUNT_BITS-1:0] negative_count;
  logic [5:0][COUNT_BITS-1:0] negative_held;

  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      negative_count[digit] = '0;
      for (int distance = 0; distance < HALF; distance++) begin
        negative_count[digit] = negative_count[digit] + COUNT_BITS'(active_booth[18*distance+3*digit+2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    negative_held <= negative_count;
  end

  // Rows and spans at each multiplier register
  // The first stage takes two levels of carry-save adders after the partial products, so that little logic
  // follows the fan-out of the tap bank, and the second takes four. The last three go into the sum stage.
  // Each negative count stands at twice its digit, so the counts of even and of odd digits fill two rows.
  localparam int PARTIAL_LEVELS = 2;
  localparam int PRODUCT_LEVELS = 4;
  localparam int PARTIAL_ROWS = feq_tree_pkg::rows_after(ROWS, PARTIAL_LEVELS);
  localparam int PRODUCT_INPUTS = PARTIAL_ROWS + 2;
  localparam int PRODUCT_ROWS = feq_tree_pkg::rows_after(PRODUCT_INPUTS, PRODUCT_LEVELS);

  localparam feq_tree_pkg::spans_t ROW_SPANS = row_spans();
  localparam feq_tree_pkg::spans_t PARTIAL_SPANS = feq_tree_pkg::tree_spans(ROW_SPANS, ROWS, PARTIAL_LEVELS, WIDTH);

  function automatic feq_tree_pkg::spans_t product_input_spans();
    product_input_spans = PARTIAL_SPANS;
    for (int parity = 0; parity < 2; parity++) begin
      product_input_spans.low[PARTIAL_ROWS+parity] = 8'(2 * parity);
      product_input_spans.high[PARTIAL_ROWS+parity] = 8'(2 * (parity + 4) + COUNT_BITS - 1);
    end
  endfunction

  localparam feq_tree_pkg::spans_t PRODUCT_INPUT_SPANS = product_input_spans();
  localparam feq_tree_pkg::spans_t PRODUCT_SPANS =
      feq_tree_pkg::tree_spans(PRODUCT_INPUT_SPANS, PRODUCT_INPUTS, PRODUCT_LEVELS, WIDTH);

  function automatic feq_tree_pkg::spans_t sum_input_spans();
    sum_input_spans = PRODUCT_SPANS;
    sum_input_spans.low[PRODUCT_ROWS] = 8'd0;
    sum_input_spans.high[PRODUCT_ROWS] = 8'(WIDTH - 1);
  endfunction

  localparam feq_tree_pkg::spans_t SUM_INPUT_SPANS = sum_input_spans();

  // Form the partial products with the active bank and reduce them by two levels
  logic [3:0][HALF-1:0][10:0]              operand;
  logic [3:0][ROWS-1:0][WIDTH-1:0]         product_rows;
  logic [3:0][PARTIAL_ROWS-1:0][WIDTH-1:0] partial;
  logic [3:0][9:0]                         partial_centre;
  logic                                    partial_bypass;
  logic                                    partial_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_partial
    assign operand[phase][0] = {centre[phase][9], centre[phase]};

    // Add the held carry of each pair to its high part
    for (genvar distance = 1; distance < HALF; distance++) begin : g_pair
      assign operand[phase][distance] = {pair_high[phase][distance] + (10-SPLIT+1)'(pair_carry[phase][distance]),
                                         pair_low[phase][distance]};
    end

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
      .LOW     (ROW_SPANS.low[ROWS-1:0]),
      .HIGH    (ROW_SPANS.high[ROWS-1:0])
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

  // Add the negative counts and reduce to four rows
  logic [1:0][WIDTH-1:0]                   count_rows;
  logic [3:0][PRODUCT_ROWS-1:0][WIDTH-1:0] product;
  logic [3:0][9:0]                         product_centre;
  logic                                    product_bypass;
  logic                                    product_marker;

  always_comb begin
    count_rows = '0;
    for (int digit = 0; digit < 6; digit++) begin
      count_rows[digit%2][2*digit +: COUNT_BITS] = negative_held[digit];
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_product
    feq_compressor_stage #(
      .INPUTS  (PRODUCT_INPUTS),
      .OUTPUTS (PRODUCT_ROWS),
      .WIDTH   (WIDTH),
      .LOW     (PRODUCT_INPUT_SPANS.low[PRODUCT_INPUTS-1:0]),
      .HIGH    (PRODUCT_INPUT_SPANS.high[PRODUCT_INPUTS-1:0])
    ) u_product (
      .clk      (clk),
      .rows_in  ({count_rows, partial[phase]}),
      .rows_out (product[phase])
    );
  end

  always_ff @(posedge clk) begin
    product_centre <= partial_centre;
    product_bypass <= partial_bypass;
    product_marker <= partial_marker;
  end

  // Add the rows with the constant, in three more levels and a final add, and drop the nine fraction bits
  logic [3:0][1:0][WIDTH-1:0] sum_rows;
  logic [3:0][KEPT-1:0]       sum;
  logic [3:0][9:0]            sum_centre;
  logic                       sum_bypass;
  logic                       sum_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_sum
    feq_compressor_stage #(
      .INPUTS  (PRODUCT_ROWS + 1),
      .OUTPUTS (2),
      .WIDTH   (WIDTH),
      .LOW     (SUM_INPUT_SPANS.low[PRODUCT_ROWS:0]),
      .HIGH    (SUM_INPUT_SPANS.high[PRODUCT_ROWS:0]),
      .HOLD    (1'b0)
    ) u_sum (
      .clk      (clk),
      .rows_in  ({ROW_CONSTANT, product[phase]}),
      .rows_out (sum_rows[phase])
    );
  end

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 4; phase++) begin
      sum[phase] <= KEPT'((sum_rows[phase][0] + sum_rows[phase][1]) >> 9);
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
