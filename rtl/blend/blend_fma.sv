// One lane of the blend multiply-add, t = a * b + c rounded once to FP16.
// Stage 1 multiplies the significands exactly and shifts the addend into a
// 37-bit window whose bottom bit collects whatever falls below it. Stage 2
// adds or subtracts, and stage 3 counts leading zeros, normalizes and decides
// the round to nearest even. The increment itself is added after the stage 3
// register. NaN, infinity, zero operands and an addend that swamps
// the product skip the datapath with a result fixed in stage 1, which rides
// in the addend and sum registers since those are not needed then.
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

  // Exact product in two parts, summed with the addend in stage 2, and the
  // aligned addend
  logic [16:0] product_low;
  logic [15:0] product_high;
  logic [10:0] addend_mantissa;
  logic [35:0] addend_kept;
  logic [5:0]  lost_bits;
  logic [10:0] lost_mask;
  logic [36:0] addend_aligned;

  assign product_low = 17'({1'b1, a[9:0]}) * 17'(b[5:0]);
  assign product_high = 16'({1'b1, a[9:0]}) * 16'({1'b1, b[9:6]});
  assign addend_mantissa = c_zero ? 11'd0 : {1'b1, c[9:0]};
  assign addend_kept = 36'({addend_mantissa, 25'd0} >> alignment[5:0]);

  // Addend bits below window bit 1 only set the sticky bit. There are
  // alignment - 25 of them, found from the count rather than the shifter.
  always_comb begin
    if (alignment[5:0] <= 6'd25)
      lost_bits = 6'd0;
    else if (alignment[5:0] >= 6'd36)
      lost_bits = 6'd11;
    else
      lost_bits = alignment[5:0] - 6'd25;
  end

  assign lost_mask = 11'((12'd1 << lost_bits) - 12'd1);
  assign addend_aligned = {addend_kept, |(addend_mantissa & lost_mask)};

  // A special result takes window bits 19:4 of the addend and then of the
  // sum. Bits 3:0 are left alone because the sticky bit and the low sum
  // bits are the late ones.
  localparam int SPECIAL_LSB = 4;

  logic [36:0] addend_or_special;

  always_comb begin
    addend_or_special = addend_aligned;
    if (special)
      addend_or_special[SPECIAL_LSB +: 16] = special_value;
  end

  // Stage 1 registers
  logic        stage1_clk;
  logic        stage1_special;
  logic [16:0] stage1_product_low;
  logic [15:0] stage1_product_high;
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
    stage1_product_low <= product_low;
    stage1_product_high <= product_high;
    stage1_addend <= addend_or_special;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= c[15];
    stage1_exponent_sum <= 6'(a[14:10]) + 6'(b[14:10]);
  end

  // Add or subtract in the window. The product is at bits 24:3, and both
  // differences are formed at once so that no negation follows the adder.
  logic [36:0] high_window;
  logic [36:0] low_window;
  logic        effective_subtract;
  logic [36:0] sum;
  logic [37:0] product_minus_addend;
  logic [36:0] addend_minus_product;
  logic        negative;
  logic [36:0] magnitude;
  logic        sum_sign;

  assign high_window = 37'({stage1_product_high, 9'd0});
  assign low_window = 37'({stage1_product_low, 3'd0});
  assign effective_subtract = stage1_product_sign ^ stage1_addend_sign;
  assign sum = high_window + low_window + stage1_addend;
  assign product_minus_addend = {1'b0, high_window} + {1'b0, low_window} - {1'b0, stage1_addend};
  assign addend_minus_product = stage1_addend - high_window - low_window;
  assign negative = effective_subtract & product_minus_addend[37];

  always_comb begin
    if (!effective_subtract)
      magnitude = sum;
    else if (negative)
      magnitude = addend_minus_product;
    else
      magnitude = product_minus_addend[36:0];
  end

  assign sum_sign = negative ? stage1_addend_sign : stage1_product_sign;

  // Only exact cancellation gives a zero sum here, and that is +0. Its
  // magnitude is all zeros, so it reads as +0 from the special field too.
  logic        sum_zero;
  logic [36:0] magnitude_or_special;

  assign sum_zero = effective_subtract & (product_minus_addend == 38'd0);

  always_comb begin
    magnitude_or_special = magnitude;
    if (stage1_special)
      magnitude_or_special[SPECIAL_LSB +: 16] = stage1_addend[SPECIAL_LSB +: 16];
  end

  // Stage 2 registers
  logic        stage2_clk;
  logic        stage2_special;
  logic [36:0] stage2_magnitude;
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
    stage2_magnitude <= magnitude_or_special;
    stage2_sign <= sum_sign;
    stage2_exponent_sum <= stage1_exponent_sum;
  end

  // Normalize, dropping the leading one, and decide the rounding
  logic [5:0]  leading;
  logic [35:0] normalized;
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic [7:0]  biased;
  logic [15:0] unrounded;
  logic        unrounded_increment;

  always_comb begin
    leading = 6'd37;
    for (int i = 0; i < 37; i++) begin
      if (stage2_magnitude[i])
        leading = 6'(36 - i);
    end
  end

  assign normalized = 36'(stage2_magnitude << leading);
  assign round_bit = normalized[25];
  assign sticky = |normalized[24:0];
  assign increment = round_bit & (sticky | normalized[26]);

  // Biased exponent of the leading one, before a carry out of rounding
  assign biased = 8'(stage2_exponent_sum) - 8'(leading) - 8'd2;

  // Overflow and results far below 2^-14 are settled here. An exponent of
  // 0 is kept with its fraction, because rounding may still lift it to 2^-14.
  always_comb begin
    unrounded = {stage2_sign, biased[4:0], normalized[35:26]};
    unrounded_increment = increment;
    if (!biased[7] && biased[6:0] >= 7'd31) begin
      unrounded = {stage2_sign, FP16_INF[14:0]};
      unrounded_increment = 1'b0;
    end
    if (biased[7]) begin
      unrounded = {stage2_sign, 15'd0};
      unrounded_increment = 1'b0;
    end
    if (stage2_special) begin
      unrounded = stage2_magnitude[SPECIAL_LSB +: 16];
      unrounded_increment = 1'b0;
    end
  end

  // Stage 3 registers
  logic        stage3_clk;
  logic [15:0] stage3_value;
  logic        stage3_increment;

  rop_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_value <= unrounded;
    stage3_increment <= unrounded_increment;
  end

  // The rounding carry finishes after the register, in the post-operation
  // cycle, which has time to spare. An exponent of 30 that carries becomes
  // infinity, and an exponent left at 0 flushes to signed zero.
  logic [14:0] rounded;

  assign rounded = stage3_value[14:0] + 15'(stage3_increment);
  assign t = (rounded[14:10] == 5'd0) ? {stage3_value[15], 15'd0} : {stage3_value[15], rounded};

endmodule
