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

  localparam logic [ROWS-1:0][7:0] ROW_LOW = row_low();
  localparam logic [ROWS-1:0][7:0] ROW_HIGH = row_high();

  // Count the rows that reach each column
  function automatic logic [WIDTH-1:0][7:0] product_heights();
    for (int column = 0; column < WIDTH; column++) begin
      product_heights[column] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (column >= int'(ROW_LOW[row]) && column <= int'(ROW_HIGH[row])) begin
          product_heights[column] = product_heights[column] + 8'd1;
        end
      end
    end
  endfunction

  // Place of a row's bit among the bits of its column
  function automatic int row_place(int row, int column);
    row_place = 0;
    for (int other = 0; other < row; other++) begin
      if (column >= int'(ROW_LOW[other]) && column <= int'(ROW_HIGH[other])) begin
        row_place = row_place + 1;
      end
    end
  endfunction

  // Column heights after a number of full adder levels, as in feq_compressor_stage
  function automatic logic [WIDTH-1:0][7:0] heights_after(logic [WIDTH-1:0][7:0] start, int levels);
    logic [WIDTH-1:0][7:0] height;
    height = start;
    for (int level = 0; level < levels; level++) begin
      for (int column = 0; column < WIDTH; column++) begin
        heights_after[column] = 8'(int'(height[column]) / 3 + int'(height[column]) % 3
                                   + ((column > 0) ? int'(height[column-1]) / 3 : 0));
      end
      height = heights_after;
    end
    heights_after = height;
  endfunction

  function automatic int tallest(logic [WIDTH-1:0][7:0] height);
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      tallest = (int'(height[column]) > tallest) ? int'(height[column]) : tallest;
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
  // second multiplier stage. Only its low bits can change, so only they are held, and the constant
  // high bits are added with the last two levels.
  localparam int COUNT_BITS = $clog2(HALF + 1);
  localparam logic [WIDTH-1:0] CORRECTION_MOST = ROW_CONSTANT + WIDTH'(HALF * 1365);
  localparam logic [WIDTH-1:0] CORRECTION_CHANGE = ROW_CONSTANT ^ CORRECTION_MOST;
  localparam int CORRECTION_BITS = $clog2(int'(CORRECTION_CHANGE) + 1);
  localparam logic [WIDTH-1:0] CORRECTION_CONSTANT = {ROW_CONSTANT[WIDTH-1:CORRECTION_BITS], CORRECTION_BITS'(0)};

  logic [5:0][COUNT_BITS-1:0] negative_count;
  logic [WIDTH-1:0]           correction_next;
  logic [CORRECTION_BITS-1:0] correction_held;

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

  // Column heights at each multiplier register
  // The first stage takes two full adder levels after the partial products, so that little logic follows the
  // fan-out of the tap bank, and the second takes four. The last two levels go into the final add, whose
  // stage has the time for them.
  localparam int PARTIAL_LEVELS = 2;
  localparam int PRODUCT_LEVELS = 4;

  function automatic logic [WIDTH-1:0][7:0] with_correction(logic [WIDTH-1:0][7:0] height);
    for (int column = 0; column < WIDTH; column++) begin
      with_correction[column] = height[column] + ((column < CORRECTION_BITS) ? 8'd1 : 8'd0);
    end
  endfunction

  localparam logic [WIDTH-1:0][7:0] ROW_HEIGHT = product_heights();
  localparam logic [WIDTH-1:0][7:0] PARTIAL_HEIGHT = heights_after(ROW_HEIGHT, PARTIAL_LEVELS);
  localparam logic [WIDTH-1:0][7:0] PRODUCT_INPUT_HEIGHT = with_correction(PARTIAL_HEIGHT);
  localparam logic [WIDTH-1:0][7:0] PRODUCT_HEIGHT = heights_after(PRODUCT_INPUT_HEIGHT, PRODUCT_LEVELS);
  localparam int PARTIAL_ROWS = tallest(PARTIAL_HEIGHT);
  localparam int PRODUCT_ROWS = tallest(PRODUCT_HEIGHT);

  // Form the partial products with the active bank and reduce their columns by two levels
  logic [3:0][HALF-1:0][10:0]              operand;
  logic [3:0][ROWS-1:0][WIDTH-1:0]         product_rows;
  logic [3:0][ROWS-1:0][WIDTH-1:0]         product_heap;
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

    // Stack the bits of each column
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        if (column >= int'(ROW_LOW[row]) && column <= int'(ROW_HIGH[row])) begin : g_bit
          assign product_heap[phase][row_place(row, column)][column] = product_rows[phase][row][column];
        end
      end

      for (genvar place = int'(ROW_HEIGHT[column]); place < ROWS; place++) begin : g_empty
        assign product_heap[phase][place][column] = 1'b0;
      end
    end

    feq_compressor_stage #(
      .WIDTH   (WIDTH),
      .INPUTS  (ROWS),
      .OUTPUTS (PARTIAL_ROWS),
      .LEVELS  (PARTIAL_LEVELS),
      .HEIGHT  (ROW_HEIGHT)
    ) u_partial (
      .clk      (clk),
      .rows_in  (product_heap[phase]),
      .rows_out (partial[phase])
    );
  end

  always_ff @(posedge clk) begin
    partial_centre <= centre;
    partial_bypass <= pair_bypass;
    partial_marker <= (active_mark & ~pair_bypass) | (pair_bypass ^ previous_bypass);
  end

  // Add the varying bits of the correction row and reduce the columns by four more levels
  logic [3:0][PARTIAL_ROWS:0][WIDTH-1:0]   partial_heap;
  logic [3:0][PRODUCT_ROWS-1:0][WIDTH-1:0] product;
  logic [3:0][9:0]                         product_centre;
  logic                                    product_bypass;
  logic                                    product_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_product
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT = int'(PARTIAL_HEIGHT[column]);

      for (genvar place = 0; place < COUNT; place++) begin : g_bit
        assign partial_heap[phase][place][column] = partial[phase][place][column];
      end

      if (column < CORRECTION_BITS) begin : g_correction
        assign partial_heap[phase][COUNT][column] = correction_held[column];
      end else begin : g_top
        assign partial_heap[phase][COUNT][column] = 1'b0;
      end

      for (genvar place = COUNT + 1; place <= PARTIAL_ROWS; place++) begin : g_empty
        assign partial_heap[phase][place][column] = 1'b0;
      end
    end

    feq_compressor_stage #(
      .WIDTH   (WIDTH),
      .INPUTS  (PARTIAL_ROWS + 1),
      .OUTPUTS (PRODUCT_ROWS),
      .LEVELS  (PRODUCT_LEVELS),
      .HEIGHT  (PRODUCT_INPUT_HEIGHT)
    ) u_product (
      .clk      (clk),
      .rows_in  (partial_heap[phase]),
      .rows_out (product[phase])
    );
  end

  always_ff @(posedge clk) begin
    product_centre <= partial_centre;
    product_bypass <= partial_bypass;
    product_marker <= partial_marker;
  end

  // Add the rows with the constant bits of the correction row and drop the nine fraction bits
  logic [3:0][KEPT-1:0] total;
  logic [3:0][KEPT-1:0] sum;
  logic [3:0][9:0]      sum_centre;
  logic                 sum_bypass;
  logic                 sum_marker;

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_sum
    feq_final_adder #(
      .WIDTH    (WIDTH),
      .INPUTS   (PRODUCT_ROWS),
      .HEIGHT   (PRODUCT_HEIGHT),
      .CONSTANT (CORRECTION_CONSTANT),
      .DROP     (9)
    ) u_sum (
      .rows_in (product[phase]),
      .sum     (total[phase])
    );
  end

  always_ff @(posedge clk) begin
    sum <= total;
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
