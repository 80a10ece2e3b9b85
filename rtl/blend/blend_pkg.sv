// Instruction format and FP16 helpers of the blend partition
package blend_pkg;

  // Operand selects
  localparam logic [3:0] OPERAND_SRC  = 4'd0;
  localparam logic [3:0] OPERAND_DST  = 4'd1;
  localparam logic [3:0] OPERAND_ZERO = 4'd2;
  localparam logic [3:0] OPERAND_ONE  = 4'd3;
  localparam logic [3:0] OPERAND_HALF = 4'd4;
  localparam logic [3:0] OPERAND_TWO  = 4'd5;
  localparam logic [3:0] OPERAND_C0   = 4'd6;
  localparam logic [3:0] OPERAND_C1   = 4'd7;
  localparam logic [3:0] OPERAND_RA   = 4'd8;
  localparam logic [3:0] OPERAND_RB   = 4'd9;

  // Operand modifier bits
  localparam int MODIFIER_NEG       = 4;
  localparam int MODIFIER_ONE_MINUS = 5;
  localparam int MODIFIER_ALPHA     = 6;

  // Post-operations
  localparam logic [2:0] POST_NONE = 3'd0;
  localparam logic [2:0] POST_MIN  = 3'd1;
  localparam logic [2:0] POST_MAX  = 3'd2;
  localparam logic [2:0] POST_SAT  = 3'd3;
  localparam logic [2:0] POST_RCP  = 3'd4;
  localparam logic [2:0] POST_SEL  = 3'd5;

  // CTRL.format codes, the others store FP16
  localparam logic [1:0] FORMAT_UNORM8  = 2'd1;
  localparam logic [1:0] FORMAT_UNORM10 = 2'd2;

  // State register indexes
  localparam logic [3:0] STATE_CTRL   = 4'd0;
  localparam logic [3:0] STATE_CONST0 = 4'd1;
  localparam logic [3:0] STATE_CONST1 = 4'd2;

  // Dispatch word kinds
  localparam logic [1:0] KIND_PIXEL     = 2'd0;
  localparam logic [1:0] KIND_MICROCODE = 2'd1;
  localparam logic [1:0] KIND_STATE     = 2'd2;

  // FP16 values
  localparam logic [15:0] FP16_ZERO = 16'h0000;
  localparam logic [15:0] FP16_HALF = 16'h3800;
  localparam logic [15:0] FP16_ONE  = 16'h3C00;
  localparam logic [15:0] FP16_TWO  = 16'h4000;
  localparam logic [15:0] FP16_INF  = 16'h7C00;
  localparam logic [15:0] FP16_NAN  = 16'h7E00;

  // Instruction word bits 48:0, bits 63:49 are reserved
  typedef struct packed {
    logic       last;
    logic       write;
    logic [2:0] rd;
    logic [2:0] post;
    logic [2:0] rb;
    logic [2:0] ra;
    logic [6:0] ope;
    logic [6:0] opd;
    logic [6:0] opc;
    logic [6:0] opb;
    logic [6:0] opa;
  } instruction_t;

  localparam int INSTRUCTION_BITS = 49;

  function automatic logic is_nan(input logic [14:0] magnitude);
    return (magnitude[14:10] == 5'h1F) && (magnitude[9:0] != 10'd0);
  endfunction

  // Subnormals become signed zero, every NaN the canonical one
  function automatic logic [15:0] flush(input logic [15:0] x);
    logic [15:0] result;
    result = x;
    if (x[14:10] == 5'd0)
      result = {x[15], 15'd0};
    if (is_nan(x[14:0]))
      result = FP16_NAN;
    return result;
  endfunction

  function automatic logic [15:0] negate(input logic [15:0] x);
    logic [15:0] result;
    result = {~x[15], x[14:0]};
    if (is_nan(x[14:0]))
      result = FP16_NAN;
    return result;
  endfunction

  function automatic logic [3:0] leading_zeros_11(input logic [10:0] value);
    logic [3:0] zeros;
    zeros = 4'd11;
    for (int i = 0; i < 11; i++) begin
      if (value[i])
        zeros = 4'(10 - i);
    end
    return zeros;
  endfunction

  // 1 - x rounded once. For x in [0.5, 2) the difference is exact and only
  // needs normalizing. Elsewhere one operand is at least two binades above
  // the other, so after alignment at most one bit of normalization is left.
  function automatic logic [15:0] one_minus(input logic [15:0] x);
    logic [4:0]  exponent;
    logic [10:0] mantissa;
    logic        subtract;
    logic        near;
    logic [11:0] near_value;
    logic [3:0]  near_zeros;
    logic [9:0]  near_fraction;
    logic [4:0]  near_exponent;
    logic        x_is_big;
    logic [4:0]  big_exponent;
    logic [29:0] x_wide;
    logic [13:0] x_aligned;
    logic [14:0] below_one;
    logic [13:0] one_aligned;
    logic [14:0] above_one;
    logic [14:0] sum;
    logic [9:0]  fraction;
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [5:0]  result_exponent;
    logic [10:0] rounded;
    logic        result_sign;
    logic [15:0] result;

    exponent = x[14:10];
    mantissa = {1'b1, x[9:0]};
    subtract = ~x[15];

    // Near path
    near = subtract && (exponent == 5'd14 || exponent == 5'd15);
    if (exponent == 5'd15)
      near_value = {2'b00, x[9:0]};
    else
      near_value = 12'd2048 - {1'b0, mantissa};
    near_zeros = leading_zeros_11(near_value[10:0]);
    near_fraction = 10'(near_value[10:0] << near_zeros);
    near_exponent = (exponent == 5'd15 ? 5'd15 : 5'd14) - 5'(near_zeros);

    // Far path. Below 1.0, x is shifted under a fixed 1.0 with a sticky bit.
    // From 1.0 up, the 1.0 is a single bit under x. Both sums are formed, so
    // no operand swap comes before the shifter.
    x_wide = {mantissa, 19'd0} >> (5'd15 - exponent);
    x_aligned = {x_wide[29:17], |x_wide[16:0]};
    if (subtract)
      below_one = 15'h2000 - {1'b0, x_aligned};
    else
      below_one = 15'h2000 + {1'b0, x_aligned};

    if (exponent <= 5'd28)
      one_aligned = 14'h2000 >> (exponent - 5'd15);
    else
      one_aligned = 14'd1;
    if (subtract)
      above_one = {1'b0, mantissa, 3'd0} - {1'b0, one_aligned};
    else
      above_one = {1'b0, mantissa, 3'd0} + {1'b0, one_aligned};

    x_is_big = exponent >= 5'd15;
    sum = x_is_big ? above_one : below_one;
    big_exponent = x_is_big ? exponent : 5'd15;

    // Normalize by one bit either way, the leading one is dropped
    if (sum[14]) begin
      fraction = sum[13:4];
      round_bit = sum[3];
      sticky = |sum[2:0];
      result_exponent = {1'b0, big_exponent} + 6'd1;
    end else if (sum[13]) begin
      fraction = sum[12:3];
      round_bit = sum[2];
      sticky = |sum[1:0];
      result_exponent = {1'b0, big_exponent};
    end else begin
      fraction = sum[11:2];
      round_bit = sum[1];
      sticky = sum[0];
      result_exponent = {1'b0, big_exponent} - 6'd1;
    end

    // Round to nearest even
    increment = round_bit & (sticky | fraction[0]);
    rounded = {1'b0, fraction} + 11'(increment);
    if (rounded[10])
      result_exponent = result_exponent + 6'd1;
    result_sign = subtract & x_is_big;

    if (result_exponent >= 6'd31)
      result = {result_sign, FP16_INF[14:0]};
    else
      result = {result_sign, result_exponent[4:0], rounded[9:0]};

    if (near) begin
      if (near_value == 12'd0)
        result = FP16_ZERO;
      else
        result = {exponent == 5'd15, near_exponent, near_fraction};
    end

    // Operands that skip the adder
    if (exponent == 5'd0)
      result = FP16_ONE;
    if (exponent == 5'h1F)
      result = {~x[15], FP16_INF[14:0]};
    if (is_nan(x[14:0]))
      result = FP16_NAN;
    return result;
  endfunction

endpackage
