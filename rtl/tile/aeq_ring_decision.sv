// Ring decision and weighted radius-directed error of one symbol per cycle.
module aeq_ring_decision (
  input  logic              clk,
  input  logic              reset,
  input  logic [19:0]       symbol,         // tile output register
  input  logic              symbol_valid,
  input  logic [8:0][15:0]  radius_sq,      // active set
  input  logic [7:0][15:0]  ring_edge,
  input  logic [7:0][17:0]  band_low,       // EDGE - BAND
  input  logic [7:0][16:0]  band_high,      // EDGE + BAND
  input  logic [7:0]        weight,
  input  logic              format,
  output logic [31:0]       error,          // {eQ, eI}, seven cycles after the symbol
  output logic              error_valid
);

  // SYMBOL AND VALID PIPELINE
  logic [4:0][19:0] symbol_pipe;
  logic [6:0]       valid_pipe;

  always_ff @(posedge clk) begin
    symbol_pipe <= {symbol_pipe[3:0], symbol};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], symbol_valid};
    end
  end

  assign error_valid = valid_pipe[6];

  // STAGE 1: SQUARES
  // The square is built from the partial products of the one's complement
  // magnitude m, y*y = m*m + s*(2m+1) with s the sign. A squarer has half the
  // rows of a multiplier.
  function automatic logic [18:0] square(input logic [9:0] value);
    logic        sign;
    logic [8:0]  magnitude;
    logic [18:0] sum;
    sign = value[9];
    magnitude = value[8:0] ^ {9{sign}};
    sum = 19'(sign) + (19'(magnitude & {9{sign}}) << 1);
    for (int i = 0; i < 9; i++) begin
      sum = sum + (19'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 9; j++) begin
        sum = sum + (19'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  logic [18:0] square_i;
  logic [18:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= square(symbol[9:0]);
    square_q <= square(symbol[19:10]);
  end

  // STAGE 2: POWER
  logic [15:0] power;

  always_ff @(posedge clk) begin
    power <= 16'((20'(square_i) + 20'(square_q)) >> 4);
  end

  // STAGE 3: RING, WEIGHT FACTOR AND CANDIDATE DISTANCES
  // The active set is used only here. All nine distances are formed beside the
  // compares, so the next stage only selects one.
  logic        [7:0]  edge_used;
  logic        [7:0]  above_edge;
  logic        [7:0]  near_edge;
  logic        [3:0]  ring_count;
  logic        [8:0]  ring_select;
  logic signed [16:0] candidate [9];
  logic        [8:0]  weight_factor;

  always_comb begin
    ring_count = '0;
    for (int i = 0; i < 8; i++) begin
      edge_used[i] = (i < 2) || format;
      above_edge[i] = edge_used[i] && (power >= ring_edge[i]);
      near_edge[i] = edge_used[i] && ($signed({2'b00, power}) > $signed(band_low[i])) && ({1'b0, power} < band_high[i]);
      ring_count = ring_count + 4'(above_edge[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 9; k++) begin
      ring_select[k] <= (ring_count == 4'(k));
      candidate[k] <= $signed({1'b0, radius_sq[k]}) - $signed({1'b0, power});
    end
    weight_factor <= (|near_edge) ? {1'b0, weight} : 9'd256;
  end

  // STAGE 4: DISTANCE SELECT AND WEIGHT PARTIAL PRODUCTS
  // d*wf is split into three 3-bit digits of wf, summed in the next stage.
  logic signed [16:0] distance;
  logic signed [19:0] weight_part [3];

  always_comb begin
    distance = '0;
    for (int k = 0; k < 9; k++) begin
      distance = distance | ({17{ring_select[k]}} & candidate[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      weight_part[g] <= 20'(distance) * $signed({17'd0, weight_factor[3*g +: 3]});
    end
  end

  // STAGE 5: WEIGHTED DISTANCE
  logic signed [25:0] weighted_product;
  logic signed [16:0] weighted_distance;

  always_comb begin
    weighted_product = 26'(weight_part[0]) + (26'(weight_part[1]) <<< 3) + (26'(weight_part[2]) <<< 6);
  end

  always_ff @(posedge clk) begin
    weighted_distance <= 17'(weighted_product >>> 8);
  end

  // STAGE 6: ERROR HALF PRODUCTS
  // y*dw is split at bit 5 of y: dw times the signed upper half and dw times
  // the unsigned lower half with the rounding constant.
  logic signed [21:0] upper_i;
  logic signed [21:0] lower_i;
  logic signed [21:0] upper_q;
  logic signed [21:0] lower_q;

  always_ff @(posedge clk) begin
    upper_i <= 22'($signed(symbol_pipe[4][9:5])) * 22'(weighted_distance);
    lower_i <= $signed({17'd0, symbol_pipe[4][4:0]}) * 22'(weighted_distance) + 22'sd128;
    upper_q <= 22'($signed(symbol_pipe[4][19:15])) * 22'(weighted_distance);
    lower_q <= $signed({17'd0, symbol_pipe[4][14:10]}) * 22'(weighted_distance) + 22'sd128;
  end

  // STAGE 7: ERROR
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [26:0] error_product_i;
  logic signed [26:0] error_product_q;

  always_comb begin
    error_product_i = (27'(upper_i) <<< 5) + 27'(lower_i);
    error_product_q = (27'(upper_q) <<< 5) + 27'(lower_q);
  end

  always_ff @(posedge clk) begin
    error <= {saturate(19'(error_product_q >>> 8)), saturate(19'(error_product_i >>> 8))};
  end

endmodule
