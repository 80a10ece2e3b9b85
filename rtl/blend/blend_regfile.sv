// Thread registers r0-r7, two copies so that ra and rb read in one cycle; both take every write
module blend_regfile (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [3:0]  read_thread,
  input  logic [2:0]  read_a,
  input  logic [2:0]  read_b,
  output logic [63:0] data_a,
  output logic [63:0] data_b,
  input  logic        write_enable,
  input  logic [3:0]  write_thread,
  input  logic [2:0]  write_register,
  input  logic [63:0] write_data
);

  rop_sram_2p_128x64 u_copy_a (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (read_enable),
    .rd_addr     ({read_thread, read_a}),
    .rd_data     (data_a),
    .wr_en       (write_enable),
    .wr_addr     ({write_thread, write_register}),
    .wr_data     (write_data)
  );

  rop_sram_2p_128x64 u_copy_b (
    .clk         (clk),
    .test_enable (test_enable),
    .rd_en       (read_enable),
    .rd_addr     ({read_thread, read_b}),
    .rd_data     (data_b),
    .wr_en       (write_enable),
    .wr_addr     ({write_thread, write_register}),
    .wr_data     (write_data)
  );

endmodule
