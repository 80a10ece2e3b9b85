// Stand-in for the blend partition in unit runs of the slice: a fixed one-instruction pipeline
// that writes source + destination, with the partition's port timing.
module rop_blend #(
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

  localparam int DEPTH = 6;

  logic        reset;
  logic [1:0]  slot_q;
  logic        valid_q;
  logic [1:0]  kind_q;
  logic [1:0]  pixel_q;
  logic        last_q;
  logic [5:0]  tag_q;
  logic [7:0]  row_q;
  logic [3:0]  cov_q;
  logic [63:0] data_q;
  logic [63:0] dst_q;

  logic [DEPTH-1:0]       stage_valid;
  logic [DEPTH-1:0]       stage_write;
  logic [DEPTH-1:0]       stage_last;
  logic [DEPTH-1:0][1:0]  stage_pixel;
  logic [DEPTH-1:0][5:0]  stage_tag;
  logic [DEPTH-1:0][7:0]  stage_row;
  logic [DEPTH-1:0][63:0] stage_data;
  logic [63:0]            src_q;
  logic                   src_valid;
  logic                   src_write;
  logic                   src_last;
  logic [1:0]             src_pixel;
  logic [5:0]             src_tag;
  logic [7:0]             src_row;

  int unsigned pixels_held;
  int unsigned config_words;
  int unsigned since_config;
  logic [7:0]  last_config_row;
  logic [63:0] last_config_data;
  logic [1:0]  last_config_kind;

  assign scan_out = 4'd0;

  // Port registers
  always_ff @(posedge clk) begin
    reset        <= !rst_n;
    slot_q       <= slot;
    valid_q      <= disp_valid & !reset;
    kind_q       <= disp_kind;
    pixel_q      <= disp_pixel;
    last_q       <= disp_last;
    tag_q        <= disp_tag;
    row_q        <= disp_row;
    cov_q        <= disp_cov;
    data_q       <= disp_data;
    dst_q        <= tile_rd_data;
  end

  // Destination arrives one cycle after the source
  always_ff @(posedge clk) begin
    if (reset) begin
      src_valid <= 1'b0;
    end else begin
      src_valid <= valid_q && kind_q == 2'd0;
    end
    src_q     <= data_q;
    src_write <= cov_q != 4'd0;
    src_last  <= last_q;
    src_pixel <= pixel_q;
    src_tag   <= tag_q;
    src_row   <= row_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], src_valid};
    end
    stage_write <= {stage_write[DEPTH-2:0], src_write};
    stage_last  <= {stage_last[DEPTH-2:0], src_last};
    stage_pixel <= {stage_pixel[DEPTH-2:0], src_pixel};
    stage_tag   <= {stage_tag[DEPTH-2:0], src_tag};
    stage_row   <= {stage_row[DEPTH-2:0], src_row};
    stage_data  <= {stage_data[DEPTH-2:0], src_q + dst_q};
  end

  assign tile_wr_valid = stage_valid[DEPTH-1] & stage_write[DEPTH-1];
  assign tile_wr_row   = stage_row[DEPTH-1];
  assign tile_wr_data  = stage_data[DEPTH-1];
  assign done_valid    = stage_valid[DEPTH-2] & stage_last[DEPTH-2];
  assign done_tag      = stage_tag[DEPTH-2];

  // Bookkeeping and protocol checks for the unit bench
  always_ff @(posedge clk) begin
    if (reset) begin
      pixels_held  <= 0;
      config_words <= 0;
      since_config <= 15;
    end else begin
      if (valid_q && kind_q != 2'd0)
        since_config <= 0;
      else if (since_config < 15)
        since_config <= since_config + 1;
      if (valid_q && kind_q == 2'd0 && since_config < 4)
        $error("pixel %0d cycles after a config word", since_config + 1);
      pixels_held <= pixels_held + ((valid_q && kind_q == 2'd0) ? 1 : 0) - ((stage_valid[DEPTH-1] && stage_last[DEPTH-1]) ? 4 : 0);
      if (valid_q && kind_q != 2'd0) begin
        config_words     <= config_words + 1;
        last_config_kind <= kind_q;
        last_config_row  <= row_q;
        last_config_data <= data_q;
      end
      if (valid_q && kind_q == 2'd0 && pixel_q != slot_q - 2'd1)
        $error("pixel %0d arrived outside its slot %0d", pixel_q, slot_q);
      if (stage_valid[DEPTH-1] && stage_pixel[DEPTH-1] != slot_q)
        $error("write of pixel %0d outside its slot %0d", stage_pixel[DEPTH-1], slot_q);
      if (pixels_held > 16)
        $error("more than 16 pixels held");
    end
  end

endmodule
