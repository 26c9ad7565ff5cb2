// Row plans of the carry-save trees

package feq_tree_pkg;

  localparam int MOST_ROWS = 64;

  // Low and high bit of each row, a row with no bits having its low end above its high end
  typedef logic [MOST_ROWS-1:0][7:0] row_bytes_t;

  typedef struct packed {
    row_bytes_t low;
    row_bytes_t high;
  } spans_t;

  // Count rows left after a number of 3:2 levels
  function automatic int rows_after(int rows, int levels);
    rows_after = rows;
    for (int level = 0; level < levels; level++) begin
      rows_after = rows_after - rows_after / 3;
    end
  endfunction

  // Order the rows of a level by low end, then by high end
  // Groups of three neighbours in this order overlap the most, so few of their adders are half adders and the
  // rows they leave hold few bits.
  function automatic row_bytes_t level_order(spans_t spans, int rows);
    logic [7:0] swap;
    level_order = '0;
    for (int index = 0; index < rows; index++) begin
      level_order[index] = 8'(index);
    end
    for (int pass = 0; pass < rows; pass++) begin
      for (int index = 0; index + 1 < rows - pass; index++) begin
        if (spans.low[level_order[index]] > spans.low[level_order[index+1]]
            || (spans.low[level_order[index]] == spans.low[level_order[index+1]]
                && spans.high[level_order[index]] > spans.high[level_order[index+1]])) begin
          swap = level_order[index];
          level_order[index] = level_order[index+1];
          level_order[index+1] = swap;
        end
      end
    end
  endfunction

  function automatic int smallest(int first, int second, int third);
    smallest = (first < second) ? first : second;
    smallest = (smallest < third) ? smallest : third;
  endfunction

  function automatic int largest(int first, int second, int third);
    largest = (first > second) ? first : second;
    largest = (largest > third) ? largest : third;
  endfunction

  function automatic int middle(int first, int second, int third);
    return first + second + third - smallest(first, second, third) - largest(first, second, third);
  endfunction

  // Spans after one level in that order, the sum and carry of group g in rows 2g and 2g+1 and the rows left over
  // after them
  // A carry bit can be set only where two of its three rows overlap, and the carry out of the top bit is dropped.
  function automatic spans_t level_spans(spans_t spans, int rows, int width);
    row_bytes_t order;
    int         groups;
    int         low [3];
    int         high [3];
    int         sum_low;
    int         sum_high;
    int         carry_low;
    int         carry_high;
    order = level_order(spans, rows);
    groups = rows / 3;
    level_spans.low = '1;
    level_spans.high = '0;
    for (int group = 0; group < groups; group++) begin
      for (int member = 0; member < 3; member++) begin
        low[member] = int'(spans.low[order[3*group+member]]);
        high[member] = int'(spans.high[order[3*group+member]]);
        if (low[member] > high[member]) begin
          low[member] = width;
          high[member] = -1;
        end
      end
      sum_low = smallest(low[0], low[1], low[2]);
      sum_high = largest(high[0], high[1], high[2]);
      carry_low = middle(low[0], low[1], low[2]) + 1;
      carry_high = middle(high[0], high[1], high[2]) + 1;
      carry_high = (carry_high < width) ? carry_high : width - 1;
      level_spans.low[2*group] = (sum_low <= sum_high) ? 8'(sum_low) : 8'hff;
      level_spans.high[2*group] = (sum_low <= sum_high) ? 8'(sum_high) : 8'h00;
      level_spans.low[2*group+1] = (carry_low <= carry_high) ? 8'(carry_low) : 8'hff;
      level_spans.high[2*group+1] = (carry_low <= carry_high) ? 8'(carry_high) : 8'h00;
    end
    for (int index = 3 * groups; index < rows; index++) begin
      level_spans.low[index-groups] = spans.low[order[index]];
      level_spans.high[index-groups] = spans.high[order[index]];
    end
  endfunction

  // Spans after a number of levels
  function automatic spans_t tree_spans(spans_t spans, int rows, int levels, int width);
    tree_spans = spans;
    for (int level = 0; level < levels; level++) begin
      tree_spans = level_spans(tree_spans, rows_after(rows, level), width);
    end
  endfunction

endpackage
