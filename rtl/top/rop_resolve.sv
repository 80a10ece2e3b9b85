// Resolve and clear engine with the resolve output port.
//
// A resolve reads row k of all four bank pairs as beat k and writes the clear color into that
// row one cycle later, while a clear writes both macros of every pair in 128 cycles. Reset
// starts a clear with the clear color at zero, which is the tile clear before the restart.
// Reads are issued against a count of beats not yet known to be taken, so together with the
// output register the two skid entries cover the one-cycle delay of the registered rsv_ready.
module rop_resolve (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_q1,
  input  logic             scan_en,

  input  logic             tile_apply,
  input  logic             tile_clear_only,
  input  logic [63:0]      clear_color,
  output logic             tile_busy,
  output logic             clear_last,

  output logic             read_valid,
  output logic [7:0]       read_row,
  input  logic [3:0][63:0] read_data,

  output logic             clear_valid,
  output logic             clear_both,
  output logic [7:0]       clear_row,
  output logic [63:0]      clear_data,

  input  logic             rsv_ready,
  output logic             rsv_valid,
  output logic             rsv_last,
  output logic [255:0]     rsv_data
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    RESOLVE = 2'd1,
    CLEAR   = 2'd2
  } mode_t;

  mode_t        mode;
  logic [7:0]   cursor;
  logic         color_clk;
  logic [63:0]  color;
  logic         read_pending;
  logic [7:0]   pending_row;

  logic         ready_q;
  logic         shown_q;
  logic [1:0]   owed;
  logic [1:0]   owed_now;
  logic         room;

  logic         arrive;
  logic         arrive_last;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_load;
  logic [1:0]   skid_last;
  logic [1:0][255:0] skid_data;

  // Mode and cursor
  always_ff @(posedge clk) begin
    if (reset) begin
      mode   <= CLEAR;
      cursor <= 8'd0;
    end else if (mode == IDLE) begin
      if (tile_apply) begin
        mode   <= tile_clear_only ? CLEAR : RESOLVE;
        cursor <= 8'd0;
      end
    end else if (mode == RESOLVE) begin
      if (read_valid) begin
        cursor <= cursor + 8'd1;
        if (cursor == 8'd255)
          mode <= IDLE;
      end
    end else begin
      cursor <= cursor + 8'd1;
      if (cursor[6:0] == 7'd127)
        mode <= IDLE;
    end
  end

  // Clear color
  rop_clock_gate u_color_gate (
    .clk         (clk),
    .enable      (reset | tile_apply),
    .test_enable (scan_en),
    .gated_clk   (color_clk)
  );

  always_ff @(posedge color_clk) begin
    if (reset)
      color <= 64'd0;
    else
      color <= clear_color;
  end

  // Row reads
  assign read_valid = (mode == RESOLVE) & room;
  assign read_row   = cursor;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      pending_row <= cursor;
  end

  // Clear writes, one row behind the resolve reads
  assign clear_valid = (mode == CLEAR) | read_pending;
  assign clear_both  = (mode == CLEAR);
  assign clear_row   = (mode == CLEAR) ? cursor : pending_row;
  assign clear_data  = color;
  assign clear_last  = (mode == CLEAR) & (cursor[6:0] == 7'd127);
  assign tile_busy   = (mode != IDLE) | read_pending;

  // Beats read but not yet known to be taken
  always_ff @(posedge clk) begin
    ready_q <= rsv_ready;
    if (reset) begin
      shown_q <= 1'b0;
      owed    <= 2'd0;
    end else begin
      shown_q <= rsv_valid;
      owed    <= owed_now + {1'b0, read_valid};
    end
  end

  assign owed_now = owed - {1'b0, shown_q & ready_q};
  assign room     = (owed_now != 2'd3);

  // Output register and skid entries, steered by the raw rsv_ready
  assign arrive      = read_pending;
  assign arrive_last = (pending_row == 8'd255);
  assign out_free    = !rsv_valid | rsv_ready;
  assign skid_pop    = out_free & (skid_count != 2'd0);
  assign skid_push   = arrive & !(out_free & (skid_count == 2'd0));
  assign out_load    = out_free & ((skid_count != 2'd0) | arrive);
  assign skid_load   = {skid_push & skid_write, skid_push & !skid_write};

  always_ff @(posedge clk) begin
    if (reset) begin
      rsv_valid  <= 1'b0;
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (!rst_q1)
        rsv_valid <= 1'b0;
      else if (out_free)
        rsv_valid <= (skid_count != 2'd0) | arrive;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_read  <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  rop_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset)
      rsv_last <= 1'b0;
    else if (skid_count != 2'd0)
      rsv_last <= skid_last[skid_read];
    else
      rsv_last <= arrive_last;
  end

  always_ff @(posedge out_clk) begin
    if (skid_count != 2'd0)
      rsv_data <= skid_data[skid_read];
    else
      rsv_data <= read_data;
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clk;
    logic         entry_last;
    logic [255:0] entry_data;

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_last <= arrive_last;
      entry_data <= read_data;
    end

    assign skid_last[e] = entry_last;
    assign skid_data[e] = entry_data;
  end

endmodule
