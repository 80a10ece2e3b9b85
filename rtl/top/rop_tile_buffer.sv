// Tile buffer: eight 128x64 SRAMs as four bank pairs, row bit 7 picks the macro of a pair
module rop_tile_buffer (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_settled,

  input  logic [3:0]       dispatch_read_valid,
  input  logic [3:0][7:0]  dispatch_read_row,
  input  logic             resolve_read_valid,
  input  logic [7:0]       resolve_read_row,
  output logic [3:0][63:0] read_data,

  input  logic [3:0]       part_write_valid,
  input  logic [3:0][7:0]  part_write_row,
  input  logic [3:0][63:0] part_write_data,

  input  logic             clear_valid,
  input  logic             clear_both,
  input  logic [7:0]       clear_row,
  input  logic [63:0]      clear_data,

  input  logic [63:0]      write_mask
);

  logic [3:0]       read_valid;
  logic [3:0][7:0]  read_row;
  logic [3:0]       read_high;
  logic [3:0][63:0] low_data;
  logic [3:0][63:0] high_data;

  logic [3:0]       write_low;
  logic [3:0]       write_high;
  logic [3:0][6:0]  write_addr;
  logic [3:0][63:0] write_data;

  // Read ports: the resolve cursor or the dispatcher's bank read address registers
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_valid[j] = resolve_read_valid | dispatch_read_valid[j];
      read_row[j]   = resolve_read_valid ? resolve_read_row : dispatch_read_row[j];
    end
  end

  // Pair select follows the read by one cycle
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (read_valid[j])
        read_high[j] <= read_row[j][7];
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++)
      read_data[j] = read_high[j] ? high_data[j] : low_data[j];
  end

  // Write ports: the partitions through the crossbar, or the clear engine
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (clear_valid) begin
        write_low[j]  = clear_both | !clear_row[7];
        write_high[j] = clear_both | clear_row[7];
        write_addr[j] = clear_row[6:0];
        write_data[j] = clear_data;
      end else begin
        write_low[j]  = part_write_valid[j] & !part_write_row[j][7];
        write_high[j] = part_write_valid[j] & part_write_row[j][7];
        write_addr[j] = part_write_row[j][6:0];
        write_data[j] = part_write_data[j];
      end
    end
  end

  // Bank pairs
  rop_sram_2p_128x64_mask u_bank_0_low (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[0] & !read_row[0][7]),
    .rd_addr     (read_row[0][6:0]),
    .rd_data     (low_data[0]),
    .wr_en       (write_low[0]),
    .wr_addr     (write_addr[0]),
    .wr_data     (write_data[0]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_0_high (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[0] & read_row[0][7]),
    .rd_addr     (read_row[0][6:0]),
    .rd_data     (high_data[0]),
    .wr_en       (write_high[0]),
    .wr_addr     (write_addr[0]),
    .wr_data     (write_data[0]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_1_low (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[1] & !read_row[1][7]),
    .rd_addr     (read_row[1][6:0]),
    .rd_data     (low_data[1]),
    .wr_en       (write_low[1]),
    .wr_addr     (write_addr[1]),
    .wr_data     (write_data[1]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_1_high (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[1] & read_row[1][7]),
    .rd_addr     (read_row[1][6:0]),
    .rd_data     (high_data[1]),
    .wr_en       (write_high[1]),
    .wr_addr     (write_addr[1]),
    .wr_data     (write_data[1]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_2_low (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[2] & !read_row[2][7]),
    .rd_addr     (read_row[2][6:0]),
    .rd_data     (low_data[2]),
    .wr_en       (write_low[2]),
    .wr_addr     (write_addr[2]),
    .wr_data     (write_data[2]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_2_high (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[2] & read_row[2][7]),
    .rd_addr     (read_row[2][6:0]),
    .rd_data     (high_data[2]),
    .wr_en       (write_high[2]),
    .wr_addr     (write_addr[2]),
    .wr_data     (write_data[2]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_3_low (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[3] & !read_row[3][7]),
    .rd_addr     (read_row[3][6:0]),
    .rd_data     (low_data[3]),
    .wr_en       (write_low[3]),
    .wr_addr     (write_addr[3]),
    .wr_data     (write_data[3]),
    .wr_mask     (write_mask)
  );

  rop_sram_2p_128x64_mask u_bank_3_high (
    .clk         (clk),
    .test_enable (scan_en),
    .rd_en       (read_valid[3] & read_row[3][7]),
    .rd_addr     (read_row[3][6:0]),
    .rd_data     (high_data[3]),
    .wr_en       (write_high[3]),
    .wr_addr     (write_addr[3]),
    .wr_data     (write_data[3]),
    .wr_mask     (write_mask)
  );

  // One writer per pair at a time
  single_writer : assert property (@(posedge clk) disable iff (reset_settled !== 1'b1) !(clear_valid && (part_write_valid != 4'd0)));

  // A read never meets a write of the same row of the same macro
  for (genvar j = 0; j < 4; j++) begin : g_hazard
    read_after_write : assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
      !(read_valid[j] && (write_low[j] || write_high[j]) && (read_row[j][7] ? write_high[j] : write_low[j]) && (read_row[j][6:0] == write_addr[j])));
  end

endmodule
