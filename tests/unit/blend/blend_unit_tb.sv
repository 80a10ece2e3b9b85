// Lane units of the blend partition against vectors from the reference model
module blend_unit_tb;

  import blend_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  string directory;
  int    errors = 0;

  task automatic report(input string unit, input int count, input int failed);
    $display("%s: %0d vectors, %0d mismatches", unit, count, failed);
    errors += failed;
  endtask

  // FMA lane, one vector a cycle through its three stages
  logic [15:0] fma_a;
  logic [15:0] fma_b;
  logic [15:0] fma_c;
  logic [15:0] fma_t;

  blend_fma u_fma (
    .clk          (clk),
    .test_enable  (1'b0),
    .stage_enable (3'b111),
    .a            (fma_a),
    .b            (fma_b),
    .c            (fma_c),
    .t            (fma_t)
  );

  task automatic test_fma();
    int          file;
    int          failed;
    logic [63:0] line;
    logic [63:0] lines [$];
    file = $fopen({directory, "/fma.hex"}, "r");
    while ($fscanf(file, "%h", line) == 1)
      lines.push_back(line);
    $fclose(file);
    failed = 0;
    // the clock-gate latches open on the first falling edge
    repeat (2) @(posedge clk);
    // the result of the operands applied before edge i is in t after edge i + 2
    for (int i = 0; i < lines.size() + 2; i++) begin
      if (i < lines.size())
        {fma_a, fma_b, fma_c} = lines[i][63:16];
      @(posedge clk);
      #1;
      if (i >= 2 && fma_t !== lines[i-2][15:0]) begin
        failed++;
        if (failed <= 10)
          $display("fma %h * %h + %h: got %h, expected %h", lines[i-2][63:48], lines[i-2][47:32], lines[i-2][31:16], fma_t, lines[i-2][15:0]);
      end
    end
    report("fma", lines.size(), failed);
  endtask

  task automatic test_one_minus();
    int          file;
    int          count;
    int          failed;
    logic [31:0] line;
    logic [15:0] result;
    file = $fopen({directory, "/one_minus.hex"}, "r");
    count = 0;
    failed = 0;
    while ($fscanf(file, "%h", line) == 1) begin
      result = one_minus(line[31:16]);
      count++;
      if (result !== line[15:0]) begin
        failed++;
        if (failed <= 10)
          $display("one_minus %h: got %h, expected %h", line[31:16], result, line[15:0]);
      end
    end
    $fclose(file);
    report("one_minus", count, failed);
  endtask

  // Reciprocal seed
  logic [15:0] rcp_x;
  logic [15:0] rcp_result;

  blend_rcp u_rcp (
    .x      (rcp_x),
    .result (rcp_result)
  );

  task automatic test_rcp();
    int          file;
    int          count;
    int          failed;
    logic [31:0] line;
    file = $fopen({directory, "/rcp.hex"}, "r");
    count = 0;
    failed = 0;
    while ($fscanf(file, "%h", line) == 1) begin
      rcp_x = line[31:16];
      #1;
      count++;
      if (rcp_result !== line[15:0]) begin
        failed++;
        if (failed <= 10)
          $display("rcp %h: got %h, expected %h", rcp_x, rcp_result, line[15:0]);
      end
    end
    $fclose(file);
    report("rcp", count, failed);
  endtask

  // Compare and select post-operations
  logic [2:0]  minmax_post;
  logic [15:0] minmax_t;
  logic [15:0] minmax_d;
  logic [15:0] minmax_e;
  logic [15:0] minmax_result;

  blend_minmax u_minmax (
    .post   (minmax_post),
    .t      (minmax_t),
    .d      (minmax_d),
    .e      (minmax_e),
    .result (minmax_result)
  );

  task automatic test_minmax();
    int          file;
    int          count;
    int          failed;
    logic [67:0] line;
    file = $fopen({directory, "/minmax.hex"}, "r");
    count = 0;
    failed = 0;
    while ($fscanf(file, "%h", line) == 1) begin
      minmax_post = line[66:64];
      minmax_t = line[63:48];
      minmax_d = line[47:32];
      minmax_e = line[31:16];
      #1;
      count++;
      if (minmax_result !== line[15:0]) begin
        failed++;
        if (failed <= 10)
          $display("post %0d t %h d %h e %h: got %h, expected %h", minmax_post, minmax_t, minmax_d, minmax_e, minmax_result, line[15:0]);
      end
    end
    $fclose(file);
    report("minmax", count, failed);
  endtask

  // Pack, unpack and logic op
  logic [1:0]  pack_format;
  logic [63:0] pack_stored;
  logic [63:0] pack_unpacked;
  logic [63:0] pack_result;
  logic [63:0] pack_destination;
  logic        pack_logic_enable;
  logic [3:0]  pack_logic_op;
  logic [63:0] pack_word;

  blend_pack u_pack (
    .format       (pack_format),
    .stored       (pack_stored),
    .unpacked     (pack_unpacked),
    .result       (pack_result),
    .destination  (pack_destination),
    .logic_enable (pack_logic_enable),
    .logic_op     (pack_logic_op),
    .packed_word  (pack_word)
  );

  task automatic test_unpack();
    int           file;
    int           count;
    int           failed;
    logic [131:0] line;
    file = $fopen({directory, "/unpack.hex"}, "r");
    count = 0;
    failed = 0;
    while ($fscanf(file, "%h", line) == 1) begin
      pack_format = line[129:128];
      pack_stored = line[127:64];
      #1;
      count++;
      if (pack_unpacked !== line[63:0]) begin
        failed++;
        if (failed <= 10)
          $display("unpack format %0d %h: got %h, expected %h", pack_format, pack_stored, pack_unpacked, line[63:0]);
      end
    end
    $fclose(file);
    report("unpack", count, failed);
  endtask

  task automatic test_pack();
    int           file;
    int           count;
    int           failed;
    logic [199:0] line;
    file = $fopen({directory, "/pack.hex"}, "r");
    count = 0;
    failed = 0;
    while ($fscanf(file, "%h", line) == 1) begin
      pack_logic_enable = line[198];
      pack_format = line[197:196];
      pack_logic_op = line[195:192];
      pack_result = line[191:128];
      pack_destination = line[127:64];
      #1;
      count++;
      if (pack_word !== line[63:0]) begin
        failed++;
        if (failed <= 10)
          $display("pack format %0d op %0d/%h %h dst %h: got %h, expected %h", pack_format, pack_logic_enable, pack_logic_op, pack_result, pack_destination, pack_word, line[63:0]);
      end
    end
    $fclose(file);
    report("pack", count, failed);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/unit_blend/vectors";
    test_one_minus();
    test_rcp();
    test_minmax();
    test_unpack();
    test_pack();
    test_fma();
    if (errors != 0)
      $fatal(1, "UNIT FAIL, %0d mismatches", errors);
    $display("UNIT PASS");
    $finish;
  end

endmodule
