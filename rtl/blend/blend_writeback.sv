// Write-slot selection for the tile-write register.
// The register loaded at the next edge writes the bank pair after the one
// that slot names, and pixel j may only be written in pair j. A result that
// is not in its slot is parked in its thread, which then waits for the pair
// to come round. A single-instruction result always goes straight out,
// parked results come next and a later-instruction result takes the slot
// only if none of them wants it.
module blend_writeback (
  input  logic              reset_settled,
  input  logic              clk,
  input  logic [1:0]        slot,
  input  logic              post_valid,
  input  logic              post_last,
  input  logic              post_single,
  input  logic [3:0]        post_thread,
  input  logic [63:0]       post_word,
  input  logic [15:0]       waiting,
  input  logic [15:0][63:0] parked_word,
  input  logic [15:0]       covered,
  input  logic [3:0][7:0]   quad_row,
  output logic              tile_load,
  output logic              tile_load_single,
  output logic [3:0]        tile_load_thread,
  output logic              tile_valid_next,
  output logic [7:0]        tile_row_next,
  output logic [63:0]       tile_data_next,
  output logic              park_valid,
  output logic [3:0]        park_thread
);

  logic [1:0] write_pair;
  logic       post_result;
  logic [3:0] pair_waiting;
  logic [1:0] waiting_slot;
  logic       direct;
  logic       from_park;

  assign write_pair = slot + 2'd1;
  assign post_result = post_valid & post_last;

  // Parked threads of this pair are {0..3, write_pair}
  always_comb begin
    for (int q = 0; q < 4; q++)
      pair_waiting[q] = waiting[{2'(q), write_pair}];
  end

  always_comb begin
    waiting_slot = 2'd0;
    for (int q = 3; q >= 0; q--) begin
      if (pair_waiting[q])
        waiting_slot = 2'(q);
    end
  end

  assign direct = post_result & (post_single | (~|pair_waiting & (post_thread[1:0] == write_pair)));
  assign from_park = |pair_waiting & ~(post_result & post_single);

  assign tile_load = direct | from_park;
  assign tile_load_single = direct & post_single;
  assign tile_load_thread = direct ? post_thread : {waiting_slot, write_pair};
  assign tile_valid_next = tile_load & covered[tile_load_thread];
  assign tile_row_next = quad_row[tile_load_thread[3:2]];
  assign tile_data_next = direct ? post_word : parked_word[tile_load_thread];

  assign park_valid = post_result & ~direct;
  assign park_thread = post_thread;

  // Checks
  tile_write_in_own_pair: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !tile_load || (tile_load_thread[1:0] == write_pair));

  single_never_parks: assert property (@(posedge clk) disable iff (reset_settled !== 1'b1)
    !(post_result && post_single) || (direct && !(|pair_waiting)));

endmodule
