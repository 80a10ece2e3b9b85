// Channel write disable. The top keeps its own copy of CTRL.format and
// CTRL.write_disable, loaded by the same state word at the same edge as the
// partitions' CTRL, and turns it into the tile banks' bit write mask for
// partition writes. A clear write writes the whole word unless CLEAR_MODE
// asks it to keep the disabled channels too.
module rop_write_mask
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        state_apply,
  input  logic [3:0]  state_index,
  input  logic [1:0]  state_format,
  input  logic [3:0]  state_write_disable,
  input  logic        state_keep_disabled,
  input  logic        clear_valid,
  output logic [63:0] write_mask
);

  logic [1:0]  format;
  logic [3:0]  write_disable;
  logic [63:0] channel_mask;
  logic        keep_disabled;

  // CTRL copy
  always_ff @(posedge clk) begin
    if (reset) begin
      format        <= 2'd0;
      write_disable <= 4'd0;
    end else if (state_apply && (state_index == STATE_INDEX_CTRL)) begin
      format        <= state_format;
      write_disable <= state_write_disable;
    end
  end

  // CLEAR_MODE
  always_ff @(posedge clk) begin
    if (reset)
      keep_disabled <= 1'b0;
    else if (state_apply && (state_index == STATE_INDEX_CLEAR_MODE))
      keep_disabled <= state_keep_disabled;
  end

  // Bits of each channel in the stored word; UNORM formats leave [63:32] to no channel
  always_comb begin
    case (format)
      FORMAT_UNORM8: begin
        channel_mask = {32'hFFFF_FFFF,
                        {8{!write_disable[3]}}, {8{!write_disable[2]}},
                        {8{!write_disable[1]}}, {8{!write_disable[0]}}};
      end
      FORMAT_UNORM10: begin
        channel_mask = {32'hFFFF_FFFF,
                        {2{!write_disable[3]}}, {10{!write_disable[2]}},
                        {10{!write_disable[1]}}, {10{!write_disable[0]}}};
      end
      default: begin
        channel_mask = {{16{!write_disable[3]}}, {16{!write_disable[2]}},
                        {16{!write_disable[1]}}, {16{!write_disable[0]}}};
      end
    endcase
  end

  assign write_mask = (clear_valid && !keep_disabled) ? {64{1'b1}} : channel_mask;

endmodule
