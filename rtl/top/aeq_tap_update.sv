// Tap update of one output polarization: gradient sums, step rule, tap accumulators and broadcast.
module aeq_tap_update #(
  parameter int TAPS       = 3,
  parameter int INIT_INDEX = 1   // tap index of the 1.0 centre spike
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic                  scan_en,

  // gradient streams of the four lanes, after their transport registers
  input  logic [3:0]            grad_valid,
  input  logic [4*49-1:0]       grad_data,

  // committed configuration and commit strobes
  input  logic                  adapt_en,
  input  logic [15:0]           step_min,
  input  logic [15:0]           step_max,
  input  logic [15:0]           step_init,
  input  logic                  reinit,
  input  logic                  step_load,

  // broadcast register
  output logic                  tap_load,
  output logic [40*TAPS-1:0]    tap_data
);

  localparam int POSITIONS  = 2 * TAPS;
  localparam int LOOP_LIMIT = 10;
  localparam logic [15:0] STEP_RESET = 16'h1000;
  localparam logic [23:0] ACC_ONE    = 24'h40_0000;   // 1.0 with 22 fractional bits

  // INPUT REGISTER (LOOP CYCLE 2)
  logic [3:0]  in_valid;
  logic [48:0] in_word [4];

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= '0;
    end else begin
      in_valid <= grad_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      in_word[i] <= grad_data[49*i +: 49];
    end
  end

  // STREAM DECODE
  // The four lanes run in lock step, so lane 0 gives the kind of beat.
  logic       in_stream;
  logic       in_energy;
  logic       in_gradient;
  logic [3:0] grad_count;
  logic       apply;

  assign in_stream   = &in_valid;
  assign in_energy   = in_stream & in_word[0][48];
  assign in_gradient = in_stream & ~in_word[0][48];

  always_ff @(posedge clk) begin
    if (clear) begin
      grad_count <= '0;
    end else if (in_energy) begin
      grad_count <= '0;
    end else if (in_gradient) begin
      grad_count <= grad_count + 4'd1;
    end
  end

  // SUM OF FOUR LANES (LOOP CYCLE 3)
  // The energy and the in-phase gradient share one adder tree and one
  // multiplier operand register; the energy field is the wider one.
  logic               energy_kind;
  logic [27:0]        addend_ie [4];
  logic [8:0]         addend_count [4];
  logic [25:0]        addend_q [4];
  logic [27:0]        sum_ie_next;
  logic [8:0]         count_next;
  logic signed [25:0] grad_q_next;

  assign energy_kind = in_word[0][48];

  for (genvar i = 0; i < 4; i++) begin : gen_addend
    assign addend_ie[i]    = energy_kind ? {2'b00, in_word[i][25:0]} : {{4{in_word[i][23]}}, in_word[i][23:0]};
    assign addend_count[i] = {2'b00, in_word[i][32:26]};
    assign addend_q[i]     = {{2{in_word[i][47]}}, in_word[i][47:24]};
  end

  assign sum_ie_next = addend_ie[0] + addend_ie[1] + addend_ie[2] + addend_ie[3];
  assign count_next  = addend_count[0] + addend_count[1] + addend_count[2] + addend_count[3];
  assign grad_q_next = addend_q[0] + addend_q[1] + addend_q[2] + addend_q[3];

  logic               sum_energy;
  logic               sum_gradient;
  logic               sum_last;
  logic [15:0]        step;
  logic [27:0]        energy_ref;
  logic [8:0]         count_ref;
  logic signed [28:0] operand_i;      // in-phase gradient, or Esum
  logic signed [28:0] operand_q;      // quadrature gradient, or Eref
  logic [15:0]        multiplier_i;   // step, or Cref
  logic [15:0]        multiplier_q;   // step, or Csum
  logic [8:0]         count_sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_energy   <= 1'b0;
      sum_gradient <= 1'b0;
    end else begin
      sum_energy   <= in_energy;
      sum_gradient <= in_gradient & apply;
    end
  end

  // The step changes while the idle beat after an energy beat is in these
  // registers, so they can take the step register as it stands.
  always_ff @(posedge clk) begin
    sum_last <= grad_count == 4'(POSITIONS - 1);
    if (energy_kind) begin
      operand_i    <= {1'b0, sum_ie_next};
      operand_q    <= {1'b0, energy_ref};
      multiplier_i <= {7'd0, count_ref};
      multiplier_q <= {7'd0, count_next};
    end else begin
      operand_i    <= {sum_ie_next[27], sum_ie_next};
      operand_q    <= 29'(grad_q_next);
      multiplier_i <= step;
      multiplier_q <= step;
    end
  end

  assign count_sum = multiplier_q[8:0];

  // STEP MULTIPLY AND CROSS PRODUCTS (LOOP CYCLE 4)
  // On the energy beat the two step multipliers form the cross products
  // Esum * Cref and Eref * Csum; gradients follow three cycles later. The
  // products are registered in carry-save form and added up in cycle 5,
  // where the accumulator add and the compare absorb the carry propagation.
  localparam int PRODUCT = 43;

  logic [PRODUCT-1:0] product_sum_i;
  logic [PRODUCT-1:0] product_carry_i;
  logic [PRODUCT-1:0] product_sum_q;
  logic [PRODUCT-1:0] product_carry_q;
  logic               count_used;
  logic               ref_valid;

  aeq_multiply #(.A_WIDTH(29), .P_WIDTH(PRODUCT)) u_multiply_i (
    .a             (operand_i),
    .b             (multiplier_i),
    .product_sum   (product_sum_i),
    .product_carry (product_carry_i)
  );

  aeq_multiply #(.A_WIDTH(29), .P_WIDTH(PRODUCT)) u_multiply_q (
    .a             (operand_q),
    .b             (multiplier_q),
    .product_sum   (product_sum_q),
    .product_carry (product_carry_q)
  );

  assign count_used = adapt_en & (count_sum != 9'd0);

  logic               mul_gradient;
  logic               mul_last;
  logic               cmp_energy;
  logic               cmp_used;
  logic [PRODUCT-1:0] partial_sum_i;
  logic [PRODUCT-1:0] partial_carry_i;
  logic [PRODUCT-1:0] partial_sum_q;
  logic [PRODUCT-1:0] partial_carry_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      mul_gradient <= 1'b0;
      mul_last     <= 1'b0;
      cmp_energy   <= 1'b0;
      cmp_used     <= 1'b0;
    end else begin
      mul_gradient <= sum_gradient;
      mul_last     <= sum_gradient & sum_last;
      cmp_energy   <= sum_energy;
      cmp_used     <= sum_energy & count_used;
    end
  end

  always_ff @(posedge clk) begin
    partial_sum_i   <= product_sum_i;
    partial_carry_i <= product_carry_i;
    partial_sum_q   <= product_sum_q;
    partial_carry_q <= product_carry_q;
  end

  // The reference moves to this stream once its cross products are taken.
  always_ff @(posedge clk) begin
    if (clear) begin
      energy_ref <= '0;
      count_ref  <= '0;
    end else if (sum_energy & count_used) begin
      energy_ref <= operand_i[27:0];
      count_ref  <= count_sum;
    end
  end

  // STEP RULE (LOOP CYCLE 5 OF THE ENERGY BEAT)
  // Both cross products are below 2^37, so their difference modulo 2^43
  // read as a signed number is exact.
  logic [PRODUCT-1:0] cross_difference;   // Esum * Cref - Eref * Csum
  logic [16:0] step_up_wide;
  logic [15:0] step_up;
  logic [15:0] step_down_wide;
  logic [15:0] step_down;
  logic        energy_rose;
  logic        energy_fell;
  logic [15:0] step_next;

  assign cross_difference = partial_sum_i + partial_carry_i - partial_sum_q - partial_carry_q;
  assign step_up_wide   = {1'b0, step} + {4'b0000, step[15:3]} + 17'd1;
  assign step_up        = (step_up_wide > {1'b0, step_max}) ? step_max : step_up_wide[15:0];
  assign step_down_wide = step - {3'b000, step[15:3]};
  assign step_down      = (step_down_wide < step_min) ? step_min : step_down_wide;
  assign energy_rose    = ~cross_difference[PRODUCT-1] & (cross_difference != '0);
  assign energy_fell    = cross_difference[PRODUCT-1];
  assign step_next      = energy_rose ? step_up : (energy_fell ? step_down : step);

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= STEP_RESET;
    end else if (step_load) begin
      step <= step_init;
    end else if (cmp_energy & cmp_used & ref_valid) begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear | reinit) begin
      ref_valid <= 1'b0;
      apply     <= 1'b0;
    end else if (cmp_energy) begin
      ref_valid <= ref_valid | cmp_used;
      apply     <= cmp_used & ref_valid;
    end
  end

  // TAP ACCUMULATORS (LOOP CYCLE 5)
  // Gradients arrive in tap order, so the bank rotates by one position per
  // gradient: position 0 is always the tap being updated, and the whole
  // stream brings every tap back to its own position.
  // The tap is added at bit 13 of the product, so bits 42:13 of the sum are
  // acc + ((G * STEP) >>> 13) modulo 2^30; the true sum fits in 30 bits.
  logic [PRODUCT-1:0] wide_i;
  logic [PRODUCT-1:0] wide_q;
  // Packed, so that each 24-bit word keeps its own register names through
  // synthesis (with unpacked arrays the netlist's accumulator registers no
  // longer matched the RTL's by name).
  logic [POSITIONS-1:0][23:0] acc_i;
  logic [POSITIONS-1:0][23:0] acc_q;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic signed [23:0] clamped_i;
  logic signed [23:0] clamped_q;
  logic               acc_reload;
  logic               acc_enable;
  logic               acc_clk;

  assign wide_i     = {30'(signed'(acc_i[0])), 13'd0} + partial_sum_i + partial_carry_i;
  assign wide_q     = {30'(signed'(acc_q[0])), 13'd0} + partial_sum_q + partial_carry_q;
  assign sum_i      = wide_i[PRODUCT-1:13];
  assign sum_q      = wide_q[PRODUCT-1:13];

  // The low bits only carry into bit 13.
  logic unused_fraction;

  assign unused_fraction = ^{wide_i[12:0], wide_q[12:0]};
  assign clamped_i  = clamp24(sum_i);
  assign clamped_q  = clamp24(sum_q);
  assign acc_reload = clear | reinit;
  assign acc_enable = acc_reload | mul_gradient;

  aeq_icg u_icg_acc (
    .clk       (clk),
    .enable    (acc_enable),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int s = 0; s < POSITIONS; s++) begin
      if (acc_reload) begin
        acc_i[s] <= (s == INIT_INDEX) ? ACC_ONE : 24'h00_0000;
        acc_q[s] <= '0;
      end else if (s == POSITIONS - 1) begin
        acc_i[s] <= clamped_i;
        acc_q[s] <= clamped_q;
      end else begin
        acc_i[s] <= acc_i[s+1];
        acc_q[s] <= acc_q[s+1];
      end
    end
  end

  logic update_last;

  always_ff @(posedge clk) begin
    if (acc_reload) begin
      update_last <= 1'b0;
    end else begin
      update_last <= mul_last;
    end
  end

  // BROADCAST REGISTER (LOOP CYCLE 6)
  // The initial taps go out in the first cycle after reset and at a
  // committed re-initialization; new taps go out once per used stream.
  logic                 started;
  logic                 load_initial;
  logic                 bcast_enable;
  logic                 bcast_clk;
  logic [40*TAPS-1:0]   taps_rounded;
  logic [40*TAPS-1:0]   taps_initial;

  always_ff @(posedge clk) begin
    if (clear) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign load_initial = ~started | reinit;
  assign bcast_enable = load_initial | update_last;

  for (genvar s = 0; s < POSITIONS; s++) begin : gen_round
    assign taps_rounded[20*s +: 10]      = round10(acc_i[s][23:13]);
    assign taps_rounded[20*s + 10 +: 10] = round10(acc_q[s][23:13]);
    assign taps_initial[20*s +: 20]      = (s == INIT_INDEX) ? 20'h0_0100 : 20'h0_0000;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      tap_load <= 1'b0;
    end else begin
      tap_load <= bcast_enable;
    end
  end

  aeq_icg u_icg_bcast (
    .clk       (clk),
    .enable    (bcast_enable),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    tap_data <= load_initial ? taps_initial : taps_rounded;
  end

  // LOOP LATENCY CHECK
  // Counts the loop cycles after the last gradient reached the input
  // register, until the broadcast register takes the new taps.
  logic       loop_pending;
  logic [3:0] loop_age;

  always_ff @(posedge clk) begin
    if (clear) begin
      loop_pending <= 1'b0;
      loop_age     <= '0;
    end else if (in_gradient & apply & (grad_count == 4'(POSITIONS - 1))) begin
      loop_pending <= 1'b1;
      loop_age     <= 4'd3;
    end else if (update_last) begin
      loop_pending <= 1'b0;
    end else if (loop_pending) begin
      loop_age <= loop_age + 4'd1;
    end
  end

  // Broadcast, transport and tile tap input take three more cycles. The check is armed
  // by the first reset, so that a random power-up state is never judged.
  logic loop_check_armed = 1'b0;

  always @(posedge clk) begin
    if (clear) begin
      loop_check_armed <= 1'b1;
    end
    if (loop_check_armed && loop_pending) begin
      assert (loop_age + 4'd4 <= 4'(LOOP_LIMIT))
        else $error("tap update loop longer than %0d cycles", LOOP_LIMIT);
    end
  end

  // ARITHMETIC
  function automatic logic signed [23:0] clamp24(input logic signed [29:0] value);
    if (value > 30'sd8388607) begin
      return 24'sh7F_FFFF;
    end
    if (value < -30'sd8388608) begin
      return 24'sh80_0000;
    end
    return value[23:0];
  endfunction

  // sat10((acc + 8192) >>> 14) from acc[23:13]; only the largest values
  // can overflow.
  function automatic logic [9:0] round10(input logic [10:0] upper);
    if (upper == 11'h3FF) begin
      return 10'h1FF;
    end
    return upper[10:1] + {9'd0, upper[0]};
  endfunction

endmodule
