// Carry-save compressor tree and its register

module feq_compressor_stage
  import feq_tree_pkg::*;
#(
  parameter int                     INPUTS  = 9,
  parameter int                     OUTPUTS = 2,
  parameter int                     WIDTH   = 25,
  parameter logic [INPUTS-1:0][7:0] LOW     = '0,
  parameter logic [INPUTS-1:0][7:0] HIGH    = '1,
  parameter bit                     HOLD    = 1'b1
) (
  input  logic                          clk,
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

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

  // Spans and grouping order of every level
  function automatic spans_t input_spans();
    input_spans.low = '1;
    input_spans.high = '0;
    for (int index = 0; index < INPUTS; index++) begin
      input_spans.low[index] = LOW[index];
      input_spans.high[index] = (int'(HIGH[index]) < WIDTH) ? HIGH[index] : 8'(WIDTH - 1);
    end
  endfunction

  typedef spans_t [LEVELS:0] level_spans_t;
  typedef row_bytes_t [LEVELS:0] level_orders_t;

  function automatic level_spans_t all_spans();
    all_spans[0] = input_spans();
    for (int level = 0; level < LEVELS; level++) begin
      all_spans[level+1] = level_spans(all_spans[level], rows_after(INPUTS, level), WIDTH);
    end
  endfunction

  localparam level_spans_t SPANS = all_spans();

  function automatic level_orders_t all_orders();
    for (int level = 0; level <= LEVELS; level++) begin
      all_orders[level] = level_order(SPANS[level], rows_after(INPUTS, level));
    end
  endfunction

  localparam level_orders_t ORDER = all_orders();

  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] level_rows;
  logic [OUTPUTS-1:0][WIDTH-1:0]          result_rows;

  assign level_rows[0] = rows_in;

  // Reduce each group of three rows to a sum row and a carry row
  // Sums are modulo 2^WIDTH, so the carry out of the top bit is dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(INPUTS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      feq_carry_save #(
        .WIDTH (WIDTH)
      ) u_carry_save (
        .first  (level_rows[level][ORDER[level][3*group]]),
        .second (level_rows[level][ORDER[level][3*group+1]]),
        .third  (level_rows[level][ORDER[level][3*group+2]]),
        .sum    (level_rows[level+1][2*group]),
        .carry  (level_rows[level+1][2*group+1])
      );
    end

    for (genvar row = 2 * GROUPS; row < INPUTS; row++) begin : g_rest
      if (row + GROUPS < COUNT) begin : g_pass
        assign level_rows[level+1][row] = level_rows[level][ORDER[level][row+GROUPS]];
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

  // Register only the bits that can be nonzero, or pass the rows on
  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    localparam int SPAN_LOW = int'(SPANS[LEVELS].low[row]);
    localparam int SPAN_HIGH = int'(SPANS[LEVELS].high[row]);

    if (SPAN_LOW <= SPAN_HIGH && HOLD) begin : g_held
      logic [SPAN_HIGH:SPAN_LOW] held;

      always_ff @(posedge clk) begin
        held <= result_rows[row][SPAN_HIGH:SPAN_LOW];
      end

      always_comb begin
        rows_out[row] = '0;
        rows_out[row][SPAN_HIGH:SPAN_LOW] = held;
      end
    end else if (SPAN_LOW <= SPAN_HIGH) begin : g_open
      assign rows_out[row] = result_rows[row];
    end else begin : g_empty
      assign rows_out[row] = '0;
    end
  end

endmodule
