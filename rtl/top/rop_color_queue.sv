// Color queue: pixel j of every quad in SRAM j at the quad's tag, positions in flops
module rop_color_queue (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             quad_valid,
  input  logic [5:0]       quad_tag,
  input  logic [7:0]       quad_pos,
  input  logic [255:0]     quad_pixels,

  input  logic [3:0]       read_enable,
  input  logic [3:0][5:0]  read_tag,
  output logic [3:0][63:0] read_pixels,

  input  logic [5:0]       head_tag,
  input  logic             head_advance,
  output logic [7:0]       head_pos
);

  logic [63:0]      position_load;
  logic [63:0][7:0] position;
  logic [63:0]      next_select;
  logic [5:0]       next_tag;
  logic [7:0]       next_pos;
  logic [7:0]       head_pos_q;

  // Queue SRAMs
  rop_sram_2p_64x64 u_queue_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable[0]),
    .rd_addr     (read_tag[0]),
    .rd_data     (read_pixels[0]),
    .wr_en       (quad_valid),
    .wr_addr     (quad_tag),
    .wr_data     (quad_pixels[63:0])
  );

  rop_sram_2p_64x64 u_queue_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable[1]),
    .rd_addr     (read_tag[1]),
    .rd_data     (read_pixels[1]),
    .wr_en       (quad_valid),
    .wr_addr     (quad_tag),
    .wr_data     (quad_pixels[127:64])
  );

  rop_sram_2p_64x64 u_queue_2 (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable[2]),
    .rd_addr     (read_tag[2]),
    .rd_data     (read_pixels[2]),
    .wr_en       (quad_valid),
    .wr_addr     (quad_tag),
    .wr_data     (quad_pixels[191:128])
  );

  rop_sram_2p_64x64 u_queue_3 (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_enable[3]),
    .rd_addr     (read_tag[3]),
    .rd_data     (read_pixels[3]),
    .wr_en       (quad_valid),
    .wr_addr     (quad_tag),
    .wr_data     (quad_pixels[255:192])
  );

  // Position slots
  always_comb begin
    for (int t = 0; t < 64; t++)
      position_load[t] = quad_valid & (quad_tag == 6'(t));
  end

  for (genvar t = 0; t < 64; t++) begin : g_slot
    logic       slot_clk;
    logic [7:0] slot_pos;

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (position_load[t]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_pos <= quad_pos;

    assign position[t] = slot_pos;
  end

  // Head position, kept in flops and moved on with the head like the kill table's head entry
  assign next_tag = head_tag + 6'd1;

  always_comb begin
    next_pos = 8'd0;
    for (int t = 0; t < 64; t++) begin
      next_select[t] = (next_tag == 6'(t));
      next_pos       = next_pos | ({8{next_select[t]}} & position[t]);
    end
    if (quad_valid && quad_tag == next_tag)
      next_pos = quad_pos;
  end

  assign head_pos = (quad_valid && quad_tag == head_tag) ? quad_pos : head_pos_q;

  always_ff @(posedge clk) begin
    if (head_advance)
      head_pos_q <= next_pos;
    else
      head_pos_q <= head_pos;
  end

endmodule
