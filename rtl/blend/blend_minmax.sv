// Post-operations that compare or select on one lane: MIN, MAX, SAT and SEL.
// t comes from the FMA and is never subnormal, and its only NaN is 0x7E00.
module blend_minmax (
  input  logic [2:0]  post,
  input  logic [15:0] t,
  input  logic [15:0] d,
  input  logic [15:0] e,
  output logic [15:0] result
);

  import blend_pkg::*;

  logic [15:0] d_flushed;
  logic [15:0] e_flushed;
  logic        t_nan;
  logic        d_nan;

  assign d_flushed = flush(d);
  assign e_flushed = flush(e);
  assign t_nan = is_nan(t[14:0]);
  assign d_nan = is_nan(d[14:0]);

  // Sign-magnitude order with -0 below +0
  logic t_below_d;

  always_comb begin
    if (t[15] != d_flushed[15])
      t_below_d = t[15];
    else if (t[15])
      t_below_d = t[14:0] > d_flushed[14:0];
    else
      t_below_d = t[14:0] < d_flushed[14:0];
  end

  logic [15:0] minimum;
  logic [15:0] maximum;
  logic [15:0] saturated;
  logic [15:0] selected;

  always_comb begin
    if (t_nan) begin
      minimum = d_flushed;
      maximum = d_flushed;
    end else if (d_nan) begin
      minimum = t;
      maximum = t;
    end else begin
      minimum = t_below_d ? t : d_flushed;
      maximum = t_below_d ? d_flushed : t;
    end
  end

  always_comb begin
    if (t_nan | t[15])
      saturated = FP16_ZERO;
    else if (t[14:0] > FP16_ONE[14:0])
      saturated = FP16_ONE;
    else
      saturated = t;
  end

  // The canonical NaN has a clear sign, so the sign bit alone excludes it
  assign selected = (t[15] & (t[14:10] != 5'd0)) ? d_flushed : e_flushed;

  always_comb begin
    case (post)
      POST_MIN: result = minimum;
      POST_MAX: result = maximum;
      POST_SAT: result = saturated;
      POST_SEL: result = selected;
      POST_NONE: result = t;
      default:  result = t;
    endcase
  end

endmodule
