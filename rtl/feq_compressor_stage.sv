// Carry-save compressor tree and its register

module feq_compressor_stage #(
  parameter int                     INPUTS  = 9,
  parameter int                     OUTPUTS = 2,
  parameter int                     WIDTH   = 25,
  parameter logic [INPUTS-1:0][7:0] LOW     = '0,
  parameter logic [INPUTS-1:0][7:0] HIGH    = '1
) (
  input  logic                          clk,
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Count rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = INPUTS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  // Span arithmetic of one 3:2 group
  // An empty row has its low end at WIDTH and its high end at -1.
  function automatic int smallest(int first, int second, int third);
    int value;
    value = (first < second) ? first : second;
    return (value < third) ? value : third;
  endfunction

  function automatic int largest(int first, int second, int third);
    int value;
    value = (first > second) ? first : second;
    return (value > third) ? value : third;
  endfunction

  function automatic int middle(int first, int second, int third);
    return first + second + third - smallest(first, second, third) - largest(first, second, third);
  endfunction

  // Bits that can be nonzero in each output row, found by following the rows through the levels
  // A carry bit can be set only where two of its three rows overlap.
  function automatic logic [OUTPUTS-1:0][1:0][7:0] result_spans();
    int low [INPUTS];
    int high [INPUTS];
    int next_low [INPUTS];
    int next_high [INPUTS];
    int count;
    int groups;
    count = INPUTS;
    for (int index = 0; index < INPUTS; index++) begin
      low[index] = int'(LOW[index]);
      high[index] = (int'(HIGH[index]) < WIDTH) ? int'(HIGH[index]) : WIDTH - 1;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = 0; index < count; index++) begin
        if (low[index] > high[index]) begin
          low[index] = WIDTH;
          high[index] = -1;
        end
      end
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next_low[2*group] = smallest(low[3*group], low[3*group+1], low[3*group+2]);
        next_high[2*group] = largest(high[3*group], high[3*group+1], high[3*group+2]);
        next_low[2*group+1] = middle(low[3*group], low[3*group+1], low[3*group+2]) + 1;
        next_high[2*group+1] = middle(high[3*group], high[3*group+1], high[3*group+2]) + 1;
        if (next_high[2*group+1] > WIDTH - 1) begin
          next_high[2*group+1] = WIDTH - 1;
        end
      end
      for (int index = 3 * groups; index < count; index++) begin
        next_low[index-groups] = low[index];
        next_high[index-groups] = high[index];
      end
      count = count - groups;
      for (int index = 0; index < count; index++) begin
        low[index] = next_low[index];
        high[index] = next_high[index];
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (index < count && low[index] <= high[index]) begin
        result_spans[index][0] = 8'(low[index]);
        result_spans[index][1] = 8'(high[index]);
      end else begin
        result_spans[index][0] = 8'd255;
        result_spans[index][1] = 8'd0;
      end
    end
  endfunction

  localparam logic [OUTPUTS-1:0][1:0][7:0] SPANS = result_spans();

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level_rows;
  logic [OUTPUTS-1:0][WIDTH-1:0]          result_rows;

  assign level_rows[0] = rows_in;

  // Reduce each group of three rows to a sum row and a carry row
  // Sums are modulo 2^WIDTH, so the carry out of the top bit is dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      feq_carry_save #(
        .WIDTH (WIDTH)
      ) u_carry_save (
        .first  (level_rows[level][3*group]),
        .second (level_rows[level][3*group+1]),
        .third  (level_rows[level][3*group+2]),
        .sum    (level_rows[level+1][2*group]),
        .carry  (level_rows[level+1][2*group+1])
      );
    end

    for (genvar row = 2 * GROUPS; row < INPUTS; row++) begin : g_rest
      if (row + GROUPS < COUNT) begin : g_pass
        assign level_rows[level+1][row] = level_rows[level][row+GROUPS];
      end else begin : g_unused
        assign level_rows[level+1][row] = '0;
      end
    end
  end

  // Take the remaining rows, padded with zero rows
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_result
    if (row < INPUTS) begin : g_taken
      assign result_rows[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign result_rows[row] = '0;
    end
  end

  // Register only the bits that can be nonzero
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    localparam int SPAN_LOW = int'(SPANS[row][0]);
    localparam int SPAN_HIGH = int'(SPANS[row][1]);

    if (SPAN_LOW <= SPAN_HIGH) begin : g_held
      logic [SPAN_HIGH:SPAN_LOW] held;

      always_ff @(posedge clk) begin
        held <= result_rows[row][SPAN_HIGH:SPAN_LOW];
      end

      always_comb begin
        rows_out[row] = '0;
        rows_out[row][SPAN_HIGH:SPAN_LOW] = held;
      end
    end else begin : g_empty
      assign rows_out[row] = '0;
    end
  end

endmodule
