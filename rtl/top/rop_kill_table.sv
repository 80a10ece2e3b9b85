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

  input  logic        retired,
  input  logic [5:0]  retired_tag,

  input  logic [5:0]  head_tag,
  input  logic        head_advance,
  output logic        head_quad,
  output logic        head_kill,
  output logic        head_in_port,
  output logic [15:0] head_mask
);

  logic              kill_valid_q;
  logic [5:0]        kill_tag_q;
  logic [15:0]       kill_mask_q;
  logic              kill_fire;

  logic [63:0]       quad_hit;
  logic [63:0]       kill_hit;
  logic [63:0]       retire_hit;
  logic [63:0]       next_select;
  logic [63:0]       quad_arrived;
  logic [63:0]       kill_arrived;
  logic [63:0][15:0] mask;

  logic [5:0]        next_tag;
  logic              kill_at_head;
  logic              quad_at_next;
  logic              kill_at_next;
  logic              table_quad;
  logic              table_kill;
  logic [15:0]       table_mask;
  logic              next_quad;
  logic              next_kill;
  logic [15:0]       next_mask;
  logic              head_quad_q;
  logic              head_kill_q;
  logic [15:0]       head_mask_q;

  // Kill port register
  always_ff @(posedge clk) begin
    kill_valid_q <= kill_valid;
    kill_tag_q   <= kill_tag;
    kill_mask_q  <= kill_mask;
  end

  assign kill_fire = kill_valid_q & kill_open;

  // Tag decoders. An entry is cleared the cycle after its tag retires, which is still
  // two edges before the next use of the tag can reach the table.
  assign next_tag = head_tag + 6'd1;

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      quad_hit[t]    = quad_valid & (quad_tag == 6'(t));
      kill_hit[t]    = kill_fire & (kill_tag_q == 6'(t));
      retire_hit[t]  = retired & (retired_tag == 6'(t));
      next_select[t] = (next_tag == 6'(t));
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

  // Entry of the tag after the head, with what the port registers add to it this cycle
  always_comb begin
    table_quad = 1'b0;
    table_kill = 1'b0;
    table_mask = 16'd0;
    for (int t = 0; t < 64; t++) begin
      table_quad = table_quad | (next_select[t] & quad_arrived[t]);
      table_kill = table_kill | (next_select[t] & kill_arrived[t]);
      table_mask = table_mask | ({16{next_select[t]}} & mask[t]);
    end
  end

  assign quad_at_next = quad_valid & (quad_tag == next_tag);
  assign kill_at_next = kill_fire & (kill_tag_q == next_tag);
  assign next_quad    = table_quad | quad_at_next;
  assign next_kill    = table_kill | kill_at_next;
  assign next_mask    = table_mask & (quad_at_next ? quad_cov : 16'hffff) & (kill_at_next ? ~kill_mask_q : 16'hffff);

  // Head entry. A copy of the head's entry is kept in flops and moved on with the head, so the
  // issue decision does not wait for a 64-way lookup. The port registers count for the head in
  // the cycle they hold it.
  assign head_in_port = quad_valid & (quad_tag == head_tag);
  assign kill_at_head = kill_fire & (kill_tag_q == head_tag);
  assign head_quad    = head_quad_q | head_in_port;
  assign head_kill    = head_kill_q | kill_at_head;
  assign head_mask    = head_mask_q & (head_in_port ? quad_cov : 16'hffff) & (kill_at_head ? ~kill_mask_q : 16'hffff);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_quad_q <= 1'b0;
      head_kill_q <= 1'b0;
      head_mask_q <= 16'hffff;
    end else if (head_advance) begin
      head_quad_q <= next_quad;
      head_kill_q <= next_kill;
      head_mask_q <= next_mask;
    end else begin
      head_quad_q <= head_quad;
      head_kill_q <= head_kill;
      head_mask_q <= head_mask;
    end
  end

endmodule
