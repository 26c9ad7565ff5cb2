// Column compressor tree and its register

module feq_compressor_stage #(
  parameter int                    WIDTH   = 25,
  parameter int                    INPUTS  = 36,
  parameter int                    OUTPUTS = 16,
  parameter int                    LEVELS  = 2,
  parameter logic [WIDTH-1:0][7:0] HEIGHT  = '0
) (
  input  logic                          clk,
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Column heights after each level of full adders
  // Every column takes as many full adders as it has groups of three bits. A level keeps the sums and the bits
  // left over in their column and moves the carries one column up, where they stand above that column's own bits.
  function automatic logic [LEVELS:0][WIDTH-1:0][7:0] level_heights();
    int height;
    int below;
    level_heights[0] = HEIGHT;
    for (int level = 0; level < LEVELS; level++) begin
      for (int column = 0; column < WIDTH; column++) begin
        height = int'(level_heights[level][column]);
        below = (column > 0) ? int'(level_heights[level][column-1]) / 3 : 0;
        level_heights[level+1][column] = 8'(height / 3 + height % 3 + below);
      end
    end
  endfunction

  localparam logic [LEVELS:0][WIDTH-1:0][7:0] HEIGHTS = level_heights();

  // Bits of each level, bit k of column c in heap[level][k][c]
  logic [LEVELS:0][INPUTS-1:0][WIDTH-1:0] heap;

  assign heap[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT = int'(HEIGHTS[level][column]);
      localparam int ADDERS = COUNT / 3;
      localparam int LEFT = COUNT % 3;
      localparam int CARRIES = (column > 0) ? int'(HEIGHTS[level][column-1]) / 3 : 0;
      localparam int NEXT = ADDERS + LEFT + CARRIES;

      // Add each group of three bits
      for (genvar adder = 0; adder < ADDERS; adder++) begin : g_sum
        assign heap[level+1][adder][column] = heap[level][3*adder][column]
                                            ^ heap[level][3*adder+1][column]
                                            ^ heap[level][3*adder+2][column];
      end

      // Pass the bits left over
      for (genvar bit_index = 0; bit_index < LEFT; bit_index++) begin : g_pass
        assign heap[level+1][ADDERS+bit_index][column] = heap[level][3*ADDERS+bit_index][column];
      end

      // Take the carries of the groups in the column below
      // The carry out of the top column is dropped, since the sum is modulo 2^WIDTH.
      for (genvar adder = 0; adder < CARRIES; adder++) begin : g_carry
        assign heap[level+1][ADDERS+LEFT+adder][column] =
            (heap[level][3*adder][column-1] & heap[level][3*adder+1][column-1])
          | (heap[level][3*adder][column-1] & heap[level][3*adder+2][column-1])
          | (heap[level][3*adder+1][column-1] & heap[level][3*adder+2][column-1]);
      end

      for (genvar bit_index = NEXT; bit_index < INPUTS; bit_index++) begin : g_empty
        assign heap[level+1][bit_index][column] = 1'b0;
      end
    end
  end

  // Register only the bits that each column holds
  for (genvar column = 0; column < WIDTH; column++) begin : g_out
    localparam int COUNT = int'(HEIGHTS[LEVELS][column]);

    if (COUNT > 0) begin : g_held
      logic [COUNT-1:0] held;

      always_ff @(posedge clk) begin
        for (int bit_index = 0; bit_index < COUNT; bit_index++) begin
          held[bit_index] <= heap[LEVELS][bit_index][column];
        end
      end

      for (genvar bit_index = 0; bit_index < OUTPUTS; bit_index++) begin : g_bit
        if (bit_index < COUNT) begin : g_taken
          assign rows_out[bit_index][column] = held[bit_index];
        end else begin : g_zero
          assign rows_out[bit_index][column] = 1'b0;
        end
      end
    end else begin : g_empty
      for (genvar bit_index = 0; bit_index < OUTPUTS; bit_index++) begin : g_bit
        assign rows_out[bit_index][column] = 1'b0;
      end
    end
  end

endmodule
