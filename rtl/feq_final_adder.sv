// Final column reduction and prefix adder

module feq_final_adder #(
  parameter int                    WIDTH    = 25,
  parameter int                    INPUTS   = 6,
  parameter logic [WIDTH-1:0][7:0] HEIGHT   = '0,
  parameter logic [WIDTH-1:0]      CONSTANT = '0,
  parameter int                    DROP     = 9
) (
  input  logic [INPUTS-1:0][WIDTH-1:0] rows_in,
  output logic [WIDTH-DROP-1:0]        sum
);

  // Column heights with the constant's ones on top
  function automatic logic [WIDTH-1:0][7:0] start_heights();
    for (int column = 0; column < WIDTH; column++) begin
      start_heights[column] = HEIGHT[column] + 8'(CONSTANT[column]);
    end
  endfunction

  localparam logic [WIDTH-1:0][7:0] START = start_heights();

  function automatic int tallest(logic [WIDTH-1:0][7:0] height);
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      tallest = (int'(height[column]) > tallest) ? int'(height[column]) : tallest;
    end
  endfunction

  localparam int ROWS = tallest(START);

  // Dadda limits 2, 3, 4, 6, 9 and on, taken from the first below the tallest column
  function automatic int levels_needed();
    int limit;
    levels_needed = 0;
    limit = 2;
    while (limit < ROWS) begin
      limit = limit * 3 / 2;
      levels_needed = levels_needed + 1;
    end
  endfunction

  localparam int LEVELS = levels_needed();

  function automatic int limit_of(int level);
    limit_of = 2;
    for (int step = level + 1; step < LEVELS; step++) begin
      limit_of = limit_of * 3 / 2;
    end
  endfunction

  // Full and half adders of each column and level, the fewest that bring every column to the level's limit
  // The carries of a column land in the column above at the next level.
  typedef struct packed {
    logic [LEVELS:0][WIDTH-1:0][7:0] height;
    logic [LEVELS:0][WIDTH-1:0][7:0] full;
    logic [LEVELS:0][WIDTH-1:0][7:0] half;
  } plan_t;

  function automatic plan_t make_plan();
    int own;
    int carries;
    int excess;
    int fulls;
    int halves;
    make_plan = '0;
    make_plan.height[0] = START;
    for (int level = 0; level < LEVELS; level++) begin
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        own = int'(make_plan.height[level][column]);
        excess = own + carries - limit_of(level);
        fulls = 0;
        halves = 0;
        if (excess > 0) begin
          fulls = excess / 2;
          halves = excess % 2;
        end
        make_plan.full[level][column] = 8'(fulls);
        make_plan.half[level][column] = 8'(halves);
        make_plan.height[level+1][column] = 8'(own - 2 * fulls - halves + carries);
        carries = fulls + halves;
      end
    end
  endfunction

  localparam plan_t PLAN = make_plan();

  // Bits of each level, bit k of column c in heap[level][k][c]
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] heap;

  for (genvar column = 0; column < WIDTH; column++) begin : g_start
    localparam int COUNT = int'(HEIGHT[column]);

    for (genvar place = 0; place < COUNT; place++) begin : g_bit
      assign heap[0][place][column] = rows_in[place][column];
    end

    for (genvar place = COUNT; place < ROWS; place++) begin : g_rest
      if (place == COUNT && CONSTANT[column]) begin : g_one
        assign heap[0][place][column] = 1'b1;
      end else begin : g_zero
        assign heap[0][place][column] = 1'b0;
      end
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT = int'(PLAN.height[level][column]);
      localparam int FULLS = int'(PLAN.full[level][column]);
      localparam int HALVES = int'(PLAN.half[level][column]);
      localparam int USED = 3 * FULLS + 2 * HALVES;
      localparam int CARRIES = (column > 0) ? int'(PLAN.full[level][column-1]) + int'(PLAN.half[level][column-1]) : 0;
      localparam int BELOW_FULLS = (column > 0) ? int'(PLAN.full[level][column-1]) : 0;
      localparam int NEXT = FULLS + HALVES + COUNT - USED + CARRIES;

      // Add groups of three, then pairs
      for (genvar adder = 0; adder < FULLS; adder++) begin : g_full
        assign heap[level+1][adder][column] = heap[level][3*adder][column]
                                            ^ heap[level][3*adder+1][column]
                                            ^ heap[level][3*adder+2][column];
      end

      for (genvar adder = 0; adder < HALVES; adder++) begin : g_half
        assign heap[level+1][FULLS+adder][column] = heap[level][3*FULLS+2*adder][column]
                                                  ^ heap[level][3*FULLS+2*adder+1][column];
      end

      // Pass the bits left over
      for (genvar place = USED; place < COUNT; place++) begin : g_pass
        assign heap[level+1][FULLS+HALVES+place-USED][column] = heap[level][place][column];
      end

      // Take the carries of the column below
      // The carry out of the top column is dropped, since the sum is modulo 2^WIDTH.
      for (genvar adder = 0; adder < CARRIES; adder++) begin : g_carry
        if (adder < BELOW_FULLS) begin : g_full
          assign heap[level+1][NEXT-CARRIES+adder][column] =
              (heap[level][3*adder][column-1] & heap[level][3*adder+1][column-1])
            | (heap[level][3*adder][column-1] & heap[level][3*adder+2][column-1])
            | (heap[level][3*adder+1][column-1] & heap[level][3*adder+2][column-1]);
        end else begin : g_half
          assign heap[level+1][NEXT-CARRIES+adder][column] =
              heap[level][3*BELOW_FULLS+2*(adder-BELOW_FULLS)][column-1]
            & heap[level][3*BELOW_FULLS+2*(adder-BELOW_FULLS)+1][column-1];
        end
      end

      for (genvar place = NEXT; place < ROWS; place++) begin : g_empty
        assign heap[level+1][place][column] = 1'b0;
      end
    end
  end

  // Add the last two rows with a Sklansky prefix network
  localparam int STEPS = $clog2(WIDTH);

  logic [WIDTH-1:0]          first;
  logic [WIDTH-1:0]          second;
  logic [WIDTH-1:0]          half_sum;
  logic [STEPS:0][WIDTH-1:0] generate_bits;
  logic [STEPS:0][WIDTH-1:0] propagate_bits;

  assign first = heap[LEVELS][0];
  assign second = heap[LEVELS][1];
  assign half_sum = first ^ second;
  assign generate_bits[0] = first & second;
  assign propagate_bits[0] = first | second;

  // Join each bit with the group that ends below its own block of 2^step
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int LINK = ((column >> step) << step) - 1;

      if ((column >> step) % 2 == 1) begin : g_join
        assign generate_bits[step+1][column] = generate_bits[step][column]
                                             | (propagate_bits[step][column] & generate_bits[step][LINK]);
        assign propagate_bits[step+1][column] = propagate_bits[step][column] & propagate_bits[step][LINK];
      end else begin : g_keep
        assign generate_bits[step+1][column] = generate_bits[step][column];
        assign propagate_bits[step+1][column] = propagate_bits[step][column];
      end
    end
  end

  // Keep the bits above the dropped ones
  for (genvar column = DROP; column < WIDTH; column++) begin : g_sum
    assign sum[column-DROP] = half_sum[column] ^ generate_bits[STEPS][column-1];
  end

endmodule
