// Packet kinds and tile operations of the fragment port
package rop_pkg;

  localparam logic [1:0] KIND_QUAD  = 2'd0;
  localparam logic [1:0] KIND_UCODE = 2'd1;
  localparam logic [1:0] KIND_STATE = 2'd2;
  localparam logic [1:0] KIND_TILE  = 2'd3;

  localparam logic [1:0] DISP_PIXEL = 2'd0;
  localparam logic [1:0] DISP_UCODE = 2'd1;
  localparam logic [1:0] DISP_STATE = 2'd2;

  localparam logic [3:0] STATE_INDEX_CTRL       = 4'd0;
  localparam logic [3:0] STATE_INDEX_CLEAR_MODE = 4'd4;

  localparam logic [1:0] FORMAT_UNORM8  = 2'd1;
  localparam logic [1:0] FORMAT_UNORM10 = 2'd2;

endpackage
