// Maroua-ROP slice: dispatcher, color queue, tile buffer, crossbar and resolve around four blend partitions
module rop_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,

  input  logic         frag_valid,
  input  logic [287:0] frag_data,
  output logic         frag_ready,

  input  logic         kill_valid,
  input  logic [5:0]   kill_tag,
  input  logic [15:0]  kill_mask,

  output logic         retire_credit,
  output logic         retire_restart,

  output logic         rsv_valid,
  output logic         rsv_last,
  output logic [255:0] rsv_data,
  input  logic         rsv_ready,
  output logic         rsv_restart
);

  // Reset and restart
  logic                rst_q1;
  logic                reset;
  logic                reset_settled;
  logic                frag_open;
  logic                kill_open;
  logic                clear_last;

  // Ingress
  logic                quad_valid;
  logic [5:0]          quad_tag;
  logic [7:0]          quad_pos;
  logic [15:0]         quad_cov;
  logic [255:0]        quad_pixels;
  logic [6:0]          next_ptr;
  logic                stage_valid;
  logic [5:0]          stage_tag;
  logic [255:0]        stage_pixels;
  logic                ucode_apply;
  logic                state_apply;
  logic                tile_apply;
  logic                tile_clear_only;
  logic [7:0]          config_index;
  logic [63:0]         config_word;
  logic                config_quiet;

  // Head of the queue
  logic [5:0]          head_tag;
  logic                head_quad;
  logic                head_kill;
  logic                head_in_port;
  logic [15:0]         head_mask;
  logic [7:0]          head_pos;
  logic                head_advance;
  logic [3:0]          queue_read_enable;
  logic [3:0][5:0]     queue_read_tag;
  logic [3:0][63:0]    queue_pixels;

  // Retire
  logic [3:0]          part_done_valid;
  logic [3:0][5:0]     part_done_tag;
  logic [3:0]          done_valid;
  logic [3:0][5:0]     done_tag;
  logic                skip_valid;
  logic [5:0]          skip_tag;
  logic [6:0]          retire_ptr;
  logic [5:0]          retired_tag;

  // Dispatch registers
  logic [3:0]          disp_valid;
  logic [3:0][1:0]     disp_kind;
  logic [3:0][1:0]     disp_pixel;
  logic [3:0]          disp_last;
  logic [3:0][5:0]     disp_tag;
  logic [3:0][7:0]     disp_row;
  logic [3:0][3:0]     disp_cov;
  logic [3:0][63:0]    disp_data;
  logic [3:0]          bank_read_valid;
  logic [3:0][7:0]     bank_read_row;

  // Tile paths
  logic [3:0][1:0]     slot;
  logic [3:0][63:0]    pair_read_data;
  logic [3:0][63:0]    part_read_data;
  logic [3:0]          part_write_valid;
  logic [3:0][7:0]     part_write_row;
  logic [3:0][63:0]    part_write_data;
  logic [3:0]          pair_write_valid;
  logic [3:0][7:0]     pair_write_row;
  logic [3:0][63:0]    pair_write_data;

  // Resolve and clear
  logic                tile_busy;
  logic                resolve_read_valid;
  logic [7:0]          resolve_read_row;
  logic                clear_valid;
  logic                clear_both;
  logic [7:0]          clear_row;
  logic [63:0]         clear_data;
  logic [63:0]         write_mask;

  // Top scan chains are stitched after placement
  assign scan_out[5:0] = 6'd0;

  rop_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_last     (clear_last),
    .rst_q1         (rst_q1),
    .reset          (reset),
    .reset_settled  (reset_settled),
    .frag_open      (frag_open),
    .kill_open      (kill_open),
    .retire_restart (retire_restart),
    .rsv_restart    (rsv_restart)
  );

  rop_ingress u_ingress (
    .clk             (clk),
    .reset           (reset),
    .reset_settled   (reset_settled),
    .scan_en         (scan_en),
    .frag_open       (frag_open),
    .frag_valid      (frag_valid),
    .frag_data       (frag_data),
    .frag_ready      (frag_ready),
    .retire_ptr      (retire_ptr),
    .tile_busy       (tile_busy),
    .quad_valid      (quad_valid),
    .quad_tag        (quad_tag),
    .quad_pos        (quad_pos),
    .quad_cov        (quad_cov),
    .quad_pixels     (quad_pixels),
    .next_ptr        (next_ptr),
    .stage_valid     (stage_valid),
    .stage_tag       (stage_tag),
    .stage_pixels    (stage_pixels),
    .ucode_apply     (ucode_apply),
    .state_apply     (state_apply),
    .tile_apply      (tile_apply),
    .tile_clear_only (tile_clear_only),
    .config_index    (config_index),
    .config_word     (config_word),
    .config_quiet    (config_quiet)
  );

  rop_kill_table u_kill_table (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .kill_open    (kill_open),
    .kill_valid   (kill_valid),
    .kill_tag     (kill_tag),
    .kill_mask    (kill_mask),
    .quad_valid   (quad_valid),
    .quad_tag     (quad_tag),
    .quad_cov     (quad_cov),
    .retired      (retire_credit),
    .retired_tag  (retired_tag),
    .head_tag     (head_tag),
    .head_advance (head_advance),
    .head_quad    (head_quad),
    .head_kill    (head_kill),
    .head_in_port (head_in_port),
    .head_mask    (head_mask)
  );

  rop_color_queue u_color_queue (
    .clk          (clk),
    .scan_en      (scan_en),
    .quad_valid   (quad_valid),
    .quad_tag     (quad_tag),
    .quad_pos     (quad_pos),
    .quad_pixels  (quad_pixels),
    .read_enable  (queue_read_enable),
    .read_tag     (queue_read_tag),
    .read_pixels  (queue_pixels),
    .head_tag     (head_tag),
    .head_advance (head_advance),
    .head_pos     (head_pos)
  );

  rop_dispatch u_dispatch (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .head_tag          (head_tag),
    .head_quad         (head_quad),
    .head_kill         (head_kill),
    .head_in_port      (head_in_port),
    .head_mask         (head_mask),
    .head_pos          (head_pos),
    .head_advance      (head_advance),
    .next_ptr          (next_ptr),
    .port_pixels       (quad_pixels),
    .stage_valid       (stage_valid),
    .stage_tag         (stage_tag),
    .stage_pixels      (stage_pixels),
    .queue_read_enable (queue_read_enable),
    .queue_read_tag    (queue_read_tag),
    .queue_pixels      (queue_pixels),
    .ucode_apply       (ucode_apply),
    .state_apply       (state_apply),
    .config_index      (config_index),
    .config_word       (config_word),
    .config_quiet      (config_quiet),
    .tile_busy         (tile_busy),
    .slot              (slot),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .skip_valid        (skip_valid),
    .skip_tag          (skip_tag),
    .disp_valid        (disp_valid),
    .disp_kind         (disp_kind),
    .disp_pixel        (disp_pixel),
    .disp_last         (disp_last),
    .disp_tag          (disp_tag),
    .disp_row          (disp_row),
    .disp_cov          (disp_cov),
    .disp_data         (disp_data),
    .bank_read_valid   (bank_read_valid),
    .bank_read_row     (bank_read_row)
  );

  rop_retire u_retire (
    .clk             (clk),
    .reset           (reset),
    .rst_q1          (rst_q1),
    .part_done_valid (part_done_valid),
    .part_done_tag   (part_done_tag),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .skip_valid      (skip_valid),
    .skip_tag        (skip_tag),
    .retire_credit   (retire_credit),
    .retired_tag     (retired_tag),
    .retire_ptr      (retire_ptr)
  );

  rop_tile_buffer u_tile_buffer (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_settled       (reset_settled),
    .dispatch_read_valid (bank_read_valid),
    .dispatch_read_row   (bank_read_row),
    .resolve_read_valid  (resolve_read_valid),
    .resolve_read_row    (resolve_read_row),
    .read_data           (pair_read_data),
    .part_write_valid    (pair_write_valid),
    .part_write_row      (pair_write_row),
    .part_write_data     (pair_write_data),
    .clear_valid         (clear_valid),
    .clear_both          (clear_both),
    .clear_row           (clear_row),
    .clear_data          (clear_data),
    .write_mask          (write_mask)
  );

  rop_write_mask u_write_mask (
    .clk                 (clk),
    .reset               (reset),
    .state_apply         (state_apply),
    .state_index         (config_index[3:0]),
    .state_format        (config_word[9:8]),
    .state_write_disable (config_word[18:15]),
    .state_keep_disabled (config_word[0]),
    .clear_valid         (clear_valid),
    .write_mask          (write_mask)
  );

  rop_xbar u_xbar (
    .clk              (clk),
    .reset            (reset),
    .slot             (slot),
    .pair_read_data   (pair_read_data),
    .part_read_data   (part_read_data),
    .part_write_valid (part_write_valid),
    .part_write_row   (part_write_row),
    .part_write_data  (part_write_data),
    .pair_write_valid (pair_write_valid),
    .pair_write_row   (pair_write_row),
    .pair_write_data  (pair_write_data)
  );

  rop_resolve u_resolve (
    .clk             (clk),
    .reset           (reset),
    .rst_q1          (rst_q1),
    .scan_en         (scan_en),
    .tile_apply      (tile_apply),
    .tile_clear_only (tile_clear_only),
    .clear_color     (config_word),
    .tile_busy       (tile_busy),
    .clear_last      (clear_last),
    .read_valid      (resolve_read_valid),
    .read_row        (resolve_read_row),
    .read_data       (pair_read_data),
    .clear_valid     (clear_valid),
    .clear_both      (clear_both),
    .clear_row       (clear_row),
    .clear_data      (clear_data),
    .rsv_ready       (rsv_ready),
    .rsv_valid       (rsv_valid),
    .rsv_last        (rsv_last),
    .rsv_data        (rsv_data)
  );

  // Blend partitions, index 0 to 3
  rop_blend u_blend_sw (
    .clk           (clk),
    .rst_n         (rst_q1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:6]),
    .scan_out      (scan_out[9:6]),
    .slot          (slot[0]),
    .disp_valid    (disp_valid[0]),
    .disp_kind     (disp_kind[0]),
    .disp_pixel    (disp_pixel[0]),
    .disp_last     (disp_last[0]),
    .disp_tag      (disp_tag[0]),
    .disp_row      (disp_row[0]),
    .disp_cov      (disp_cov[0]),
    .disp_data     (disp_data[0]),
    .tile_rd_data  (part_read_data[0]),
    .tile_wr_valid (part_write_valid[0]),
    .tile_wr_row   (part_write_row[0]),
    .tile_wr_data  (part_write_data[0]),
    .done_valid    (part_done_valid[0]),
    .done_tag      (part_done_tag[0])
  );

  rop_blend u_blend_nw (
    .clk           (clk),
    .rst_n         (rst_q1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:10]),
    .scan_out      (scan_out[13:10]),
    .slot          (slot[1]),
    .disp_valid    (disp_valid[1]),
    .disp_kind     (disp_kind[1]),
    .disp_pixel    (disp_pixel[1]),
    .disp_last     (disp_last[1]),
    .disp_tag      (disp_tag[1]),
    .disp_row      (disp_row[1]),
    .disp_cov      (disp_cov[1]),
    .disp_data     (disp_data[1]),
    .tile_rd_data  (part_read_data[1]),
    .tile_wr_valid (part_write_valid[1]),
    .tile_wr_row   (part_write_row[1]),
    .tile_wr_data  (part_write_data[1]),
    .done_valid    (part_done_valid[1]),
    .done_tag      (part_done_tag[1])
  );

  rop_blend u_blend_ne (
    .clk           (clk),
    .rst_n         (rst_q1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:14]),
    .scan_out      (scan_out[17:14]),
    .slot          (slot[2]),
    .disp_valid    (disp_valid[2]),
    .disp_kind     (disp_kind[2]),
    .disp_pixel    (disp_pixel[2]),
    .disp_last     (disp_last[2]),
    .disp_tag      (disp_tag[2]),
    .disp_row      (disp_row[2]),
    .disp_cov      (disp_cov[2]),
    .disp_data     (disp_data[2]),
    .tile_rd_data  (part_read_data[2]),
    .tile_wr_valid (part_write_valid[2]),
    .tile_wr_row   (part_write_row[2]),
    .tile_wr_data  (part_write_data[2]),
    .done_valid    (part_done_valid[2]),
    .done_tag      (part_done_tag[2])
  );

  rop_blend u_blend_se (
    .clk           (clk),
    .rst_n         (rst_q1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[21:18]),
    .scan_out      (scan_out[21:18]),
    .slot          (slot[3]),
    .disp_valid    (disp_valid[3]),
    .disp_kind     (disp_kind[3]),
    .disp_pixel    (disp_pixel[3]),
    .disp_last     (disp_last[3]),
    .disp_tag      (disp_tag[3]),
    .disp_row      (disp_row[3]),
    .disp_cov      (disp_cov[3]),
    .disp_data     (disp_data[3]),
    .tile_rd_data  (part_read_data[3]),
    .tile_wr_valid (part_write_valid[3]),
    .tile_wr_row   (part_write_row[3]),
    .tile_wr_data  (part_write_data[3]),
    .done_valid    (part_done_valid[3]),
    .done_tag      (part_done_tag[3])
  );

endmodule
