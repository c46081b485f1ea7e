// Four-state model of the SRAM macro for the reset check: unwritten words and idle reads are unknown.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  integer index;

  initial begin
    for (index = 0; index < 256; index = index + 1)
      memory[index] = 64'bx;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= 64'bx;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else begin
      rd_out <= 64'bx;
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= 64'bx;
    end
  end

endmodule
