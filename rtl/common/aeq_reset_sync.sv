// Reset synchronizer with asynchronous assertion and two-flop release.
module aeq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n,
  output logic pin_rst_n         // low at once with the pin, high from the first edge after it rises
);

  logic stage1;
  logic stage2;
  logic pin_low;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A copy of the first stage for logic that must see the pin at once, so
  // that the first stage feeds only the second. It is set by the pin rather
  // than cleared, so synthesis does not merge the two.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      pin_low <= 1'b1;
    end else begin
      pin_low <= 1'b0;
    end
  end

  assign rst_n     = stage2;
  assign pin_rst_n = ~pin_low;

endmodule
