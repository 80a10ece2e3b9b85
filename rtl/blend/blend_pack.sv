// Stored tile formats: destination unpack, result pack and the logic op.
// An n-bit unorm v unpacks to v / (2^n - 1), whose binary expansion is v
// repeated without end. Normalizing that pattern gives the significand, and
// since the tail never ends in zeros the quotient is never a tie and rounds
// up exactly when its round bit is set. Packing scales the significand by
// 2^n - 1 exactly and rounds once, to nearest even.
module blend_pack (
  input  logic [1:0]  format,
  input  logic [63:0] stored,
  output logic [63:0] unpacked,
  input  logic [63:0] result,
  input  logic [63:0] destination,
  input  logic        logic_enable,
  input  logic [3:0]  logic_op,
  output logic [63:0] packed_word
);

  import blend_pkg::*;

  logic unorm8;
  logic unorm10;

  assign unorm8 = format == FORMAT_UNORM8;
  assign unorm10 = format == FORMAT_UNORM10;

  // The pattern starts with v itself, so v's leading one lies in the top ten
  // bits. No run of twelve ones fits in the pattern of any v below 2^n - 1,
  // so the round-up cannot carry out of the significand.
  function automatic logic [15:0] repeated_to_half(input logic [31:0] pattern);
    logic [3:0]  zeros;
    logic [10:0] kept;
    logic [9:0]  fraction;
    zeros = 4'd0;
    for (int i = 22; i < 32; i++) begin
      if (pattern[i])
        zeros = 4'(31 - i);
    end
    kept = 11'((pattern << zeros) >> 20);
    fraction = kept[10:1] + 10'(kept[0]);
    return {1'b0, 5'd14 - 5'(zeros), fraction};
  endfunction

  function automatic logic [15:0] unorm8_to_half(input logic [7:0] value);
    logic [15:0] half;
    half = repeated_to_half({4{value}});
    if (value == 8'd0)
      half = FP16_ZERO;
    if (value == 8'hFF)
      half = FP16_ONE;
    return half;
  endfunction

  function automatic logic [15:0] unorm10_to_half(input logic [9:0] value);
    logic [15:0] half;
    half = repeated_to_half({value, value, value, value[9:8]});
    if (value == 10'd0)
      half = FP16_ZERO;
    if (value == 10'h3FF)
      half = FP16_ONE;
    return half;
  endfunction

  function automatic logic [15:0] unorm2_to_half(input logic [1:0] value);
    logic [15:0] half;
    half = repeated_to_half({16{value}});
    if (value == 2'd0)
      half = FP16_ZERO;
    if (value == 2'd3)
      half = FP16_ONE;
    return half;
  endfunction

  // Unpack
  always_comb begin
    if (unorm8) begin
      for (int channel = 0; channel < 4; channel++)
        unpacked[16*channel +: 16] = unorm8_to_half(stored[8*channel +: 8]);
    end else if (unorm10) begin
      for (int channel = 0; channel < 3; channel++)
        unpacked[16*channel +: 16] = unorm10_to_half(stored[10*channel +: 10]);
      unpacked[63:48] = unorm2_to_half(stored[31:30]);
    end else begin
      unpacked = stored;
    end
  end

  // round(x * top) for one channel, where scaled = significand * top. The
  // only x in (0, 1) that gives a tie is 0.5, and its lower neighbour
  // (top - 1) / 2 is odd, so rounding half up equals rounding half to even.
  function automatic logic [9:0] half_to_unorm(input logic [15:0] x, input logic [20:0] scaled, input logic [9:0] top);
    logic [10:0] kept;
    logic [9:0]  value;
    kept = 11'(({scaled, 25'd0} >> (5'd25 - x[14:10])) >> 24);
    value = kept[10:1] + 10'(kept[0]);
    if (x[14:0] >= FP16_ONE[14:0])
      value = top;
    if (x[15] | is_nan(x[14:0]) | (x[14:10] == 5'd0))
      value = 10'd0;
    return value;
  endfunction

  // Pack, lanes 0-2 carry 8 or 10 bits and lane 3 carries 8 or 2
  logic [3:0][9:0] unorm_value;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      logic [15:0] x;
      logic [10:0] mantissa;
      logic [20:0] scaled;
      logic [9:0]  top;
      x = result[16*channel +: 16];
      mantissa = {1'b1, x[9:0]};
      if (!unorm10) begin
        scaled = {2'b00, mantissa, 8'd0} - 21'(mantissa);
        top = 10'd255;
      end else if (channel == 3) begin
        scaled = {8'd0, mantissa, 2'd0} - 21'(mantissa);
        top = 10'd3;
      end else begin
        scaled = {mantissa, 10'd0} - 21'(mantissa);
        top = 10'd1023;
      end
      unorm_value[channel] = half_to_unorm(x, scaled, top);
    end
  end

  logic [63:0] packed_result;

  always_comb begin
    if (unorm8)
      packed_result = {32'd0, unorm_value[3][7:0], unorm_value[2][7:0], unorm_value[1][7:0], unorm_value[0][7:0]};
    else if (unorm10)
      packed_result = {32'd0, unorm_value[3][1:0], unorm_value[2], unorm_value[1], unorm_value[0]};
    else
      packed_result = result;
  end

  // Logic op: result bit is logic_op[2s + d]
  logic [63:0] logic_result;

  always_comb begin
    for (int i = 0; i < 64; i++)
      logic_result[i] = logic_op[{packed_result[i], destination[i]}];
    if (unorm8 | unorm10)
      logic_result[63:32] = 32'd0;
  end

  assign packed_word = logic_enable ? logic_result : packed_result;

endmodule
