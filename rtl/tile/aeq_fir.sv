// Working taps and the X and Y complex FIRs of one output polarization, summed.
module aeq_fir #(
  parameter int TAPS = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                tap_load,     // tile tap input register
  input  logic [40*TAPS-1:0]  tap_data,
  input  logic [32*TAPS-1:0]  window,       // tile input register
  output logic [19:0]         symbol        // {Q, I}, five cycles after the window
);

  localparam int TERMS = 2 * TAPS;
  localparam int HALF_WIDTH = 14;
  localparam int TERM_WIDTH = 19;
  localparam int PART_WIDTH = TERM_WIDTH + $clog2(TAPS);
  localparam int SUM_WIDTH = PART_WIDTH + 1;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 7;

  // WORKING TAPS
  logic               tap_clk;
  logic [40*TAPS-1:0] taps;

  // The gate also opens in reset so that the taps clear synchronously.
  aeq_icg u_tap_gate (
    .clk       (clk),
    .enable    (tap_load | reset),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (reset) begin
      taps <= '0;
    end else begin
      taps <= tap_data;
    end
  end

  // STAGE 1: HALF PRODUCTS
  // Each 10x8 product is split at the sample's nibble boundary and summed in
  // the next stage: tap times signed upper nibble and tap times unsigned lower nibble.
  function automatic logic signed [HALF_WIDTH-1:0] upper_product(input logic signed [9:0] tap, input logic signed [3:0] nibble);
    return HALF_WIDTH'(tap) * HALF_WIDTH'(nibble);
  endfunction

  function automatic logic signed [HALF_WIDTH-1:0] lower_product(input logic signed [9:0] tap, input logic [3:0] nibble);
    return HALF_WIDTH'(tap) * $signed(HALF_WIDTH'(nibble));
  endfunction

  logic signed [HALF_WIDTH-1:0] upper_ii [TERMS];
  logic signed [HALF_WIDTH-1:0] lower_ii [TERMS];
  logic signed [HALF_WIDTH-1:0] upper_qq [TERMS];
  logic signed [HALF_WIDTH-1:0] lower_qq [TERMS];
  logic signed [HALF_WIDTH-1:0] upper_iq [TERMS];
  logic signed [HALF_WIDTH-1:0] lower_iq [TERMS];
  logic signed [HALF_WIDTH-1:0] upper_qi [TERMS];
  logic signed [HALF_WIDTH-1:0] lower_qi [TERMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < TERMS; s++) begin
      upper_ii[s] <= upper_product(taps[20*s +: 10], window[16*s+4 +: 4]);
      lower_ii[s] <= lower_product(taps[20*s +: 10], window[16*s +: 4]);
      upper_qq[s] <= upper_product(taps[20*s+10 +: 10], window[16*s+12 +: 4]);
      lower_qq[s] <= lower_product(taps[20*s+10 +: 10], window[16*s+8 +: 4]);
      upper_iq[s] <= upper_product(taps[20*s +: 10], window[16*s+12 +: 4]);
      lower_iq[s] <= lower_product(taps[20*s +: 10], window[16*s+8 +: 4]);
      upper_qi[s] <= upper_product(taps[20*s+10 +: 10], window[16*s+4 +: 4]);
      lower_qi[s] <= lower_product(taps[20*s+10 +: 10], window[16*s +: 4]);
    end
  end

  // STAGE 2: COMPLEX PRODUCT OF EACH TAP
  logic signed [TERM_WIDTH-1:0] term_i [TERMS];
  logic signed [TERM_WIDTH-1:0] term_q [TERMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < TERMS; s++) begin
      term_i[s] <= (TERM_WIDTH'(upper_ii[s]) <<< 4) + TERM_WIDTH'(lower_ii[s])
                 - (TERM_WIDTH'(upper_qq[s]) <<< 4) - TERM_WIDTH'(lower_qq[s]);
      term_q[s] <= (TERM_WIDTH'(upper_iq[s]) <<< 4) + TERM_WIDTH'(lower_iq[s])
                 + (TERM_WIDTH'(upper_qi[s]) <<< 4) + TERM_WIDTH'(lower_qi[s]);
    end
  end

  // STAGE 3: SUM OF EACH FIR
  logic signed [PART_WIDTH-1:0] part_sum_i [2];
  logic signed [PART_WIDTH-1:0] part_sum_q [2];
  logic signed [PART_WIDTH-1:0] part_i [2];
  logic signed [PART_WIDTH-1:0] part_q [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      part_sum_i[f] = '0;
      part_sum_q[f] = '0;
      for (int j = 0; j < TAPS; j++) begin
        part_sum_i[f] = part_sum_i[f] + PART_WIDTH'(term_i[f*TAPS+j]);
        part_sum_q[f] = part_sum_q[f] + PART_WIDTH'(term_q[f*TAPS+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      part_i[f] <= part_sum_i[f];
      part_q[f] <= part_sum_q[f];
    end
  end

  // STAGE 4: BOTH FIRS AND ROUNDING
  logic signed [SHIFTED_WIDTH-1:0] rounded_i;
  logic signed [SHIFTED_WIDTH-1:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= SHIFTED_WIDTH'((SUM_WIDTH'(part_i[0]) + SUM_WIDTH'(part_i[1]) + SUM_WIDTH'(64)) >>> 7);
    rounded_q <= SHIFTED_WIDTH'((SUM_WIDTH'(part_q[0]) + SUM_WIDTH'(part_q[1]) + SUM_WIDTH'(64)) >>> 7);
  end

  // STAGE 5: SATURATION
  function automatic logic [9:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > SHIFTED_WIDTH'(511)) begin
      return 10'h1ff;
    end else if (value < -SHIFTED_WIDTH'(512)) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol <= '0;
    end else begin
      symbol <= {saturate(rounded_q), saturate(rounded_i)};
    end
  end

endmodule
