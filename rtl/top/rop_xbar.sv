// Time-slotted 4x4 crossbar between the bank pairs and the partitions
module rop_xbar (
  input  logic             clk,
  input  logic             reset,

  output logic [3:0][1:0]  slot,

  input  logic [3:0][63:0] pair_read_data,
  output logic [3:0][63:0] part_read_data,

  input  logic [3:0]       part_write_valid,
  input  logic [3:0][7:0]  part_write_row,
  input  logic [3:0][63:0] part_write_data,
  output logic [3:0]       pair_write_valid,
  output logic [3:0][7:0]  pair_write_row,
  output logic [3:0][63:0] pair_write_data
);

  logic [3:0] turn;

  // Slot registers. At edge n partition p owns pair (p + n) mod 4, and its slot register holds
  // (p + n + 2) mod 4 here, which the partition registers once more as (p + n + 1) mod 4.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot[0] <= 2'd2;
      slot[1] <= 2'd3;
      slot[2] <= 2'd0;
      slot[3] <= 2'd1;
      turn    <= 4'b0001;
    end else begin
      for (int p = 0; p < 4; p++)
        slot[p] <= slot[p] + 2'd1;
      turn <= {turn[2:0], turn[3]};
    end
  end

  // Read direction: partition p takes pair (p + n) mod 4 in cycle n
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_read_data[p] = 64'd0;
      for (int i = 0; i < 4; i++)
        part_read_data[p] = part_read_data[p] | ({64{turn[i]}} & pair_read_data[(p + i) % 4]);
    end
  end

  // Write direction: pair j takes the partition that owns it at the next edge
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_write_valid[j] = 1'b0;
      pair_write_row[j]   = 8'd0;
      pair_write_data[j]  = 64'd0;
      for (int i = 0; i < 4; i++) begin
        pair_write_valid[j] = pair_write_valid[j] | (turn[i] & part_write_valid[(j + 7 - i) % 4]);
        pair_write_row[j]   = pair_write_row[j] | ({8{turn[i]}} & part_write_row[(j + 7 - i) % 4]);
        pair_write_data[j]  = pair_write_data[j] | ({64{turn[i]}} & part_write_data[(j + 7 - i) % 4]);
      end
    end
  end

endmodule
