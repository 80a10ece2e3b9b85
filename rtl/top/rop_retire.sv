// Done port registers, per-tag done bits and the in-order retire credit
module rop_retire (
  input  logic            clk,
  input  logic            reset,
  input  logic            rst_q1,

  input  logic [3:0]      part_done_valid,
  input  logic [3:0][5:0] part_done_tag,
  output logic [3:0]      done_valid,
  output logic [3:0][5:0] done_tag,

  input  logic            skip_valid,
  input  logic [5:0]      skip_tag,

  output logic            retire_credit,
  output logic [5:0]      retired_tag,
  output logic [6:0]      retire_ptr
);

  logic [63:0] done_bits;
  logic [63:0] done_set;
  logic [63:0] retire_clear;
  logic        done_at_head;
  logic        retire_fire;
  logic [5:0]  retire_tag;

  // Done port registers
  always_ff @(posedge clk) begin
    if (reset)
      done_valid <= '0;
    else
      done_valid <= part_done_valid;
  end

  always_ff @(posedge clk)
    done_tag <= part_done_tag;

  // Completions from the partitions and skipped quads
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      done_set[t] = skip_valid & (skip_tag == 6'(t));
      for (int p = 0; p < 4; p++)
        done_set[t] = done_set[t] | (done_valid[p] & (done_tag[p] == 6'(t)));
      retire_clear[t] = retire_fire & (retire_tag == 6'(t));
    end
  end

  // The head of the retire order also retires straight from a done register
  always_comb begin
    done_at_head = done_bits[retire_tag];
    for (int p = 0; p < 4; p++)
      done_at_head = done_at_head | (done_valid[p] & (done_tag[p] == retire_tag));
  end

  assign retire_tag  = retire_ptr[5:0];
  assign retire_fire = done_at_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_bits     <= '0;
      retire_ptr    <= 7'd0;
      retire_credit <= 1'b0;
    end else begin
      done_bits     <= (done_bits | done_set) & ~retire_clear;
      retire_ptr    <= retire_ptr + {6'd0, retire_fire};
      retire_credit <= retire_fire & rst_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire)
      retired_tag <= retire_tag;
  end

endmodule
