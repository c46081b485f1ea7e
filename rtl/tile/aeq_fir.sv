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
  output logic [19:0]         symbol        // {Q, I}, three cycles after the window
);

  localparam int TERMS = 2 * TAPS;
  localparam int PRODUCT_WIDTH = 18;
  localparam int PART_WIDTH = PRODUCT_WIDTH + $clog2(TAPS * 2);
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TAPS * 4);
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

  // STAGE 1: REAL PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product_ii [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] product_qq [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] product_iq [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] product_qi [TERMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < TERMS; s++) begin
      product_ii[s] <= PRODUCT_WIDTH'($signed(taps[20*s +: 10])) * PRODUCT_WIDTH'($signed(window[16*s +: 8]));
      product_qq[s] <= PRODUCT_WIDTH'($signed(taps[20*s+10 +: 10])) * PRODUCT_WIDTH'($signed(window[16*s+8 +: 8]));
      product_iq[s] <= PRODUCT_WIDTH'($signed(taps[20*s +: 10])) * PRODUCT_WIDTH'($signed(window[16*s+8 +: 8]));
      product_qi[s] <= PRODUCT_WIDTH'($signed(taps[20*s+10 +: 10])) * PRODUCT_WIDTH'($signed(window[16*s +: 8]));
    end
  end

  // STAGE 2: SUM OF EACH FIR
  logic signed [PART_WIDTH-1:0] part_sum_i [2];
  logic signed [PART_WIDTH-1:0] part_sum_q [2];
  logic signed [PART_WIDTH-1:0] part_i [2];
  logic signed [PART_WIDTH-1:0] part_q [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      part_sum_i[f] = '0;
      part_sum_q[f] = '0;
      for (int j = 0; j < TAPS; j++) begin
        part_sum_i[f] = part_sum_i[f] + PART_WIDTH'(product_ii[f*TAPS+j]) - PART_WIDTH'(product_qq[f*TAPS+j]);
        part_sum_q[f] = part_sum_q[f] + PART_WIDTH'(product_iq[f*TAPS+j]) + PART_WIDTH'(product_qi[f*TAPS+j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      part_i[f] <= part_sum_i[f];
      part_q[f] <= part_sum_q[f];
    end
  end

  // STAGE 3: BOTH FIRS, ROUNDING AND SATURATION
  function automatic logic [9:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > SHIFTED_WIDTH'(511)) begin
      return 10'h1ff;
    end else if (value < -SHIFTED_WIDTH'(512)) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  logic signed [SHIFTED_WIDTH-1:0] rounded_i;
  logic signed [SHIFTED_WIDTH-1:0] rounded_q;

  always_comb begin
    rounded_i = SHIFTED_WIDTH'((SUM_WIDTH'(part_i[0]) + SUM_WIDTH'(part_i[1]) + SUM_WIDTH'(64)) >>> 7);
    rounded_q = SHIFTED_WIDTH'((SUM_WIDTH'(part_q[0]) + SUM_WIDTH'(part_q[1]) + SUM_WIDTH'(64)) >>> 7);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol <= '0;
    end else begin
      symbol <= {saturate(rounded_q), saturate(rounded_i)};
    end
  end

endmodule
