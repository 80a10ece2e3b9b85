// Reciprocal seed of one lane; x comes from the FMA, so it is never subnormal
module blend_rcp (
  input  logic [15:0] x,
  output logic [15:0] result
);

  import blend_pkg::*;

  // Entry i is round(1024 * (2 / (1 + (i + 0.5) / 32) - 1)), capped at 1023.
  // The values were computed with exact fractions, and none is a tie.
  logic [9:0] fraction;

  always_comb begin
    case (x[9:5])
      5'd0:  fraction = 10'd992;
      5'd1:  fraction = 10'd932;
      5'd2:  fraction = 10'd876;
      5'd3:  fraction = 10'd822;
      5'd4:  fraction = 10'd772;
      5'd5:  fraction = 10'd724;
      5'd6:  fraction = 10'd678;
      5'd7:  fraction = 10'd635;
      5'd8:  fraction = 10'd594;
      5'd9:  fraction = 10'd555;
      5'd10: fraction = 10'd518;
      5'd11: fraction = 10'd483;
      5'd12: fraction = 10'd449;
      5'd13: fraction = 10'd416;
      5'd14: fraction = 10'd385;
      5'd15: fraction = 10'd356;
      5'd16: fraction = 10'd327;
      5'd17: fraction = 10'd300;
      5'd18: fraction = 10'd274;
      5'd19: fraction = 10'd249;
      5'd20: fraction = 10'd224;
      5'd21: fraction = 10'd201;
      5'd22: fraction = 10'd178;
      5'd23: fraction = 10'd157;
      5'd24: fraction = 10'd136;
      5'd25: fraction = 10'd116;
      5'd26: fraction = 10'd96;
      5'd27: fraction = 10'd77;
      5'd28: fraction = 10'd59;
      5'd29: fraction = 10'd42;
      5'd30: fraction = 10'd25;
      default: fraction = 10'd8;
    endcase
  end

  logic [4:0] exponent;

  assign exponent = x[14:10];

  always_comb begin
    if (is_nan(x[14:0]))
      result = FP16_NAN;
    else if (exponent == 5'd0)
      result = {x[15], FP16_INF[14:0]};
    else if (exponent >= 5'd29)
      result = {x[15], 15'd0};
    else
      result = {x[15], 5'd29 - exponent, fraction};
  end

endmodule
