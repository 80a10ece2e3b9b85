// Fragment port register, in-band packet drain and the staging copy of the last quad
module rop_ingress
  import rop_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_settled,
  input  logic         scan_en,
  input  logic         frag_open,

  input  logic         frag_valid,
  input  logic [287:0] frag_data,
  output logic         frag_ready,

  input  logic [6:0]   retire_ptr,
  input  logic         tile_busy,

  output logic         quad_valid,
  output logic [5:0]   quad_tag,
  output logic [7:0]   quad_pos,
  output logic [15:0]  quad_cov,
  output logic [255:0] quad_pixels,
  output logic [6:0]   next_ptr,

  output logic         stage_valid,
  output logic [5:0]   stage_tag,
  output logic [255:0] stage_pixels,

  output logic         ucode_apply,
  output logic         state_apply,
  output logic         tile_apply,
  output logic         tile_clear_only,
  output logic [7:0]   config_index,
  output logic [63:0]  config_word,
  output logic         config_quiet
);

  logic         port_load;
  logic         port_clk;
  logic         port_valid;
  logic [287:0] port_data;
  logic [1:0]   port_kind;
  logic         packet_arriving;
  logic         packet_waiting;
  logic         packet_apply;
  logic         drained;
  logic         stage_clk;
  logic [2:0]   quiet_count;
  logic         port_open;

  // Port register
  assign port_load = frag_valid & frag_ready;

  rop_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk)
    port_data <= frag_data;

  assign port_kind      = port_data[287:286];
  assign packet_waiting = port_valid & (port_kind != KIND_QUAD);

  // An in-band packet is applied once every earlier quad has retired and the tile is idle
  assign drained      = (retire_ptr == next_ptr) & !tile_busy;
  assign packet_apply = packet_waiting & drained;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= port_load | (packet_waiting & !packet_apply);
  end

  // frag_ready is a register, so it drops at the edge that accepts an in-band packet. This is
  // the one decision taken on the raw port, and it needs only the packet kind.
  assign packet_arriving = port_load & (frag_data[287:286] != KIND_QUAD);

  // The port also stays shut while the tile is busy and until three cycles after a config word.
  // A quad accepted then would only wait in the queue, and every quad streamed behind it would
  // inherit that wait as latency.
  assign port_open = frag_open & !tile_busy & !tile_apply & !ucode_apply & !state_apply & (quiet_count < 3'd3);

  always_ff @(posedge clk) begin
    if (reset)
      frag_ready <= 1'b0;
    else
      frag_ready <= port_open & !packet_arriving & !(packet_waiting & !packet_apply);
  end

  // Quad fields
  assign quad_valid  = port_valid & (port_kind == KIND_QUAD);
  assign quad_pixels = port_data[255:0];
  assign quad_cov    = port_data[271:256];
  assign quad_pos    = port_data[279:272];
  assign quad_tag    = port_data[285:280];

  // Tags that have left the port register, with a wrap bit for the drain test
  always_ff @(posedge clk) begin
    if (reset)
      next_ptr <= 7'd0;
    else if (quad_valid)
      next_ptr <= next_ptr + 7'd1;
  end

  // Staging copy for the cycle in which the queue SRAMs cannot return the quad yet
  rop_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag    <= quad_tag;
    stage_pixels <= quad_pixels;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= quad_valid;
  end

  // In-band packets; tile operations 2 and 3 are dropped
  assign ucode_apply     = packet_apply & (port_kind == KIND_UCODE);
  assign state_apply     = packet_apply & (port_kind == KIND_STATE);
  assign tile_apply      = packet_apply & (port_kind == KIND_TILE) & !port_data[65];
  assign tile_clear_only = port_data[64];
  assign config_index    = (port_kind == KIND_UCODE) ? port_data[71:64] : {4'd0, port_data[67:64]};
  assign config_word     = port_data[63:0];

  // No quad issues in the four cycles after a microcode or state word
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= 3'd0;
    else if (ucode_apply || state_apply)
      quiet_count <= 3'd4;
    else if (quiet_count != 3'd0)
      quiet_count <= quiet_count - 3'd1;
  end

  assign config_quiet = (quiet_count != 3'd0);

  tag_order : assert property (@(posedge clk) disable iff (reset_settled !== 1'b1) !quad_valid || (quad_tag == next_ptr[5:0]));

endmodule
