// Two-port 128x64 SRAM with a bit write mask, each clock pin gated by its own port enable
module rop_sram_2p_128x64_mask (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  logic rd_clk;
  logic wr_clk;

  // Each clock pin sees an edge only in a cycle that its port acts on
  rop_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (rd_clk)
  );

  rop_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (wr_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
