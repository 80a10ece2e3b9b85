// One lane of the blend multiply-add, t = a * b + c rounded once to FP16.
// Stage 1 multiplies the significands exactly and shifts the addend into a
// 37-bit window whose bottom bit collects whatever falls below it. Stage 2
// adds or subtracts and counts leading zeros, and stage 3 normalizes, rounds
// to nearest even and flushes results below 2^-14 to signed zero. NaN,
// infinity, zero operands and an addend that swamps the product skip the
// datapath with a result fixed in stage 1.
module blend_fma (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] t
);

  import blend_pkg::*;

  // Operand classes, subnormals read as zero
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_infinite;
  logic b_infinite;
  logic c_infinite;
  logic product_sign;
  logic product_infinite;
  logic product_zero;
  logic any_nan;

  assign a_zero = a[14:10] == 5'd0;
  assign b_zero = b[14:10] == 5'd0;
  assign c_zero = c[14:10] == 5'd0;
  assign a_infinite = a[14:0] == FP16_INF[14:0];
  assign b_infinite = b[14:0] == FP16_INF[14:0];
  assign c_infinite = c[14:0] == FP16_INF[14:0];
  assign product_sign = a[15] ^ b[15];
  assign product_infinite = a_infinite | b_infinite;
  assign product_zero = a_zero | b_zero;

  assign any_nan = is_nan(a[14:0]) | is_nan(b[14:0]) | is_nan(c[14:0])
                 | (product_infinite & product_zero)
                 | (product_infinite & c_infinite & (product_sign ^ c[15]));

  // Addend position: the window bit of the addend's LSB is 26 - alignment.
  // A negative alignment puts the whole product below a quarter of the
  // addend's ulp, and the result is then the addend itself.
  logic [6:0] alignment;
  logic       addend_dominates;

  assign alignment = 7'(a[14:10]) + 7'(b[14:10]) - 7'(c[14:10]) - 7'd2;
  assign addend_dominates = ~c_zero & alignment[6];

  logic        special;
  logic [15:0] special_value;

  assign special = any_nan | product_infinite | c_infinite | product_zero | addend_dominates;

  always_comb begin
    if (any_nan)
      special_value = FP16_NAN;
    else if (product_infinite)
      special_value = {product_sign, FP16_INF[14:0]};
    else if (product_zero & c_zero)
      special_value = {product_sign & c[15], 15'd0};
    else
      special_value = c;
  end

  // Exact product and aligned addend
  logic [21:0] product;
  logic [10:0] addend_mantissa;
  logic [73:0] addend_wide;
  logic [36:0] addend_aligned;

  assign product = 22'({1'b1, a[9:0]}) * 22'({1'b1, b[9:0]});
  assign addend_mantissa = c_zero ? 11'd0 : {1'b1, c[9:0]};
  assign addend_wide = {addend_mantissa, 63'd0} >> alignment[5:0];
  assign addend_aligned = {addend_wide[73:38], |addend_wide[37:0]};

  // Stage 1 registers
  logic        stage1_clk;
  logic        stage1_special;
  logic [15:0] stage1_special_value;
  logic [21:0] stage1_product;
  logic [36:0] stage1_addend;
  logic        stage1_product_sign;
  logic        stage1_addend_sign;
  logic [5:0]  stage1_exponent_sum;

  rop_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_special <= special;
    stage1_special_value <= special_value;
    stage1_product <= product;
    stage1_addend <= addend_aligned;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= c[15];
    stage1_exponent_sum <= 6'(a[14:10]) + 6'(b[14:10]);
  end

  // Add or subtract in the window
  logic [36:0] product_window;
  logic        effective_subtract;
  logic [37:0] raw_sum;
  logic        negative;
  logic [36:0] magnitude;
  logic        sum_sign;
  logic [5:0]  leading;

  assign product_window = {12'd0, stage1_product, 3'd0};
  assign effective_subtract = stage1_product_sign ^ stage1_addend_sign;
  assign raw_sum = {1'b0, product_window}
                 + ({38{effective_subtract}} ^ {1'b0, stage1_addend})
                 + 38'(effective_subtract);
  assign negative = effective_subtract & raw_sum[37];
  assign magnitude = negative ? 37'(38'd0 - raw_sum) : raw_sum[36:0];
  assign sum_sign = negative ? stage1_addend_sign : stage1_product_sign;

  always_comb begin
    leading = 6'd37;
    for (int i = 0; i < 37; i++) begin
      if (magnitude[i])
        leading = 6'(36 - i);
    end
  end

  // Only exact cancellation reaches a zero sum here, and it gives +0
  logic        sum_zero;
  logic [15:0] stage2_value_next;

  assign sum_zero = magnitude == 37'd0;
  assign stage2_value_next = stage1_special ? stage1_special_value : FP16_ZERO;

  // Stage 2 registers
  logic        stage2_clk;
  logic        stage2_special;
  logic [15:0] stage2_special_value;
  logic [36:0] stage2_magnitude;
  logic [5:0]  stage2_leading;
  logic        stage2_sign;
  logic [5:0]  stage2_exponent_sum;

  rop_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_special <= stage1_special | sum_zero;
    stage2_special_value <= stage2_value_next;
    stage2_magnitude <= magnitude;
    stage2_leading <= leading;
    stage2_sign <= sum_sign;
    stage2_exponent_sum <= stage1_exponent_sum;
  end

  // Normalize and round, dropping the leading one
  logic [35:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [10:0] rounded;
  logic [7:0]  biased;
  logic        overflow;
  logic        underflow;
  logic [15:0] result;

  assign normalized = 36'(stage2_magnitude << stage2_leading);
  assign round_bit = normalized[25];
  assign sticky = |normalized[24:0];
  assign increment = round_bit & (sticky | normalized[26]);
  assign rounded = {1'b0, normalized[35:26]} + 11'(increment);

  // Biased exponent of the MSB is exponent_sum - 2 - leading
  assign biased = 8'(stage2_exponent_sum) - 8'(stage2_leading) - 8'd2 + 8'(rounded[10]);
  assign overflow = ~biased[7] & (biased[6:0] >= 7'd31);
  assign underflow = biased[7] | (biased == 8'd0);

  always_comb begin
    if (stage2_special)
      result = stage2_special_value;
    else if (overflow)
      result = {stage2_sign, FP16_INF[14:0]};
    else if (underflow)
      result = {stage2_sign, 15'd0};
    else
      result = {stage2_sign, biased[4:0], rounded[9:0]};
  end

  // Stage 3 register
  logic stage3_clk;

  rop_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    t <= result;
  end

endmodule
