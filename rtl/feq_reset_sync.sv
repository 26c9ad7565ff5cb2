// Reset synchronizer

module feq_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic stage1;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      rst <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      rst <= stage1;
    end
  end

endmodule
