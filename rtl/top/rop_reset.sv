// Reset pipeline and the restart after the reset clear
module rop_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_last,
  output logic rst_q1,
  output logic reset,
  output logic reset_settled,
  output logic frag_open,
  output logic kill_open,
  output logic retire_restart,
  output logic rsv_restart
);

  logic       rst_q2;
  logic       cleared;
  logic [2:0] wake_count;
  logic [1:0] edges_seen;

  // The partitions take rst_q1 and register it once, so both levels leave reset together
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  assign reset = !rst_q2;

  // Assertion guard only, which synthesis drops. A random start leaves rst_q2 unknown until
  // rst_n has passed both registers, so the checks also wait out the first two edges.
  initial edges_seen = 2'b00;

  always @(posedge clk)
    edges_seen <= {edges_seen[0], 1'b1};

  assign reset_settled = edges_seen[1] & rst_q2;

  // Restart pulse at the end of the reset clear (seen by the senders at edge R). frag_ready may
  // rise at R+4 and kills count from R+5 on.
  always_ff @(posedge clk) begin
    if (reset) begin
      cleared        <= 1'b0;
      wake_count     <= 3'd0;
      retire_restart <= 1'b0;
      rsv_restart    <= 1'b0;
    end else begin
      cleared        <= cleared | clear_last;
      retire_restart <= clear_last & !cleared;
      rsv_restart    <= clear_last & !cleared;
      if (cleared && wake_count != 3'd6)
        wake_count <= wake_count + 3'd1;
    end
  end

  // rst_q1 shuts the fragment port one edge ahead of the reset, so no quad is taken at the edge
  // that resets the logic behind it
  assign frag_open = rst_q1 & cleared & (wake_count >= 3'd4);
  assign kill_open = cleared & (wake_count == 3'd6);

endmodule
