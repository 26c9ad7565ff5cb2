// Booth partial products of one tap

module feq_partial_products #(
  parameter int WIDTH = 25
) (
  input  logic [10:0]           operand,
  input  logic [17:0]           booth,
  output logic [5:0][WIDTH-1:0] rows
);

  logic [11:0]      single;
  logic [11:0]      double;
  logic [5:0][11:0] magnitude;
  logic [5:0][11:0] selected;

  assign single = {operand[10], operand};
  assign double = {operand, 1'b0};

  // Select 0, 1 or 2 times the operand and invert for a negative digit
  // The ones that complete the negations come from the bank's counts of negative digits in the filter.
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      magnitude[digit] = ({12{booth[3*digit]}} & single) | ({12{booth[3*digit+1]}} & double);
      selected[digit] = magnitude[digit] ^ {12{booth[3*digit+2]}};
    end
  end

  // Place the rows at their digit weights
  // The sign bit of each row is inverted so that no row needs sign extension, and the
  // filter's rounding term removes the offset this adds.
  always_comb begin
    for (int digit = 0; digit < 6; digit++) begin
      rows[digit] = '0;
      rows[digit][2*digit +: 12] = {~selected[digit][11], selected[digit][10:0]};
    end
  end

endmodule
