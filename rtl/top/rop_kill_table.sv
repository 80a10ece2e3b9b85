// Late coverage kills, merged with each tag's coverage in one mask per tag
module rop_kill_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        kill_open,

  input  logic        kill_valid,
  input  logic [5:0]  kill_tag,
  input  logic [15:0] kill_mask,

  input  logic        quad_valid,
  input  logic [5:0]  quad_tag,
  input  logic [15:0] quad_cov,

  input  logic        retire_fire,
  input  logic [5:0]  retire_tag,

  input  logic [5:0]  head_tag,
  output logic        head_quad,
  output logic        head_kill,
  output logic        head_in_port,
  output logic [15:0] head_mask
);

  logic              kill_valid_q;
  logic [5:0]        kill_tag_q;
  logic [15:0]       kill_mask_q;
  logic              kill_fire;
  logic              kill_at_head;

  logic [63:0]       quad_hit;
  logic [63:0]       kill_hit;
  logic [63:0]       retire_hit;
  logic [63:0]       head_select;
  logic [63:0]       quad_arrived;
  logic [63:0]       kill_arrived;
  logic [63:0][15:0] mask;

  logic              table_quad;
  logic              table_kill;
  logic [15:0]       table_mask;

  // Kill port register
  always_ff @(posedge clk) begin
    kill_valid_q <= kill_valid;
    kill_tag_q   <= kill_tag;
    kill_mask_q  <= kill_mask;
  end

  assign kill_fire = kill_valid_q & kill_open;

  // Tag decoders
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      quad_hit[t]    = quad_valid & (quad_tag == 6'(t));
      kill_hit[t]    = kill_fire & (kill_tag_q == 6'(t));
      retire_hit[t]  = retire_fire & (retire_tag == 6'(t));
      head_select[t] = (head_tag == 6'(t));
    end
  end

  // One entry per tag. The mask starts at all ones and takes the coverage and the inverted kill
  // as they arrive, so either order or the same edge gives coverage & ~kill_mask.
  for (genvar t = 0; t < 64; t++) begin : g_entry
    logic        entry_clk;
    logic        entry_quad;
    logic        entry_kill;
    logic [15:0] entry_mask;

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | quad_hit[t] | kill_hit[t] | retire_hit[t]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset || retire_hit[t]) begin
        entry_quad <= 1'b0;
        entry_kill <= 1'b0;
        entry_mask <= 16'hffff;
      end else begin
        entry_quad <= entry_quad | quad_hit[t];
        entry_kill <= entry_kill | kill_hit[t];
        entry_mask <= entry_mask & (quad_hit[t] ? quad_cov : 16'hffff) & (kill_hit[t] ? ~kill_mask_q : 16'hffff);
      end
    end

    assign quad_arrived[t] = entry_quad;
    assign kill_arrived[t] = entry_kill;
    assign mask[t]         = entry_mask;
  end

  // Head lookup
  always_comb begin
    table_quad = 1'b0;
    table_kill = 1'b0;
    table_mask = 16'd0;
    for (int t = 0; t < 64; t++) begin
      table_quad = table_quad | (head_select[t] & quad_arrived[t]);
      table_kill = table_kill | (head_select[t] & kill_arrived[t]);
      table_mask = table_mask | ({16{head_select[t]}} & mask[t]);
    end
  end

  // The port registers count for the head in the cycle they hold it
  assign head_in_port = quad_valid & (quad_tag == head_tag);
  assign kill_at_head = kill_fire & (kill_tag_q == head_tag);
  assign head_quad    = table_quad | head_in_port;
  assign head_kill    = table_kill | kill_at_head;
  assign head_mask    = table_mask & (head_in_port ? quad_cov : 16'hffff) & (kill_at_head ? ~kill_mask_q : 16'hffff);

endmodule
