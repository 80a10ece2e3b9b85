// Blend partition: a small VLIW processor that blends one pixel instruction per cycle.
// A pixel arrives with its source color, and its destination follows a cycle
// later from the tile bank. Its first instruction runs at once from the
// first-word register, later ones are fetched per thread. Every instruction
// passes operand select, three FMA stages, the post-operation and, if it is
// the last one, pack and the write slot, so a single-instruction pixel is
// written back eight cycles after its bank read.
module rop_blend #(
  // One FMA lane a channel. Fewer lanes would need a second pass for each
  // pixel, which this pipeline does not have, so only 4 is built.
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  slot,
  input  logic        disp_valid,
  input  logic [1:0]  disp_kind,
  input  logic [1:0]  disp_pixel,
  input  logic        disp_last,
  input  logic [5:0]  disp_tag,
  input  logic [7:0]  disp_row,
  input  logic [3:0]  disp_cov,
  input  logic [63:0] disp_data,
  input  logic [63:0] tile_rd_data,
  output logic        tile_wr_valid,
  output logic [7:0]  tile_wr_row,
  output logic [63:0] tile_wr_data,
  output logic        done_valid,
  output logic [5:0]  done_tag
);

  import blend_pkg::*;

  typedef struct packed {
    logic       single;
    logic       last;
    logic       write;
    logic [2:0] rd;
    logic [2:0] post;
    logic [3:0] thread;
  } control_t;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Ports
  logic        reset_n;
  logic        reset_settled;
  logic [1:0]  edges_seen;
  logic [1:0]  slot_q;
  logic        disp_valid_q;
  logic [1:0]  disp_kind_q;
  logic [1:0]  disp_pixel_q;
  logic        disp_last_q;
  logic [5:0]  disp_tag_q;
  logic [7:0]  disp_row_q;
  logic [3:0]  disp_cov_q;
  logic [63:0] disp_data_q;
  logic [63:0] tile_rd_data_q;
  logic        tile_load;
  logic        tile_valid_next;
  logic [7:0]  tile_row_next;
  logic [63:0] tile_data_next;
  logic        done_next;
  logic [5:0]  done_tag_next;

  blend_port u_port (
    .clk                (clk),
    .test_enable        (scan_en),
    .rst_n              (rst_n),
    .reset_n            (reset_n),
    .slot               (slot),
    .disp_valid         (disp_valid),
    .disp_kind          (disp_kind),
    .disp_pixel         (disp_pixel),
    .disp_last          (disp_last),
    .disp_tag           (disp_tag),
    .disp_row           (disp_row),
    .disp_cov           (disp_cov),
    .disp_data          (disp_data),
    .tile_rd_data       (tile_rd_data),
    .slot_q             (slot_q),
    .disp_valid_q       (disp_valid_q),
    .disp_kind_q        (disp_kind_q),
    .disp_pixel_q       (disp_pixel_q),
    .disp_last_q        (disp_last_q),
    .disp_tag_q         (disp_tag_q),
    .disp_row_q         (disp_row_q),
    .disp_cov_q         (disp_cov_q),
    .disp_data_q        (disp_data_q),
    .tile_rd_data_q     (tile_rd_data_q),
    .tile_wr_load       (tile_load),
    .tile_wr_valid_next (tile_valid_next),
    .tile_wr_row_next   (tile_row_next),
    .tile_wr_data_next  (tile_data_next),
    .done_valid_next    (done_next),
    .done_tag_next      (done_tag_next),
    .tile_wr_valid      (tile_wr_valid),
    .tile_wr_row        (tile_wr_row),
    .tile_wr_data       (tile_wr_data),
    .done_valid         (done_valid),
    .done_tag           (done_tag)
  );

  // Dispatch word decode
  logic pixel_valid;
  logic microcode_write;
  logic state_write;

  assign pixel_valid = disp_valid_q & (disp_kind_q == KIND_PIXEL);
  assign microcode_write = disp_valid_q & (disp_kind_q == KIND_MICROCODE);
  assign state_write = disp_valid_q & (disp_kind_q == KIND_STATE);

  // Blend state
  logic [7:0]  program_start;
  logic [1:0]  format;
  logic        logic_enable;
  logic [3:0]  logic_op;
  logic [63:0] constant0;
  logic [63:0] constant1;

  blend_state u_state (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .write_valid   (state_write),
    .write_index   (disp_row_q[3:0]),
    .write_data    (disp_data_q),
    .program_start (program_start),
    .format        (format),
    .logic_enable  (logic_enable),
    .logic_op      (logic_op),
    .constant0     (constant0),
    .constant1     (constant1)
  );

  // Microcode
  logic         fetch_ready;
  logic         fetch_valid;
  logic [7:0]   fetch_address;
  logic [63:0]  fetched_word;
  instruction_t first_word;

  blend_ucode u_ucode (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .config_valid  (microcode_write | state_write),
    .write_valid   (microcode_write),
    .write_address (disp_row_q),
    .write_data    (disp_data_q),
    .program_start (program_start),
    .fetch_valid   (fetch_valid),
    .fetch_address (fetch_address),
    .fetch_ready   (fetch_ready),
    .fetched_word  (fetched_word),
    .first_word    (first_word)
  );

  // Threads
  logic                register_read;
  logic [3:0]          register_thread;
  logic [2:0]          register_a;
  logic [2:0]          register_b;
  logic                operand_valid;
  logic                operand_first;
  instruction_t        operand_word;
  logic [3:0]          operand_thread;
  logic [63:0]         operand_source;
  logic [63:0]         operand_destination;
  logic                single_done;
  logic                result_write;
  logic [63:0]         logic_destination;
  logic                park_valid;
  logic [3:0]          park_thread;
  logic [63:0]         packed_word;
  logic                tile_load_single;
  logic [3:0]          tile_load_thread;
  logic [15:0]         waiting;
  logic [15:0][63:0]   parked_word;
  logic [15:0]         covered;
  logic [3:0][7:0]     quad_row;
  control_t            stage3_control;
  control_t            post_control;
  logic                stage3_valid;
  logic                post_valid;
  logic [63:0]         post_result;
  logic [3:0]          execute_write;
  logic [3:0][3:0]     execute_thread;
  logic [3:0][2:0]     execute_register;

  assign single_done = stage3_valid & stage3_control.single;
  assign result_write = post_valid & post_control.write;

  blend_thread u_thread (
    .clk                 (clk),
    .reset_n             (reset_n),
    .reset_settled       (reset_settled),
    .test_enable         (scan_en),
    .pixel_valid         (pixel_valid),
    .pixel_index         (disp_pixel_q),
    .pixel_last          (disp_last_q),
    .pixel_tag           (disp_tag_q),
    .pixel_row           (disp_row_q),
    .pixel_coverage      (disp_cov_q),
    .pixel_source        (disp_data_q),
    .pixel_destination   (tile_rd_data_q),
    .program_start       (program_start),
    .first_word          (first_word),
    .fetch_ready         (fetch_ready),
    .fetch_valid         (fetch_valid),
    .fetch_address       (fetch_address),
    .fetched_word        (fetched_word[INSTRUCTION_BITS-1:0]),
    .register_read       (register_read),
    .register_thread     (register_thread),
    .register_a          (register_a),
    .register_b          (register_b),
    .operand_valid       (operand_valid),
    .operand_first       (operand_first),
    .operand_word        (operand_word),
    .operand_thread      (operand_thread),
    .operand_source      (operand_source),
    .operand_destination (operand_destination),
    .single_done         (single_done),
    .single_thread       (stage3_control.thread),
    .result_write        (result_write),
    .result_thread       (post_control.thread),
    .result_register     (post_control.rd),
    .execute_write       (execute_write),
    .execute_thread      (execute_thread),
    .execute_register    (execute_register),
    .logic_thread        (post_control.thread),
    .logic_destination   (logic_destination),
    .park_valid          (park_valid),
    .park_thread         (park_thread),
    .park_word           (packed_word),
    .tile_load           (tile_load),
    .tile_load_single    (tile_load_single),
    .tile_load_thread    (tile_load_thread),
    .waiting             (waiting),
    .parked_word         (parked_word),
    .covered             (covered),
    .quad_row            (quad_row),
    .done_next           (done_next),
    .done_tag_next       (done_tag_next)
  );

  // Register file
  logic [63:0] register_data_a;
  logic [63:0] register_data_b;

  blend_regfile u_regfile (
    .clk            (clk),
    .test_enable    (scan_en),
    .read_enable    (register_read),
    .read_thread    (register_thread),
    .read_a         (register_a),
    .read_b         (register_b),
    .data_a         (register_data_a),
    .data_b         (register_data_b),
    .write_enable   (result_write),
    .write_thread   (post_control.thread),
    .write_register (post_control.rd),
    .write_data     (post_result)
  );

  // Formats
  logic [63:0] unpacked_destination;

  blend_pack u_pack (
    .format       (format),
    .stored       (operand_destination),
    .unpacked     (unpacked_destination),
    .result       (post_result),
    .destination  (logic_destination),
    .logic_enable (logic_enable),
    .logic_op     (logic_op),
    .packed_word  (packed_word)
  );

  // Operand select: A, B, C, D, E in that order
  logic [4:0][6:0]  operand_field;
  logic [4:0][63:0] selected;
  logic [2:0][63:0] modified;

  assign operand_field = {operand_word.ope, operand_word.opd, operand_word.opc, operand_word.opb, operand_word.opa};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      case (operand_field[k][3:0])
        OPERAND_SRC:  selected[k] = operand_source;
        OPERAND_DST:  selected[k] = unpacked_destination;
        OPERAND_ZERO: selected[k] = {4{FP16_ZERO}};
        OPERAND_ONE:  selected[k] = {4{FP16_ONE}};
        OPERAND_HALF: selected[k] = {4{FP16_HALF}};
        OPERAND_TWO:  selected[k] = {4{FP16_TWO}};
        OPERAND_C0:   selected[k] = constant0;
        OPERAND_C1:   selected[k] = constant1;
        OPERAND_RA:   selected[k] = register_data_a;
        OPERAND_RB:   selected[k] = register_data_b;
        default:      selected[k] = {4{FP16_ZERO}};
      endcase
      if (operand_field[k][MODIFIER_ALPHA])
        selected[k] = {4{selected[k][63:48]}};
    end
  end

  // 1 - x on A and B, then NEG on A, B and C
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic [15:0] x;
        x = selected[k][16*channel +: 16];
        if (k < 2 && operand_field[k][MODIFIER_ONE_MINUS])
          x = one_minus(x);
        if (operand_field[k][MODIFIER_NEG])
          x = negate(x);
        modified[k][16*channel +: 16] = x;
      end
    end
  end

  // Operand register
  control_t    operand_control;
  logic        stage0_clk;
  logic        stage0_valid;
  control_t    stage0_control;
  logic [63:0] stage0_a;
  logic [63:0] stage0_b;
  logic [63:0] stage0_c;
  logic [63:0] stage0_d;
  logic [63:0] stage0_e;

  assign operand_control.single = operand_first & operand_word.last;
  assign operand_control.last = operand_word.last;
  assign operand_control.write = operand_word.write;
  assign operand_control.rd = operand_word.rd;
  assign operand_control.post = operand_word.post;
  assign operand_control.thread = operand_thread;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage0_valid <= 1'b0;
    else
      stage0_valid <= operand_valid;
  end

  rop_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk) begin
    stage0_control <= operand_control;
    stage0_a <= modified[0];
    stage0_b <= modified[1];
    stage0_c <= modified[2];
    stage0_d <= selected[3];
    stage0_e <= selected[4];
  end

  // Control, D and E beside the FMA stages
  logic        stage1_valid;
  logic        stage2_valid;
  control_t    stage1_control;
  control_t    stage2_control;
  logic [63:0] stage1_d;
  logic [63:0] stage1_e;
  logic [63:0] stage2_d;
  logic [63:0] stage2_e;
  logic [63:0] stage3_d;
  logic [63:0] stage3_e;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      post_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      post_valid <= stage3_valid;
    end
  end

  rop_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  rop_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  rop_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_control <= stage0_control;
    stage1_d <= stage0_d;
    stage1_e <= stage0_e;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_control <= stage1_control;
    stage2_d <= stage1_d;
    stage2_e <= stage1_e;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_control <= stage2_control;
    stage3_d <= stage2_d;
    stage3_e <= stage2_e;
  end

  // Register writes in stages 0 to 3, for the scoreboard
  assign execute_write = {stage3_valid & stage3_control.write, stage2_valid & stage2_control.write,
                          stage1_valid & stage1_control.write, stage0_valid & stage0_control.write};
  assign execute_thread = {stage3_control.thread, stage2_control.thread, stage1_control.thread, stage0_control.thread};
  assign execute_register = {stage3_control.rd, stage2_control.rd, stage1_control.rd, stage0_control.rd};

  // Lanes
  logic [63:0] post_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] t;
    logic [15:0] compared;
    logic [15:0] reciprocal;

    blend_fma u_fma (
      .clk          (clk),
      .test_enable  (scan_en),
      .stage_enable ({stage2_valid, stage1_valid, stage0_valid}),
      .a            (stage0_a[16*lane +: 16]),
      .b            (stage0_b[16*lane +: 16]),
      .c            (stage0_c[16*lane +: 16]),
      .t            (t)
    );

    blend_minmax u_minmax (
      .post   (stage3_control.post),
      .t      (t),
      .d      (stage3_d[16*lane +: 16]),
      .e      (stage3_e[16*lane +: 16]),
      .result (compared)
    );

    blend_rcp u_rcp (
      .x      (t),
      .result (reciprocal)
    );

    assign post_value[16*lane +: 16] = (stage3_control.post == POST_RCP) ? reciprocal : compared;
  end

  // Post-operation register
  logic post_clk;

  rop_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_control <= stage3_control;
    post_result <= post_value;
  end

  // Write slot
  blend_writeback u_writeback (
    .reset_settled    (reset_settled),
    .clk              (clk),
    .slot             (slot_q),
    .post_valid       (post_valid),
    .post_last        (post_control.last),
    .post_single      (post_control.single),
    .post_thread      (post_control.thread),
    .post_word        (packed_word),
    .waiting          (waiting),
    .parked_word      (parked_word),
    .covered          (covered),
    .quad_row         (quad_row),
    .tile_load        (tile_load),
    .tile_load_single (tile_load_single),
    .tile_load_thread (tile_load_thread),
    .tile_valid_next  (tile_valid_next),
    .tile_row_next    (tile_row_next),
    .tile_data_next   (tile_data_next),
    .park_valid       (park_valid),
    .park_thread      (park_thread)
  );

  // Unused inputs and fields
  logic unused_bits;

  assign unused_bits = ^{scan_in, fetched_word[63:INSTRUCTION_BITS], operand_word.ra, operand_word.rb, post_control.post};

  // Assertion guard only, which synthesis drops. A random start leaves reset_n unknown until
  // the top's rst_n has reached it, so the checks also wait out the first two edges.
  initial edges_seen = 2'b00;

  always @(posedge clk)
    edges_seen <= {edges_seen[0], 1'b1};

  assign reset_settled = edges_seen[1] & reset_n;

  // Slot checks. A pixel's index is the pair owned at its bank read edge, and
  // its write leaves in that pair's slot, so write and read edges differ by a
  // multiple of four.
  pixel_in_read_pair: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !pixel_valid || (disp_pixel_q == slot_q - 2'd1));

  single_written_after_eight: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !(tile_load && tile_load_single)
    || ($past(pixel_valid, 6) && $past(operand_first, 5) && $past(operand_thread, 5) == tile_load_thread));

endmodule
