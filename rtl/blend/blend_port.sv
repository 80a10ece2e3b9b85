// Port registers on every partition input and output; the reset register clears all partition logic
module blend_port (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  output logic        reset_n,

  // Inputs and their registers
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
  output logic [1:0]  slot_q,
  output logic        disp_valid_q,
  output logic [1:0]  disp_kind_q,
  output logic [1:0]  disp_pixel_q,
  output logic        disp_last_q,
  output logic [5:0]  disp_tag_q,
  output logic [7:0]  disp_row_q,
  output logic [3:0]  disp_cov_q,
  output logic [63:0] disp_data_q,
  output logic [63:0] tile_rd_data_q,

  // Outputs and their next values
  input  logic        tile_wr_load,
  input  logic        tile_wr_valid_next,
  input  logic [7:0]  tile_wr_row_next,
  input  logic [63:0] tile_wr_data_next,
  input  logic        done_valid_next,
  input  logic [5:0]  done_tag_next,
  output logic        tile_wr_valid,
  output logic [7:0]  tile_wr_row,
  output logic [63:0] tile_wr_data,
  output logic        done_valid,
  output logic [5:0]  done_tag
);

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_valid_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= slot;
    disp_kind_q <= disp_kind;
    disp_pixel_q <= disp_pixel;
    disp_last_q <= disp_last;
    disp_tag_q <= disp_tag;
    disp_row_q <= disp_row;
    disp_cov_q <= disp_cov;
    disp_data_q <= disp_data;
    tile_rd_data_q <= tile_rd_data;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_wr_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      tile_wr_valid <= tile_wr_valid_next;
      done_valid <= done_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= done_tag_next;
  end

  logic tile_wr_clk;

  rop_clock_gate u_tile_wr_gate (
    .clk         (clk),
    .enable      (tile_wr_load),
    .test_enable (test_enable),
    .gated_clk   (tile_wr_clk)
  );

  always_ff @(posedge tile_wr_clk) begin
    tile_wr_row <= tile_wr_row_next;
    tile_wr_data <= tile_wr_data_next;
  end

endmodule
