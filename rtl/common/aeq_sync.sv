// Two-flop synchronizer for a level from another clock domain.
module aeq_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so that a reset of the receiving side never forces a value
  // that the sending side does not hold.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
