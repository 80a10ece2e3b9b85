// Single-port 256x64 SRAM, clock gated by the port enable
module rop_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic gated_clk;

  // The macro sees an edge only in a cycle that it acts on
  rop_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
