// Register stage for port and transport registers.

// The X and Y transport registers of a lane have the same input, and the
// floorplan places each of them by its instance name, so synthesis must not
// merge them across instances.
(* keep_hierarchy *)
module aeq_pipe #(
  parameter int WIDTH   = 1,
  parameter int CLEARED = 0   // low bits that the synchronous clear resets
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (CLEARED > 0) begin : gen_cleared
    always_ff @(posedge clk) begin
      if (clear) begin
        q[CLEARED-1:0] <= '0;
      end else begin
        q[CLEARED-1:0] <= d[CLEARED-1:0];
      end
    end
  end else begin : gen_no_clear
    logic unused_clear;
    assign unused_clear = clear;
  end

  if (CLEARED < WIDTH) begin : gen_plain
    always_ff @(posedge clk) begin
      q[WIDTH-1:CLEARED] <= d[WIDTH-1:CLEARED];
    end
  end

endmodule
