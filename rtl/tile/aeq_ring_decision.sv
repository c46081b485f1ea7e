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
  output logic [31:0]       error,          // {eQ, eI}, four cycles after the symbol
  output logic              error_valid
);

  // SYMBOL AND VALID PIPELINE
  logic [2:0][19:0] symbol_pipe;
  logic [3:0]       valid_pipe;

  always_ff @(posedge clk) begin
    symbol_pipe <= {symbol_pipe[1:0], symbol};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], symbol_valid};
    end
  end

  assign error_valid = valid_pipe[3];

  // STAGE 1: POWER
  // The square is built from the partial products of the one's complement
  // magnitude m, y*y = m*m + s*(2m+1) with s the sign. A squarer has half the
  // rows of a multiplier, which keeps this stage inside the cycle.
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

  logic [15:0] power;

  always_ff @(posedge clk) begin
    power <= 16'((20'(square(symbol[9:0])) + 20'(square(symbol[19:10]))) >> 4);
  end

  // STAGE 2: RING, DISTANCE AND WEIGHT FACTOR
  logic        [7:0]      edge_used;
  logic        [7:0]      above_edge;
  logic        [7:0]      near_edge;
  logic        [3:0]      ring;
  logic signed [16:0]     ring_distance [9];
  logic signed [16:0]     distance_next;
  logic signed [16:0]     distance;
  logic        [8:0]      weight_factor;

  always_comb begin
    ring = '0;
    for (int i = 0; i < 8; i++) begin
      edge_used[i] = (i < 2) || format;
      above_edge[i] = edge_used[i] && (power >= ring_edge[i]);
      near_edge[i] = edge_used[i] && ($signed({2'b00, power}) > $signed(band_low[i])) && ({1'b0, power} < band_high[i]);
      ring = ring + 4'(above_edge[i]);
    end
  end

  // The nine distances are formed beside the compares and picked by an AND-OR select.
  always_comb begin
    distance_next = '0;
    for (int k = 0; k < 9; k++) begin
      ring_distance[k] = $signed({1'b0, radius_sq[k]}) - $signed({1'b0, power});
      distance_next = distance_next | ({17{ring == 4'(k)}} & ring_distance[k]);
    end
  end

  always_ff @(posedge clk) begin
    distance <= distance_next;
    weight_factor <= (|near_edge) ? {1'b0, weight} : 9'd256;
  end

  // STAGE 3: WEIGHTED DISTANCE
  logic signed [25:0] weighted_product;
  logic signed [16:0] weighted_distance;

  always_comb begin
    weighted_product = 26'(distance) * 26'($signed({1'b0, weight_factor}));
  end

  always_ff @(posedge clk) begin
    weighted_distance <= 17'(weighted_product >>> 8);
  end

  // STAGE 4: ERROR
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
    error_product_i = 27'($signed(symbol_pipe[2][9:0])) * 27'(weighted_distance) + 27'sd128;
    error_product_q = 27'($signed(symbol_pipe[2][19:10])) * 27'(weighted_distance) + 27'sd128;
  end

  always_ff @(posedge clk) begin
    error <= {saturate(19'(error_product_q >>> 8)), saturate(19'(error_product_i >>> 8))};
  end

endmodule
