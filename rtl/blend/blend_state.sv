// Blend state registers CTRL, CONST0 and CONST1
module blend_state (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_data,
  output logic [7:0]  program_start,
  output logic [1:0]  format,
  output logic        logic_enable,
  output logic [3:0]  logic_op,
  output logic [63:0] constant0,
  output logic [63:0] constant1
);

  import blend_pkg::*;

  // The gates stay open in reset so the registers clear
  logic write_ctrl;
  logic write_constant0;
  logic write_constant1;

  assign write_ctrl = (write_valid & (write_index == STATE_CTRL)) | ~reset_n;
  assign write_constant0 = (write_valid & (write_index == STATE_CONST0)) | ~reset_n;
  assign write_constant1 = (write_valid & (write_index == STATE_CONST1)) | ~reset_n;

  logic ctrl_clk;
  logic constant0_clk;
  logic constant1_clk;

  rop_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  rop_clock_gate u_constant0_gate (
    .clk         (clk),
    .enable      (write_constant0),
    .test_enable (test_enable),
    .gated_clk   (constant0_clk)
  );

  rop_clock_gate u_constant1_gate (
    .clk         (clk),
    .enable      (write_constant1),
    .test_enable (test_enable),
    .gated_clk   (constant1_clk)
  );

  // CTRL
  logic [14:0] ctrl;

  always_ff @(posedge ctrl_clk) begin
    if (!reset_n)
      ctrl <= 15'd0;
    else
      ctrl <= write_data[14:0];
  end

  assign program_start = ctrl[7:0];
  assign format = ctrl[9:8];
  assign logic_enable = ctrl[10];
  assign logic_op = ctrl[14:11];

  // Constants
  always_ff @(posedge constant0_clk) begin
    if (!reset_n)
      constant0 <= 64'd0;
    else
      constant0 <= write_data;
  end

  always_ff @(posedge constant1_clk) begin
    if (!reset_n)
      constant1 <= 64'd0;
    else
      constant1 <= write_data;
  end

endmodule
