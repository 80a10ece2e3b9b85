// Quad dispatcher of the slice.
//
// We look at one head tag per cycle. When its quad and its kill have both arrived, the head is
// skipped if every sample is killed, or else issued whole to a free partition as long as no quad
// in flight shares its tile position. A partition then takes the quad as four pixels on four
// consecutive cycles, each pixel in the slot where the partition owns that pixel's bank pair, and
// each pixel's destination read leaves from the bank read address register loaded with it.
module rop_dispatch
  import rop_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  output logic [5:0]           head_tag,
  input  logic                 head_quad,
  input  logic                 head_kill,
  input  logic                 head_in_port,
  input  logic [15:0]          head_mask,
  input  logic [7:0]           head_pos,
  output logic                 head_advance,
  input  logic [6:0]           next_ptr,

  input  logic [255:0]         port_pixels,
  input  logic                 stage_valid,
  input  logic [5:0]           stage_tag,
  input  logic [255:0]         stage_pixels,
  output logic [3:0]           queue_read_enable,
  output logic [3:0][5:0]      queue_read_tag,
  input  logic [3:0][63:0]     queue_pixels,

  input  logic                 ucode_apply,
  input  logic                 state_apply,
  input  logic [7:0]           config_index,
  input  logic [63:0]          config_word,
  input  logic                 config_quiet,
  input  logic                 tile_busy,

  input  logic [3:0][1:0]      slot,
  input  logic [3:0]           done_valid,
  input  logic [3:0][5:0]      done_tag,

  output logic                 skip_valid,
  output logic [5:0]           skip_tag,

  output logic [3:0]           disp_valid,
  output logic [3:0][1:0]      disp_kind,
  output logic [3:0][1:0]      disp_pixel,
  output logic [3:0]           disp_last,
  output logic [3:0][5:0]      disp_tag,
  output logic [3:0][7:0]      disp_row,
  output logic [3:0][3:0]      disp_cov,
  output logic [3:0][63:0]     disp_data,

  output logic [3:0]           bank_read_valid,
  output logic [3:0][7:0]      bank_read_row
);

  logic [6:0]           head_ptr;
  logic [5:0]           head_next;
  logic                 head_ready;
  logic                 head_killed;
  logic                 head_staged;
  logic                 conflict;
  logic                 blocked;
  logic                 issue;
  logic                 skip;
  logic                 broadcast;

  logic [3:0][3:0]      flight_valid;
  logic [3:0][3:0]      flight_live;
  logic [3:0][3:0][5:0] flight_tag;
  logic [3:0][3:0][7:0] flight_pos;
  logic [3:0][3:0]      flight_empty;
  logic [3:0][3:0]      flight_alloc;
  logic [3:0][3:0]      flight_release;

  logic [3:0][1:0]      left;
  logic [3:0][15:0]     sequence_mask;
  logic [3:0]           idle;
  logic [3:0]           credit;
  logic [3:0]           free;
  logic [3:0]           chosen;
  logic [3:0]           start;
  logic [3:0]           staged;
  logic [3:0][3:0]      owns;
  logic [3:0][3:0]      reads_ahead;

  logic [3:0]           owner_idle;
  logic [3:0]           owner_staged;
  logic [3:0][63:0]     pair_pixel;
  logic [3:0][63:0]     next_data;
  logic [3:0][3:0]      next_cov;
  logic [3:0]           bank_valid_next;
  logic [3:0][7:0]      bank_row_next;

  // Head of the queue
  assign head_next   = head_tag + 6'd1;
  assign head_ready  = head_quad & head_kill;
  assign head_killed = (head_mask == 16'd0);
  assign head_staged = stage_valid & (stage_tag == head_tag);

  // An entry that the done register releases in this cycle is already free for the issue at
  // the coming edge, both as a credit and for the position hazard.
  assign flight_live = flight_valid & ~flight_release;

  // Position hazard against every quad in flight
  always_comb begin
    conflict = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        conflict = conflict | (flight_live[p][k] & (flight_pos[p][k] == head_pos));
      end
    end
  end

  // Partitions that can take a quad at the coming edge
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      idle[p]   = (left[p] == 2'd0);
      credit[p] = !(&flight_live[p]);
      free[p]   = idle[p] & credit[p];
    end
  end

  assign chosen = free & ~(free - 4'd1);

  // Issue decision
  assign blocked      = tile_busy | config_quiet;
  assign issue        = head_ready & !head_killed & !conflict & (free != 4'd0) & !blocked;
  assign skip         = head_ready & head_killed & !blocked;
  assign head_advance = issue | skip;
  assign start        = chosen & {4{issue}};
  assign broadcast    = ucode_apply | state_apply;
  assign skip_valid   = skip;
  assign skip_tag     = head_tag;

  // The wrap bit tells a full queue from an empty one
  always_ff @(posedge clk) begin
    if (reset)
      head_ptr <= 7'd0;
    else if (head_advance)
      head_ptr <= head_ptr + 7'd1;
  end

  assign head_tag = head_ptr[5:0];

  // In-flight table, four entries per partition, which are also its quad credits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flight_empty[p] = ~flight_live[p] & (flight_live[p] + 4'd1);
      for (int k = 0; k < 4; k++) begin
        flight_alloc[p][k]   = start[p] & flight_empty[p][k];
        flight_release[p][k] = done_valid[p] & flight_valid[p][k] & (flight_tag[p][k] == done_tag[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= '0;
    else
      flight_valid <= flight_alloc | flight_live;
  end

  // Tag and position load on the early partition choice; only the valid bit waits for the issue
  for (genvar p = 0; p < 4; p++) begin : g_flight_partition
    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic       entry_clk;
      logic [5:0] entry_tag;
      logic [7:0] entry_pos;

      rop_clock_gate u_gate (
        .clk         (clk),
        .enable      (chosen[p] & flight_empty[p][k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_tag <= head_tag;
        entry_pos <= head_pos;
      end

      assign flight_tag[p][k] = entry_tag;
      assign flight_pos[p][k] = entry_pos;
    end
  end

  // Pixels still to send after the one in the dispatch register
  always_ff @(posedge clk) begin
    if (reset) begin
      left <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (start[p])
          left[p] <= 2'd3;
        else if (!idle[p])
          left[p] <= left[p] - 2'd1;
      end
    end
  end

  // Slot views: the pixel index sent at the coming edge, and the one after it
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 4; j++) begin
        owns[p][j]        = (slot[p] == 2'(j));
        reads_ahead[p][j] = (slot[p] + 2'd1 == 2'(j));
      end
      staged[p] = idle[p] ? head_staged : stage_valid & (stage_tag == disp_tag[p]);
    end
  end

  // Source color of pixel j from the port, the staging copy or queue SRAM j
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      owner_idle[j]   = 1'b0;
      owner_staged[j] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        owner_idle[j]   = owner_idle[j] | (owns[p][j] & idle[p]);
        owner_staged[j] = owner_staged[j] | (owns[p][j] & staged[p]);
      end
      if (owner_idle[j] && head_in_port)
        pair_pixel[j] = port_pixels[64*j +: 64];
      else if (owner_staged[j])
        pair_pixel[j] = stage_pixels[64*j +: 64];
      else
        pair_pixel[j] = queue_pixels[j];
    end
  end

  // Dispatch register contents
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_data[p] = broadcast ? config_word : pair_pixel[slot[p]];
      next_cov[p]  = idle[p] ? head_mask[4*slot[p] +: 4] : sequence_mask[p][4*slot[p] +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      disp_valid <= '0;
    else
      disp_valid <= start | ~idle | {4{broadcast}};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      disp_pixel[p] <= slot[p];
      disp_last[p]  <= (left[p] == 2'd1);
      if (ucode_apply)
        disp_kind[p] <= DISP_UCODE;
      else if (state_apply)
        disp_kind[p] <= DISP_STATE;
      else
        disp_kind[p] <= DISP_PIXEL;
    end
  end

  // The register groups below load whenever a partition is chosen, issued or not. They only
  // matter while the partition is sending a quad, and the early choice keeps the issue decision
  // off the clock-gate enables.
  for (genvar p = 0; p < 4; p++) begin : g_partition
    logic        quad_clk;
    logic        pixel_clk;
    logic        mask_clk;
    logic [5:0]  quad_tag;
    logic [7:0]  quad_row;
    logic [63:0] pixel_data;
    logic [3:0]  pixel_cov;
    logic [15:0] quad_mask;

    rop_clock_gate u_quad_gate (
      .clk         (clk),
      .enable      (chosen[p] | broadcast),
      .test_enable (scan_en),
      .gated_clk   (quad_clk)
    );

    rop_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (chosen[p] | !idle[p] | broadcast),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    rop_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (chosen[p]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge quad_clk) begin
      quad_tag <= head_tag;
      quad_row <= broadcast ? config_index : head_pos;
    end

    always_ff @(posedge pixel_clk) begin
      pixel_data <= next_data[p];
      pixel_cov  <= next_cov[p];
    end

    always_ff @(posedge mask_clk)
      quad_mask <= head_mask;

    assign disp_tag[p]      = quad_tag;
    assign disp_row[p]      = quad_row;
    assign disp_data[p]     = pixel_data;
    assign disp_cov[p]      = pixel_cov;
    assign sequence_mask[p] = quad_mask;
  end

  // Bank read address registers, one per pair, loaded with the pixel that reads it
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      bank_valid_next[j] = 1'b0;
      bank_row_next[j]   = owner_idle[j] ? head_pos : 8'd0;
      for (int p = 0; p < 4; p++) begin
        bank_valid_next[j] = bank_valid_next[j] | (owns[p][j] & (start[p] | !idle[p]));
        if (!owner_idle[j])
          bank_row_next[j] = bank_row_next[j] | ({8{owns[p][j]}} & disp_row[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      bank_read_valid <= '0;
    else
      bank_read_valid <= bank_valid_next;
  end

  always_ff @(posedge clk)
    bank_read_row <= bank_row_next;

  // Queue reads one cycle ahead. A partition about to take a new quad reads its first pixel
  // for the tag that will be the head at the next edge, so a queued quad issues at full rate.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic       ahead_busy;
      logic       ahead_chosen;
      logic [5:0] ahead_tag;

      ahead_busy   = 1'b0;
      ahead_chosen = 1'b0;
      ahead_tag    = 6'd0;
      for (int p = 0; p < 4; p++) begin
        ahead_busy   = ahead_busy | (reads_ahead[p][k] & left[p][1]);
        ahead_chosen = ahead_chosen | (reads_ahead[p][k] & chosen[p]);
        ahead_tag    = ahead_tag | ({6{reads_ahead[p][k]}} & disp_tag[p]);
      end

      if (ahead_busy)
        queue_read_tag[k] = ahead_tag;
      else if (ahead_chosen)
        queue_read_tag[k] = skip ? head_next : head_tag;
      else
        queue_read_tag[k] = head_advance ? head_next : head_tag;
      queue_read_enable[k] = ahead_busy | (head_ptr != next_ptr);
    end
  end

endmodule
