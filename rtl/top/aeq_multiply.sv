// Signed by unsigned 16-bit multiplier with a carry-save result: radix-4 Booth rows and a full-adder tree.
module aeq_multiply #(
  parameter int A_WIDTH = 29,
  parameter int P_WIDTH = 42   // product bits kept, from bit 0
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic        [15:0]        b,
  output logic        [P_WIDTH-1:0] product_sum,   // product_sum + product_carry is
  output logic        [P_WIDTH-1:0] product_carry  // the product modulo 2^P_WIDTH
);

  localparam int ROWS = 9;

  // BOOTH ROWS
  // Digit i of b takes bits 2i+1, 2i and 2i-1. The top digit is 0 or +1
  // because b is unsigned, so only digits 0 to 7 need the +1 that completes
  // a negated row; it goes into the empty low bits of the next row.
  // Rows are not sign-extended: each row's sign bit is inverted, which adds
  // 2^(A_WIDTH) times the row weight, and the sum of those offsets is taken
  // back by a constant folded into the free upper bits of row 0.
  localparam logic [P_WIDTH-1:0] OFFSET = sign_offset();

  logic [A_WIDTH:0]   a_once;
  logic [A_WIDTH:0]   a_twice;
  logic [A_WIDTH:0]   biased [ROWS];
  logic [P_WIDTH-1:0] row [ROWS];
  logic [18:0]        b_bits;

  assign a_once  = {a[A_WIDTH-1], a};
  assign a_twice = {a, 1'b0};
  assign b_bits  = {2'b00, b, 1'b0};

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      logic             negative;
      logic             once;
      logic             twice;
      logic [A_WIDTH:0] chosen;
      logic [A_WIDTH:0] signed_row;

      negative   = b_bits[2*i + 2];
      once       = b_bits[2*i + 1] ^ b_bits[2*i];
      twice      = (b_bits[2*i + 2] & ~b_bits[2*i + 1] & ~b_bits[2*i]) |
                   (~b_bits[2*i + 2] & b_bits[2*i + 1] & b_bits[2*i]);
      chosen     = ({(A_WIDTH + 1){once}} & a_once) | ({(A_WIDTH + 1){twice}} & a_twice);
      signed_row = chosen ^ {(A_WIDTH + 1){negative}};
      biased[i]  = {~signed_row[A_WIDTH], signed_row[A_WIDTH-1:0]};
      row[i]     = P_WIDTH'(biased[i]) << (2 * i);
      if (i > 0) begin
        row[i][2*i - 2] = b_bits[2*i];
      end
    end
    row[0][P_WIDTH-1:A_WIDTH] = OFFSET[P_WIDTH-1:A_WIDTH] + (P_WIDTH - A_WIDTH)'(biased[0][A_WIDTH]);
  end

  // CARRY-SAVE TREE
  // Nine rows reduce to two in four full-adder levels; the final carry
  // propagation is left to the stage that uses the product.
  logic [P_WIDTH-1:0] sum1 [3];
  logic [P_WIDTH-1:0] carry1 [3];
  logic [P_WIDTH-1:0] sum2 [2];
  logic [P_WIDTH-1:0] carry2 [2];
  logic [P_WIDTH-1:0] sum3;
  logic [P_WIDTH-1:0] carry3;
  logic [P_WIDTH-1:0] sum4;
  logic [P_WIDTH-1:0] carry4;

  for (genvar k = 0; k < 3; k++) begin : gen_level1
    assign sum1[k]   = row[3*k] ^ row[3*k + 1] ^ row[3*k + 2];
    assign carry1[k] = majority(row[3*k], row[3*k + 1], row[3*k + 2]) << 1;
  end

  assign sum2[0]   = sum1[0] ^ carry1[0] ^ sum1[1];
  assign carry2[0] = majority(sum1[0], carry1[0], sum1[1]) << 1;
  assign sum2[1]   = carry1[1] ^ sum1[2] ^ carry1[2];
  assign carry2[1] = majority(carry1[1], sum1[2], carry1[2]) << 1;
  assign sum3      = sum2[0] ^ carry2[0] ^ sum2[1];
  assign carry3    = majority(sum2[0], carry2[0], sum2[1]) << 1;
  assign sum4      = sum3 ^ carry3 ^ carry2[1];
  assign carry4    = majority(sum3, carry3, carry2[1]) << 1;

  assign product_sum   = sum4;
  assign product_carry = carry4;

  // -(2^A_WIDTH * sum of 4^i over the rows), modulo 2^P_WIDTH
  function automatic logic [P_WIDTH-1:0] sign_offset();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < ROWS; i++) begin
      total = total + (P_WIDTH'(1) << (A_WIDTH + 2*i));
    end
    return -total;
  endfunction

  function automatic logic [P_WIDTH-1:0] majority(input logic [P_WIDTH-1:0] x,
                                                  input logic [P_WIDTH-1:0] y,
                                                  input logic [P_WIDTH-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

endmodule
