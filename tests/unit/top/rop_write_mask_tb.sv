// Unit bench of the top's CTRL copy, CLEAR_MODE and write mask decode
`timescale 1ns/1ps
module rop_write_mask_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        state_apply;
  logic [3:0]  state_index;
  logic [1:0]  state_format;
  logic [3:0]  state_write_disable;
  logic        state_keep_disabled;
  logic        clear_valid;
  logic [63:0] write_mask;

  rop_write_mask dut (.*);

  always #0.625 clk = !clk;

  logic [1:0] model_format;
  logic [3:0] model_disable;
  logic       model_keep;
  int         errors = 0;
  int         checks = 0;

  // Channel of each stored bit, or -1 where the format gives the bit to no channel
  function automatic int channel_of(logic [1:0] format, int bit_index);
    case (format)
      2'd1: return (bit_index < 32) ? bit_index / 8 : -1;
      2'd2: begin
        if (bit_index >= 32)
          return -1;
        return (bit_index >= 30) ? 3 : bit_index / 10;
      end
      default: return bit_index / 16;
    endcase
  endfunction

  // A clear writes the whole word unless CLEAR_MODE keeps the disabled channels
  function automatic logic [63:0] expected_mask(logic [1:0] format, logic [3:0] write_disable, logic clear,
                                                logic keep);
    logic [63:0] mask;
    for (int b = 0; b < 64; b++) begin
      int channel;
      channel = channel_of(format, b);
      mask[b] = (clear && !keep) || (channel < 0) || !write_disable[channel];
    end
    return mask;
  endfunction

  // Judge the mask just before each edge, then load the model's copy at that edge
  always @(posedge clk) begin
    if (reset === 1'b0) begin
      logic [63:0] expected;
      expected = expected_mask(model_format, model_disable, clear_valid, model_keep);
      checks++;
      if (write_mask !== expected) begin
        errors++;
        if (errors <= 8)
          $display("BENCH FAIL %0t: format %0d field %b clear %b keep %b: mask %h, expected %h", $time,
                   model_format, model_disable, clear_valid, model_keep, write_mask, expected);
      end
    end
    if (reset) begin
      model_format  <= 2'd0;
      model_disable <= 4'd0;
      model_keep    <= 1'b0;
    end else if (state_apply && (state_index == 4'd0)) begin
      model_format  <= state_format;
      model_disable <= state_write_disable;
    end else if (state_apply && (state_index == 4'd4)) begin
      model_keep <= state_keep_disabled;
    end
  end

  // Inputs change at the falling edge, so the design and the model never race for them
  task automatic apply(logic [3:0] index, logic [1:0] format, logic [3:0] write_disable, logic keep);
    @(negedge clk);
    state_apply         = 1'b1;
    state_index         = index;
    state_format        = format;
    state_write_disable = write_disable;
    state_keep_disabled = keep;
    clear_valid         = 1'b0;
    @(negedge clk);
    state_apply         = 1'b0;
    state_index         = 4'($urandom);
    state_format        = 2'($urandom);
    state_write_disable = 4'($urandom);
    state_keep_disabled = 1'($urandom);
  endtask

  // One clear write, then a cycle without
  task automatic clear_write();
    @(negedge clk);
    clear_valid = 1'b1;
    @(negedge clk);
    clear_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      clear_valid = ($urandom_range(0, 3) == 0);
    end
    @(negedge clk);
    clear_valid = 1'b0;
  endtask

  task automatic pulse_reset(int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  initial begin
    reset               = 1'b1;
    state_apply         = 1'b0;
    state_index         = 4'd0;
    state_format        = 2'd0;
    state_write_disable = 4'd0;
    state_keep_disabled = 1'b0;
    clear_valid         = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    idle(4);

    // Every format and field through CTRL, with CLEAR_MODE at 0 and then at 1. Each CTRL word
    // carries the other CLEAR_MODE bit, and is followed by a word to every other index with
    // another format and field, which must not load. Index 4 takes the bit in force, the
    // others its inverse.
    for (int keep = 0; keep < 2; keep++) begin
      apply(4'd4, 2'($urandom), 4'($urandom), 1'(keep));
      idle(1);
      for (int format = 0; format < 4; format++) begin
        for (int write_disable = 0; write_disable < 16; write_disable++) begin
          apply(4'd0, 2'(format), 4'(write_disable), !1'(keep));
          clear_write();
          idle(2);
          for (int index = 1; index < 16; index++) begin
            apply(4'(index), 2'(format + 1), ~4'(write_disable), (index == 4) ? 1'(keep) : !1'(keep));
            idle(1);
          end
          clear_write();
        end
      end
    end

    // Words at random gaps, with the port fields moving while nothing is applied
    for (int step = 0; step < 300; step++) begin
      int pick;
      pick = $urandom_range(0, 3);
      apply((pick == 0) ? 4'd0 : (pick == 1) ? 4'd4 : 4'($urandom), 2'($urandom), 4'($urandom), 1'($urandom));
      idle($urandom_range(0, 2));
    end

    // Reset with the field set, then every format with the field at 0
    apply(4'd0, 2'd1, 4'b1111, 1'b1);
    idle(2);
    pulse_reset(1);
    idle(4);
    for (int format = 0; format < 4; format++) begin
      apply(4'd0, 2'(format), 4'b0000, 1'b1);
      idle(2);
    end

    // Reset with the field set and the format other than FP16, then CTRL words to other indexes
    apply(4'd0, 2'd2, 4'b0101, 1'b0);
    idle(2);
    pulse_reset(2);
    for (int index = 1; index < 16; index++) begin
      apply(4'(index), 2'(index), 4'(index), (index == 4) ? 1'b0 : 1'b1);
      idle(1);
    end

    // Reset while CLEAR_MODE is 1, then a CTRL word that disables one channel. Clears must write
    // the whole word, which a CLEAR_MODE without its reset would not.
    for (int format = 0; format < 4; format++) begin
      apply(4'd4, 2'd0, 4'd0, 1'b1);
      apply(4'd0, 2'(format), 4'b1111, 1'b1);
      clear_write();
      pulse_reset(1 + format % 2);
      clear_write();
      apply(4'd0, 2'(format), 4'(1 << format), 1'b1);
      repeat (3)
        clear_write();
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
