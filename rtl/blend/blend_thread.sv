// Threads, instruction scheduler and register scoreboard of the blend partition.
// Pixel j of a quad runs in thread {quad slot, j}, which keeps the source and
// stored destination words, pc and coverage. A pixel's first instruction takes
// the operand stage straight from the ports while later instructions wait in
// the fetch pipe. Those are picked round-robin and checked a cycle after the
// fetch against the thread's register writes still in the pipeline. One that
// would read or overwrite such a register is dropped and retried after the
// thread's next write lands, because a replay lets other threads use the slot
// where a stall would hold them all.
module blend_thread (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    reset_settled,
  input  logic                    test_enable,

  // Pixels from the dispatch port
  input  logic                    pixel_valid,
  input  logic [1:0]              pixel_index,
  input  logic                    pixel_last,
  input  logic [5:0]              pixel_tag,
  input  logic [7:0]              pixel_row,
  input  logic [3:0]              pixel_coverage,
  input  logic [63:0]             pixel_source,
  input  logic [63:0]             pixel_destination,

  // Program
  input  logic [7:0]              program_start,
  input  blend_pkg::instruction_t first_word,

  // Fetch
  input  logic                    fetch_ready,
  output logic                    fetch_valid,
  output logic [7:0]              fetch_address,
  input  blend_pkg::instruction_t fetched_word,

  // Register file read
  output logic                    register_read,
  output logic [3:0]              register_thread,
  output logic [2:0]              register_a,
  output logic [2:0]              register_b,

  // Operand stage
  output logic                    operand_valid,
  output logic                    operand_first,
  output blend_pkg::instruction_t operand_word,
  output logic [3:0]              operand_thread,
  output logic [63:0]             operand_source,
  output logic [63:0]             operand_destination,

  // Pipeline feedback
  input  logic                    single_done,
  input  logic [3:0]              single_thread,
  input  logic                    result_write,
  input  logic [3:0]              result_thread,
  input  logic [2:0]              result_register,
  input  logic [3:0]              execute_write,
  input  logic [3:0][3:0]         execute_thread,
  input  logic [3:0][2:0]         execute_register,
  input  logic [3:0]              logic_thread,
  output logic [63:0]             logic_destination,

  // Write slots
  input  logic                    park_valid,
  input  logic [3:0]              park_thread,
  input  logic [63:0]             park_word,
  input  logic                    tile_load,
  input  logic                    tile_load_single,
  input  logic [3:0]              tile_load_thread,
  output logic [15:0]             waiting,
  output logic [15:0][63:0]       parked_word,
  output logic [15:0]             covered,
  output logic [3:0][7:0]         quad_row,

  // Quad completion
  output logic                    done_next,
  output logic [5:0]              done_tag_next
);

  import blend_pkg::*;

  logic [15:0]      busy;
  logic [15:0]      ready;
  logic [15:0]      blocked;
  logic [15:0]      complete;
  logic [15:0][7:0] pc;
  logic [15:0]      writing;
  logic [3:0]       done_pending;
  logic [3:0][5:0]  quad_tag;

  // Quad slot of an arriving pixel
  logic [3:0] slot_free;
  logic [1:0] free_slot;
  logic       quad_open;
  logic [1:0] open_slot;
  logic       quad_start;
  logic [1:0] pixel_slot;
  logic [3:0] pixel_thread;

  always_comb begin
    for (int q = 0; q < 4; q++)
      slot_free[q] = ~|busy[4*q +: 4] & ~done_pending[q];
  end

  always_comb begin
    free_slot = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (slot_free[q])
        free_slot = 2'(q);
    end
  end

  assign quad_start = pixel_valid & ~quad_open;
  assign pixel_slot = quad_open ? open_slot : free_slot;
  assign pixel_thread = {pixel_slot, pixel_index};

  always_ff @(posedge clk) begin
    if (!reset_n)
      quad_open <= 1'b0;
    else if (pixel_valid)
      quad_open <= ~pixel_last;
  end

  always_ff @(posedge clk) begin
    if (pixel_valid)
      open_slot <= pixel_slot;
  end

  // Tag and row, shared by the four pixels of a quad
  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic quad_clk;

    rop_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (quad_start & (free_slot == 2'(q))),
      .test_enable (test_enable),
      .gated_clk   (quad_clk)
    );

    logic [5:0] tag;
    logic [7:0] row;

    always_ff @(posedge quad_clk) begin
      tag <= pixel_tag;
      row <= pixel_row;
    end

    assign quad_tag[q] = tag;
    assign quad_row[q] = row;
  end

  // First-instruction stage, one cycle behind the pixel. Its quad slot is
  // the open slot, which was loaded at the same edge.
  logic       first_valid;
  logic [1:0] first_index;
  logic [3:0] first_thread;

  always_ff @(posedge clk) begin
    if (!reset_n)
      first_valid <= 1'b0;
    else
      first_valid <= pixel_valid;
  end

  always_ff @(posedge clk) begin
    first_index <= pixel_index;
  end

  assign first_thread = {open_slot, first_index};

  // A first instruction takes the operand stage, so the read stage holds its
  // instruction and the fetch stage holds behind it. Empty stages still fill,
  // so the pipe is full when the first instructions stop.
  logic read_hold;
  logic fetch_hold;
  logic fetch_stage_valid;
  logic read_stage_valid;

  assign read_hold = read_stage_valid & first_valid;
  assign fetch_hold = fetch_stage_valid & read_hold;

  // Round-robin issue. Threads with no register write in flight go first,
  // since the others are likely to be sent back by the scoreboard.
  logic [15:0] eligible;
  logic [15:0] clear;
  logic [15:0] candidates;
  logic        issue;
  logic [3:0]  issue_pointer;
  logic [15:0] rotated;
  logic [3:0]  issue_offset;
  logic [3:0]  issue_thread;

  assign clear = ~writing;
  assign eligible = busy & ready & ~blocked;
  assign candidates = |(eligible & clear) ? eligible & clear : eligible;
  assign issue = ~fetch_hold & fetch_ready & (|eligible);
  assign rotated = 16'({candidates, candidates} >> issue_pointer);

  always_comb begin
    issue_offset = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (rotated[i])
        issue_offset = 4'(i);
    end
  end

  assign issue_thread = issue_pointer + issue_offset;
  assign fetch_valid = issue;
  assign fetch_address = pc[issue_thread];

  always_ff @(posedge clk) begin
    if (!reset_n)
      issue_pointer <= 4'd0;
    else if (issue)
      issue_pointer <= issue_thread + 4'd1;
  end

  // Fetch stage: the word is at the SRAM output
  logic [3:0] fetch_stage_thread;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fetch_stage_valid <= 1'b0;
    else if (!fetch_hold)
      fetch_stage_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      fetch_stage_thread <= issue_thread;
  end

  // Scoreboard check
  logic       reads_a;
  logic       reads_b;
  logic [7:0] thread_pending;
  logic       hazard;
  logic       advance;
  logic       pass;
  logic       replay;

  assign reads_a = fetched_word.opa[3:0] == OPERAND_RA || fetched_word.opb[3:0] == OPERAND_RA
                || fetched_word.opc[3:0] == OPERAND_RA || fetched_word.opd[3:0] == OPERAND_RA
                || fetched_word.ope[3:0] == OPERAND_RA;
  assign reads_b = fetched_word.opa[3:0] == OPERAND_RB || fetched_word.opb[3:0] == OPERAND_RB
                || fetched_word.opc[3:0] == OPERAND_RB || fetched_word.opd[3:0] == OPERAND_RB
                || fetched_word.ope[3:0] == OPERAND_RB;
  assign hazard = (reads_a & thread_pending[fetched_word.ra])
                | (reads_b & thread_pending[fetched_word.rb])
                | (fetched_word.write & thread_pending[fetched_word.rd]);
  assign advance = fetch_stage_valid & ~read_hold;
  assign pass = advance & ~hazard;
  assign replay = advance & hazard;

  assign register_read = advance;
  assign register_thread = fetch_stage_thread;
  assign register_a = fetched_word.ra;
  assign register_b = fetched_word.rb;

  // Read stage: register data at the register file outputs. The thread's
  // destination word is read here too, which keeps the 16-way select out of
  // the operand cycle.
  logic              read_stage_clk;
  instruction_t      read_stage_word;
  logic [3:0]        read_stage_thread;
  logic [63:0]       read_stage_destination;
  logic [15:0][63:0] source_word;
  logic [15:0][63:0] destination_word;

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_stage_valid <= 1'b0;
    else if (!read_hold)
      read_stage_valid <= pass;
  end

  rop_clock_gate u_read_stage_gate (
    .clk         (clk),
    .enable      (pass),
    .test_enable (test_enable),
    .gated_clk   (read_stage_clk)
  );

  always_ff @(posedge read_stage_clk) begin
    read_stage_word <= fetched_word;
    read_stage_thread <= fetch_stage_thread;
    read_stage_destination <= destination_word[fetch_stage_thread];
  end

  // Scoreboard: registers of the fetched thread with a write in flight, from
  // the read stage (entry 0) to the post-operation stage (entry 5)
  logic [5:0]      flight_write;
  logic [5:0][3:0] flight_thread;
  logic [5:0][2:0] flight_register;

  assign flight_write = {result_write, execute_write, read_stage_valid & read_stage_word.write};
  assign flight_thread = {result_thread, execute_thread, read_stage_thread};
  assign flight_register = {result_register, execute_register, read_stage_word.rd};

  always_comb begin
    thread_pending = 8'd0;
    for (int s = 0; s < 6; s++) begin
      if (flight_write[s] && flight_thread[s] == fetch_stage_thread)
        thread_pending[flight_register[s]] = 1'b1;
    end
  end

  // Operand source, loaded for the next operand cycle: a new pixel's source,
  // or that of the instruction then in the read stage. While first
  // instructions hold the read stage the select is idle, so the held
  // instruction's source is read again in each cycle without a new pixel.
  logic       operand_source_clk;
  logic [3:0] source_thread;

  assign source_thread = read_hold ? read_stage_thread : fetch_stage_thread;

  rop_clock_gate u_operand_source_gate (
    .clk         (clk),
    .enable      (pixel_valid | read_hold | pass),
    .test_enable (test_enable),
    .gated_clk   (operand_source_clk)
  );

  always_ff @(posedge operand_source_clk) begin
    operand_source <= pixel_valid ? pixel_source : source_word[source_thread];
  end

  // Operand stage
  assign operand_valid = first_valid | read_stage_valid;
  assign operand_first = first_valid;
  assign operand_word = first_valid ? first_word : read_stage_word;
  assign operand_thread = first_valid ? first_thread : read_stage_thread;
  assign operand_destination = first_valid ? pixel_destination : read_stage_destination;
  assign logic_destination = destination_word[logic_thread];
  assign parked_word = source_word;

  // Per-thread events
  logic [15:0] allocate;
  logic [15:0] issued;
  logic [15:0] passed;
  logic [15:0] replayed;
  logic [15:0] written;
  logic [15:0] freed;
  logic [15:0] parked;
  logic [15:0] finished;
  logic [15:0] first_issued;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      allocate[i] = pixel_valid & (pixel_thread == 4'(i));
      issued[i] = issue & (issue_thread == 4'(i));
      passed[i] = pass & (fetch_stage_thread == 4'(i));
      replayed[i] = replay & (fetch_stage_thread == 4'(i));
      written[i] = result_write & (result_thread == 4'(i));
      freed[i] = tile_load & (tile_load_thread == 4'(i));
      parked[i] = park_valid & (park_thread == 4'(i));
      first_issued[i] = first_valid & (first_thread == 4'(i));
      finished[i] = (single_done & (single_thread == 4'(i)))
                  | (tile_load & ~tile_load_single & (tile_load_thread == 4'(i)));
    end
  end

  // Thread state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 16'd0;
      ready <= 16'd0;
      blocked <= 16'd0;
      waiting <= 16'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (allocate[i]) begin
          busy[i] <= 1'b1;
          ready[i] <= ~first_word.last;
          blocked[i] <= 1'b0;
          waiting[i] <= 1'b0;
        end else begin
          if (freed[i]) begin
            busy[i] <= 1'b0;
            waiting[i] <= 1'b0;
          end else if (parked[i]) begin
            waiting[i] <= 1'b1;
          end
          if (issued[i])
            ready[i] <= 1'b0;
          else if (passed[i])
            ready[i] <= ~fetched_word.last;
          else if (replayed[i])
            ready[i] <= 1'b1;
          if (replayed[i])
            blocked[i] <= ~written[i];
          else if (written[i])
            blocked[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (allocate[i])
        covered[i] <= |pixel_coverage;
    end
  end

  // Threads with a register write in flight next cycle: whatever enters the
  // read or operand stage, and all but the post-operation stage moving on
  logic [15:0] writing_next;

  always_comb begin
    writing_next = 16'd0;
    if (pass & fetched_word.write)
      writing_next[fetch_stage_thread] = 1'b1;
    if (first_valid & first_word.write)
      writing_next[first_thread] = 1'b1;
    for (int s = 0; s < 5; s++) begin
      if (flight_write[s])
        writing_next[flight_thread[s]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      writing <= 16'd0;
    else
      writing <= writing_next;
  end

  // Thread storage, clock-gated per thread
  for (genvar i = 0; i < 16; i++) begin : g_thread
    logic source_clk;
    logic destination_clk;
    logic pc_clk;

    rop_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (allocate[i] | parked[i]),
      .test_enable (test_enable),
      .gated_clk   (source_clk)
    );

    rop_clock_gate u_destination_gate (
      .clk         (clk),
      .enable      (first_issued[i]),
      .test_enable (test_enable),
      .gated_clk   (destination_clk)
    );

    rop_clock_gate u_pc_gate (
      .clk         (clk),
      .enable      (allocate[i] | passed[i]),
      .test_enable (test_enable),
      .gated_clk   (pc_clk)
    );

    logic [63:0] source;
    logic [63:0] destination;
    logic [7:0]  count;

    // A parked result reuses the source word, which its thread no longer reads
    always_ff @(posedge source_clk) begin
      source <= allocate[i] ? pixel_source : park_word;
    end

    always_ff @(posedge destination_clk) begin
      destination <= pixel_destination;
    end

    always_ff @(posedge pc_clk) begin
      count <= allocate[i] ? program_start + 8'd1 : count + 8'd1;
    end

    assign source_word[i] = source;
    assign destination_word[i] = destination;
    assign pc[i] = count;
  end

  // Quad completion, one done a cycle
  logic [3:0] quad_finished;
  logic [3:0] done_candidates;
  logic [1:0] done_slot;

  // A thread counts as complete once it is free again, or while its
  // single-instruction result is in the post-operation stage. A quad's four
  // pixels arrive on consecutive cycles, long before any of them finishes,
  // so a free thread in a finishing quad has always finished.
  always_comb begin
    for (int i = 0; i < 16; i++)
      complete[i] = ~busy[i] | (tile_load & tile_load_single & (tile_load_thread == 4'(i)));
  end

  always_comb begin
    for (int q = 0; q < 4; q++)
      quad_finished[q] = (|finished[4*q +: 4]) & (&(complete[4*q +: 4] | finished[4*q +: 4]));
  end

  assign done_candidates = done_pending | quad_finished;

  always_comb begin
    done_slot = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (done_candidates[q])
        done_slot = 2'(q);
    end
  end

  // The tag reads 0 without a done, so it is known from reset on
  assign done_next = |done_candidates;
  assign done_tag_next = done_next ? quad_tag[done_slot] : 6'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      done_pending <= 4'd0;
    else
      done_pending <= done_candidates & ~(4'd1 << done_slot);
  end

  // Checks
  no_thread_overflow: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !quad_start || (|slot_free));

  thread_free_on_arrival: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !pixel_valid || (!busy[pixel_thread] && !writing[pixel_thread]));

  quad_row_shared: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !(pixel_valid && quad_open) || (pixel_row == quad_row[open_slot]));

endmodule
