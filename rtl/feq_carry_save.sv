// Carry-save adder of three rows

module feq_carry_save #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  // Drop the carry out of the top bit, since the sum is modulo 2^WIDTH
  assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                  | (first[WIDTH-2:0] & third[WIDTH-2:0])
                  | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign sum = first ^ second ^ third;
  assign carry = {majority, 1'b0};

endmodule
