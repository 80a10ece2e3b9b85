// Four-state reset check of the slice: no control output unknown after reset
`timescale 1ns/10ps
module four_state_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [21:0]  scan_in = '0;
  wire  [21:0]  scan_out;
  logic         frag_valid = 1'b0;
  logic [287:0] frag_data = 'x;
  wire          frag_ready;
  logic         kill_valid = 1'b0;
  logic [5:0]   kill_tag = 'x;
  logic [15:0]  kill_mask = 'x;
  wire          retire_credit;
  wire          retire_restart;
  wire          rsv_valid;
  wire          rsv_last;
  wire  [255:0] rsv_data;
  logic         rsv_ready = 1'b1;
  wire          rsv_restart;

  rop_slice dut (.*);

  always #5 clk = ~clk;

  // Every state element starts unknown, and the data inputs stay unknown
  // throughout, since only the valids are held low by the senders.
  int errors = 0;
  int restart_edge = -1;
  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == RESET_CYCLES)
        rst_n = 1'b1;

      // Outputs follow rst_n from the third edge after it is first sampled low
      if (edge_count >= 3) begin
        if ($isunknown({frag_ready, retire_credit, retire_restart, rsv_valid, rsv_last, rsv_restart})) begin
          if (errors < 10)
            $display("edge %0d: frag_ready %b retire_credit %b retire_restart %b rsv_valid %b rsv_last %b rsv_restart %b",
                     edge_count, frag_ready, retire_credit, retire_restart, rsv_valid, rsv_last, rsv_restart);
          errors++;
        end
      end
      if (retire_restart === 1'b1 && restart_edge < 0)
        restart_edge = edge_count;
    end

    if (errors == 0) begin
      $display("FOUR STATE PASS %0d edges, restart at edge %0d", RESET_CYCLES + RUN_CYCLES, restart_edge);
    end else begin
      $display("FOUR STATE FAIL %0d edges with an unknown control output", errors);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
