// The partition and a mutated copy (modules renamed m_*) side by side, on one random stream
`timescale 1ns/1ps
module mutant_pair_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [1:0]  slot;
  logic        disp_valid;
  logic [1:0]  disp_kind;
  logic        disp_last;
  logic [5:0]  disp_tag;
  logic [7:0]  disp_row;
  logic [3:0]  disp_cov;
  logic [63:0] disp_data;
  logic [63:0] tile_rd_data;
  logic [1:0]  disp_pixel;

  always #0.5 clk = ~clk;

  // A pixel's index is the pair that the partition reads at its edge
  assign disp_pixel = slot - 2'd1;

  logic [3:0]  scan_rtl;
  logic [3:0]  scan_mutant;
  logic        write_valid_rtl;
  logic        write_valid_mutant;
  logic [7:0]  write_row_rtl;
  logic [7:0]  write_row_mutant;
  logic [63:0] write_data_rtl;
  logic [63:0] write_data_mutant;
  logic        done_valid_rtl;
  logic        done_valid_mutant;
  logic [5:0]  done_tag_rtl;
  logic [5:0]  done_tag_mutant;

  rop_blend u_rtl (
    .clk, .rst_n, .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_rtl), .slot,
    .disp_valid, .disp_kind, .disp_pixel, .disp_last, .disp_tag, .disp_row, .disp_cov, .disp_data,
    .tile_rd_data, .tile_wr_valid(write_valid_rtl), .tile_wr_row(write_row_rtl),
    .tile_wr_data(write_data_rtl), .done_valid(done_valid_rtl), .done_tag(done_tag_rtl)
  );

  m_rop_blend u_mutant (
    .clk, .rst_n, .scan_en(1'b0), .scan_in(4'd0), .scan_out(scan_mutant), .slot,
    .disp_valid, .disp_kind, .disp_pixel, .disp_last, .disp_tag, .disp_row, .disp_cov, .disp_data,
    .tile_rd_data, .tile_wr_valid(write_valid_mutant), .tile_wr_row(write_row_mutant),
    .tile_wr_data(write_data_mutant), .done_valid(done_valid_mutant), .done_tag(done_tag_mutant)
  );

  // Port comparison, every cycle
  longint cycle = 0;
  int     differences = 0;
  int     outstanding = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot <= slot + 2'd1;
    if (done_valid_rtl)
      outstanding = outstanding - 1;
    if (rst_n && cycle > 6) begin
      if (write_valid_rtl !== write_valid_mutant || done_valid_rtl !== done_valid_mutant
          || (done_valid_rtl && done_tag_rtl !== done_tag_mutant)
          || (write_valid_rtl && (write_row_rtl !== write_row_mutant || write_data_rtl !== write_data_mutant))) begin
        if (differences == 0)
          $display("DIFFER cycle %0d: tile write %b %h %h, done %b %h against tile write %b %h %h, done %b %h",
                   cycle, write_valid_rtl, write_row_rtl, write_data_rtl, done_valid_rtl, done_tag_rtl,
                   write_valid_mutant, write_row_mutant, write_data_mutant, done_valid_mutant, done_tag_mutant);
        differences = differences + 1;
      end
    end
  end

  task automatic idle(int count);
    repeat (count) begin
      disp_valid <= 1'b0;
      tile_rd_data <= {$urandom(), $urandom()};
      @(posedge clk);
    end
  endtask

  task automatic send(logic [1:0] kind, logic last, logic [7:0] row, logic [63:0] data);
    disp_valid <= 1'b1;
    disp_kind <= kind;
    disp_last <= last;
    disp_row <= row;
    disp_data <= data;
    disp_tag <= 6'($urandom());
    disp_cov <= 4'hf;
    tile_rd_data <= {$urandom(), $urandom()};
    @(posedge clk);
  endtask

  // Stimulus
  logic [71:0] microcode [0:255];
  logic [7:0]  starts [0:15];
  int          programs;

  initial begin
    int seed;
    int quads;
    int pixels;
    int state_percent;
    int length;
    logic [7:0] row;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("quads=%d", quads)) quads = 2000;
    if (!$value$plusargs("pixels=%d", pixels)) pixels = 4;
    if (!$value$plusargs("state_percent=%d", state_percent)) state_percent = 0;
    if (!$value$plusargs("programs=%d", programs)) programs = 1;
    void'($urandom(seed));
    $readmemh("microcode.hex", microcode);
    $readmemh("starts.hex", starts);

    rst_n = 1'b0;
    slot = 2'd0;
    disp_valid = 1'b0;
    disp_kind = 2'd0;
    disp_last = 1'b0;
    disp_tag = 6'd0;
    disp_row = 8'd0;
    disp_cov = 4'd0;
    disp_data = 64'd0;
    tile_rd_data = 64'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    idle(3);

    for (int address = 0; address < 256; address++) begin
      if (microcode[address] !== 'x)
        send(2'd1, 1'b0, microcode[address][71:64], microcode[address][63:0]);
    end
    idle(2);

    for (int quad = 0; quad < quads; quad++) begin
      // A new program only with nothing in flight, as the top sends it
      if (quad % 50 == 0) begin
        for (int wait_cycles = 0; wait_cycles < 400 && outstanding > 0; wait_cycles++)
          idle(1);
        outstanding = 0;
        idle(2);
        send(2'd2, 1'b0, 8'd0, {56'd0, starts[$urandom_range(0, programs - 1)]});
        idle(6);
      end

      // A state word among quads in flight, which the top never sends
      if ($urandom_range(0, 99) < state_percent)
        send(2'd2, 1'b0, 8'd0, {56'd0, starts[$urandom_range(0, programs - 1)]});

      for (int wait_cycles = 0; wait_cycles < 400 && outstanding >= 4; wait_cycles++)
        idle(1);
      idle($urandom_range(0, 3) == 0 ? $urandom_range(0, 12) : 0);

      // Fewer than four pixels is a quad that the top never sends
      length = pixels == 4 ? 4 : $urandom_range(1, pixels);
      row = 8'($urandom());
      outstanding = outstanding + 1;
      for (int pixel = 0; pixel < length; pixel++)
        send(2'd0, pixel == length - 1, row, {$urandom(), $urandom()});
    end

    idle(200);
    $display("PAIR seed %0d differences %0d cycles %0d", seed, differences, cycle);
    $finish;
  end

endmodule
