// Gradient engine: partial gradients, error energy and count of one block, and their stream.
module aeq_grad_engine #(
  parameter int TAPS = 3,
  parameter int INDEX_WIDTH = $clog2(2 * TAPS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [63:0]            read_word,          // record word from the store
  input  logic [1:0]             read_word_index,
  input  logic                   read_first_record,
  input  logic                   bank_load,
  input  logic                   send_energy,
  input  logic                   send_gradient,
  input  logic [INDEX_WIDTH-1:0] gradient_index,
  output logic                   grad_valid,
  output logic [48:0]            grad_data
);

  localparam int TERMS = 2 * TAPS;
  localparam int LANES = 4;
  localparam int GROUPS = (TERMS + LANES - 1) / LANES;

  // ERROR AND SAMPLE REGISTERS
  // Each lane and the energy path get their own copy of the record's error to
  // keep the multiplier operand fanout low. An invalid record is held as a zero
  // error, so it adds nothing anywhere.
  logic signed [15:0] lane_error_i [LANES];
  logic signed [15:0] lane_error_q [LANES];
  logic        [15:0] lane_sample [LANES];
  logic signed [15:0] energy_error_i;
  logic signed [15:0] energy_error_q;
  logic               error_valid;
  logic               error_first;
  logic               error_new;
  logic [1:0]         sample_word;
  logic               sample_first;

  always_ff @(posedge clk) begin
    if (read_word_index == 2'd0) begin
      for (int k = 0; k < LANES; k++) begin
        lane_error_i[k] <= read_word[32] ? read_word[15:0] : 16'd0;
        lane_error_q[k] <= read_word[32] ? read_word[31:16] : 16'd0;
      end
      energy_error_i <= read_word[32] ? read_word[15:0] : 16'd0;
      energy_error_q <= read_word[32] ? read_word[31:16] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_sample[k] <= read_word[16*k +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_first <= 1'b0;
      error_new <= 1'b0;
      sample_word <= '0;
      sample_first <= 1'b0;
    end else begin
      error_new <= (read_word_index == 2'd0);
      if (read_word_index == 2'd0) begin
        error_valid <= read_word[32];
        error_first <= read_first_record;
      end
      sample_word <= read_word_index;
      sample_first <= read_first_record;
    end
  end

  // LANE HALF PRODUCTS
  // Lane k takes window sample 4(w-1)+k of record word w. Each 16x8 product is
  // split at the sample's nibble boundary and summed in the next stage.
  function automatic logic signed [19:0] upper_product(input logic signed [15:0] factor, input logic signed [3:0] nibble);
    return 20'(factor) * 20'(nibble);
  endfunction

  function automatic logic signed [19:0] lower_product(input logic signed [15:0] factor, input logic [3:0] nibble);
    return 20'(factor) * 20'(nibble);
  endfunction

  logic signed [19:0] upper_ii [LANES];
  logic signed [19:0] lower_ii [LANES];
  logic signed [19:0] upper_qq [LANES];
  logic signed [19:0] lower_qq [LANES];
  logic signed [19:0] upper_qi [LANES];
  logic signed [19:0] lower_qi [LANES];
  logic signed [19:0] upper_iq [LANES];
  logic signed [19:0] lower_iq [LANES];
  logic [1:0]         half_word;
  logic               half_first;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      upper_ii[k] <= upper_product(lane_error_i[k], lane_sample[k][7:4]);
      lower_ii[k] <= lower_product(lane_error_i[k], lane_sample[k][3:0]);
      upper_qq[k] <= upper_product(lane_error_q[k], lane_sample[k][15:12]);
      lower_qq[k] <= lower_product(lane_error_q[k], lane_sample[k][11:8]);
      upper_qi[k] <= upper_product(lane_error_q[k], lane_sample[k][7:4]);
      lower_qi[k] <= lower_product(lane_error_q[k], lane_sample[k][3:0]);
      upper_iq[k] <= upper_product(lane_error_i[k], lane_sample[k][15:12]);
      lower_iq[k] <= lower_product(lane_error_i[k], lane_sample[k][11:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_word <= '0;
      half_first <= 1'b0;
    end else begin
      half_word <= sample_word;
      half_first <= sample_first;
    end
  end

  // LANE PRODUCTS
  logic signed [23:0] product_ii [LANES];
  logic signed [23:0] product_qq [LANES];
  logic signed [23:0] product_qi [LANES];
  logic signed [23:0] product_iq [LANES];
  logic [GROUPS-1:0]  product_select;
  logic [GROUPS-1:0]  product_write;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_ii[k] <= (24'(upper_ii[k]) <<< 4) + 24'(lower_ii[k]);
      product_qq[k] <= (24'(upper_qq[k]) <<< 4) + 24'(lower_qq[k]);
      product_qi[k] <= (24'(upper_qi[k]) <<< 4) + 24'(lower_qi[k]);
      product_iq[k] <= (24'(upper_iq[k]) <<< 4) + 24'(lower_iq[k]);
    end
  end

  // The group decode is registered here, a stage ahead of the lane select.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_select <= '0;
      product_write <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        product_select[g] <= !half_first && (half_word == 2'(g + 1));
        product_write[g] <= (half_word == 2'(g + 1));
      end
    end
  end

  // LANE PRODUCT SUMS
  // eI*xI + eQ*xQ and eQ*xI - eI*xQ of one sample.
  logic signed [24:0] product_i [LANES];
  logic signed [24:0] product_q [LANES];
  logic [GROUPS-1:0]  sum_select;
  logic [GROUPS-1:0]  sum_write;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      product_i[k] <= 25'(product_ii[k]) + 25'(product_qq[k]);
      product_q[k] <= 25'(product_qi[k]) - 25'(product_iq[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_select <= '0;
      sum_write <= '0;
    end else begin
      sum_select <= product_select;
      sum_write <= product_write;
    end
  end

  // LANE ACCUMULATE
  logic signed [31:0] gradient_i [TERMS];
  logic signed [31:0] gradient_q [TERMS];
  logic signed [31:0] lane_base_i [LANES];
  logic signed [31:0] lane_base_q [LANES];
  logic signed [31:0] lane_sum_i [LANES];
  logic signed [31:0] lane_sum_q [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_base_i[k] = '0;
      lane_base_q[k] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (LANES * g + k < TERMS) begin
          lane_base_i[k] = lane_base_i[k] | ({32{sum_select[g]}} & gradient_i[LANES*g+k]);
          lane_base_q[k] = lane_base_q[k] | ({32{sum_select[g]}} & gradient_q[LANES*g+k]);
        end
      end
      lane_sum_i[k] = lane_base_i[k] + 32'(product_i[k]);
      lane_sum_q[k] = lane_base_q[k] + 32'(product_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < TERMS; s++) begin
      if (sum_write[s / LANES]) begin
        gradient_i[s] <= lane_sum_i[s % LANES];
        gradient_q[s] <= lane_sum_q[s % LANES];
      end
    end
  end

  // ENERGY PARTIAL SQUARES
  // e*e = 65536 h*h + 512 h*l + l*l, with h the signed upper byte and l the lower byte.
  logic        [15:0] square_hh_i;
  logic signed [16:0] square_hl_i;
  logic        [15:0] square_ll_i;
  logic        [15:0] square_hh_q;
  logic signed [16:0] square_hl_q;
  logic        [15:0] square_ll_q;
  logic               square_new;
  logic               square_valid;
  logic               square_first;

  always_ff @(posedge clk) begin
    square_hh_i <= 16'($signed(energy_error_i[15:8])) * 16'($signed(energy_error_i[15:8]));
    square_hl_i <= 17'($signed(energy_error_i[15:8])) * $signed({9'd0, energy_error_i[7:0]});
    square_ll_i <= 16'(energy_error_i[7:0]) * 16'(energy_error_i[7:0]);
    square_hh_q <= 16'($signed(energy_error_q[15:8])) * 16'($signed(energy_error_q[15:8]));
    square_hl_q <= 17'($signed(energy_error_q[15:8])) * $signed({9'd0, energy_error_q[7:0]});
    square_ll_q <= 16'(energy_error_q[7:0]) * 16'(energy_error_q[7:0]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_new <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
    end else begin
      square_new <= error_new;
      square_valid <= error_valid;
      square_first <= error_first;
    end
  end

  // ENERGY SQUARES
  logic [30:0] square_i;
  logic [30:0] square_q;
  logic        sum_new;
  logic        sum_valid;
  logic        sum_first;

  always_ff @(posedge clk) begin
    square_i <= 31'((33'(square_hh_i) << 16) + (33'(square_hl_i) <<< 9) + 33'(square_ll_i));
    square_q <= 31'((33'(square_hh_q) << 16) + (33'(square_hl_q) <<< 9) + 33'(square_ll_q));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_new <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_new <= square_new;
      sum_valid <= square_valid;
      sum_first <= square_first;
    end
  end

  // ENERGY TERM
  logic [19:0] energy_term;
  logic        term_new;
  logic        term_valid;
  logic        term_first;

  always_ff @(posedge clk) begin
    energy_term <= 20'((32'(square_i) + 32'(square_q)) >> 12);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_new <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_new <= sum_new;
      term_valid <= sum_valid;
      term_first <= sum_first;
    end
  end

  // ENERGY AND COUNT
  logic [25:0] energy;
  logic [6:0]  count;

  always_ff @(posedge clk) begin
    if (reset) begin
      energy <= '0;
      count <= '0;
    end else if (term_new) begin
      energy <= (term_first ? 26'd0 : energy) + 26'(energy_term);
      count <= (term_first ? 7'd0 : count) + 7'(term_valid);
    end
  end

  // OUTPUT BANK
  logic        bank_clk;
  logic [47:0] bank [TERMS];

  aeq_icg u_bank_gate (
    .clk       (clk),
    .enable    (bank_load),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int s = 0; s < TERMS; s++) begin
      bank[s] <= {gradient_q[s][31:8], gradient_i[s][31:8]};
    end
  end

  // STREAM OUTPUT REGISTER
  logic [47:0] bank_selected;

  always_comb begin
    bank_selected = '0;
    for (int s = 0; s < TERMS; s++) begin
      bank_selected = bank_selected | ({48{gradient_index == INDEX_WIDTH'(s)}} & bank[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grad_valid <= 1'b0;
      grad_data <= '0;
    end else if (send_energy) begin
      grad_valid <= 1'b1;
      grad_data <= {1'b1, 15'd0, count, energy};
    end else if (send_gradient) begin
      grad_valid <= 1'b1;
      grad_data <= {1'b0, bank_selected};
    end else begin
      grad_valid <= 1'b0;
      grad_data <= '0;
    end
  end

endmodule
