// Single-port 256x64 SRAM with separate read and write requests.
module aeq_sram_256x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable | write_enable)
  );

  // SINGLE PORT CHECK
  always_ff @(posedge clk) begin
    assert (!((read_enable === 1'b1) && (write_enable === 1'b1)))
      else $error("aeq_sram_256x64: read and write requested in one cycle");
  end

endmodule
