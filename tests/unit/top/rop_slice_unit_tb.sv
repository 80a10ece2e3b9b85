// Unit bench of the slice top with the partition stand-in (source + destination blend)
`timescale 1ns/1ps
module rop_slice_unit_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;
  logic         frag_valid;
  logic [287:0] frag_data;
  logic         frag_ready;
  logic         kill_valid;
  logic [5:0]   kill_tag;
  logic [15:0]  kill_mask;
  logic         retire_credit;
  logic         retire_restart;
  logic         rsv_valid;
  logic         rsv_last;
  logic [255:0] rsv_data;
  logic         rsv_ready;
  logic         rsv_restart;

  rop_slice dut (.*);

  always #0.625 clk = !clk;

  // Edge count and port monitors
  int          edge_count = 0;
  int          errors = 0;
  int          restart_edge = -1;
  int          credits = 0;
  int          accepted = 0;
  int          accept_edge [int];
  int          max_latency = 0;
  int          min_latency = 1000;
  int          beats = 0;
  int          sent = 0;
  logic [63:0] tile [256][4];
  logic [255:0] beat_data [256];
  logic        beat_last [256];

  always @(posedge clk) begin
    if (retire_restart !== rsv_restart)
      fail("restart outputs differ");
    if (retire_restart === 1'b1)
      restart_edge <= edge_count;
    if (retire_credit === 1'b1) begin
      int latency;
      latency = edge_count - 1 - accept_edge[credits];
      if (latency > max_latency)
        max_latency = latency;
      if (latency < min_latency)
        min_latency = latency;
      credits = credits + 1;
    end
    if (frag_valid && frag_ready) begin
      if (frag_data[287:286] == 2'd0) begin
        accept_edge[accepted] = edge_count;
        accepted = accepted + 1;
      end
    end
    if (rsv_valid && rsv_ready) begin
      beat_data[beats % 256] = rsv_data;
      beat_last[beats % 256] = rsv_last;
      beats = beats + 1;
    end
    edge_count <= edge_count + 1;
  end

  function automatic void fail(string message);
    $display("FAIL at edge %0d: %s", edge_count, message);
    errors = errors + 1;
  endfunction

  // Drivers
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic do_reset(int cycles);
    rst_n      = 1'b0;
    frag_valid = 1'b0;
    kill_valid = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
    // Outputs follow the two-stage reset pipeline
    repeat (2) tick();
    for (int r = 0; r < 256; r++)
      for (int j = 0; j < 4; j++)
        tile[r][j] = 64'd0;
    credits  = 0;
    accepted = 0;
    sent     = 0;
    beats    = 0;
    accept_edge.delete();
  endtask

  function automatic logic [287:0] quad_packet(int tag, int pos, logic [15:0] cov, logic [255:0] pixels);
    return {2'd0, 6'(tag), 8'(pos), cov, pixels};
  endfunction

  function automatic void model_quad(int pos, logic [15:0] cov, logic [15:0] kill, logic [255:0] pixels);
    logic [15:0] live;
    live = cov & ~kill;
    for (int j = 0; j < 4; j++)
      if (live[4*j +: 4] != 4'd0)
        tile[pos][j] = tile[pos][j] + pixels[64*j +: 64];
  endfunction

  function automatic logic [255:0] random_pixels();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Send one packet, holding it until frag_ready takes it
  task automatic send(logic [287:0] packet);
    frag_valid = 1'b1;
    frag_data  = packet;
    do begin
      @(posedge clk);
    end while (!frag_ready);
    #0.1;
    frag_valid = 1'b0;
  endtask

  task automatic wait_credits(int limit);
    int waited;
    int count;
    count = sent;
    waited = 0;
    while (credits < count && waited < limit) begin
      tick();
      waited++;
    end
    if (credits < count)
      fail($sformatf("only %0d of %0d credits", credits, count));
  endtask

  // Resolve and compare with the model tile; the tile is then the clear color
  task automatic resolve_and_check(logic [63:0] color, int ready_percent);
    int start_beats;
    int waited;
    start_beats = beats;
    send({2'd3, 222'd0, 64'(color)});
    waited = 0;
    while (beats < start_beats + 256 && waited < 20000) begin
      rsv_ready = ($urandom_range(99) < ready_percent);
      tick();
      waited++;
    end
    rsv_ready = 1'b1;
    if (beats != start_beats + 256)
      fail($sformatf("resolve gave %0d beats", beats - start_beats));
    for (int k = 0; k < 256; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (beat_data[k][64*j +: 64] !== tile[k][j])
          fail($sformatf("beat %0d pair %0d: %h, expected %h", k, j, beat_data[k][64*j +: 64], tile[k][j]));
        tile[k][j] = color;
      end
      if (beat_last[k] !== (k == 255))
        fail($sformatf("rsv_last wrong on beat %0d", k));
    end
  endtask

  // Stream quads with kills no later than their quads
  task automatic stream(int count, int first_pos, int position_step, int same_position_every, int gap_percent);
    logic [255:0] pixels;
    logic [15:0]  cov;
    logic [15:0]  kill;
    int           tag;
    int           pos;
    logic         taken;
    for (int n = 0; n < count; n++) begin
      tag = sent % 64;
      if (same_position_every != 0)
        pos = (first_pos + (n / same_position_every) * position_step) % 256;
      else
        pos = (first_pos + n * position_step) % 256;
      pixels = random_pixels();
      cov = 16'($urandom);
      kill = (n % 7 == 3) ? 16'hffff : 16'($urandom) & 16'($urandom);
      while (accepted - credits >= 64)
        tick();
      while ($urandom_range(99) < gap_percent)
        tick();
      kill_valid = 1'b1;
      kill_tag   = 6'(tag);
      kill_mask  = kill;
      frag_valid = 1'b1;
      frag_data  = quad_packet(tag, pos, cov, pixels);
      model_quad(pos, cov, kill, pixels);
      @(posedge clk);
      taken = frag_ready;
      #0.1;
      kill_valid = 1'b0;
      while (!taken) begin
        @(posedge clk);
        taken = frag_ready;
        #0.1;
      end
      frag_valid = 1'b0;
      sent = sent + 1;
    end
  endtask

  // Wait for the restart pulse with the outputs quiet
  task automatic wait_restart();
    int waited;
    waited = 0;
    while (restart_edge < 0 && waited < 400) begin
      if (frag_ready || retire_credit || rsv_valid)
        fail("output active before the restart");
      tick();
      waited++;
    end
  endtask

  // One quad with its kill at the same edge
  task automatic send_quad(int pos, logic [15:0] cov, logic [15:0] kill);
    logic [255:0] pixels;
    pixels = random_pixels();
    kill_valid = 1'b1;
    kill_tag   = 6'(sent % 64);
    kill_mask  = kill;
    model_quad(pos, cov, kill, pixels);
    send(quad_packet(sent % 64, pos, cov, pixels));
    kill_valid = 1'b0;
    sent = sent + 1;
  endtask

  initial begin
    logic [255:0] pixels;
    int           start_edge;
    int           first_accept;

    scan_en    = 1'b0;
    scan_in    = '0;
    rsv_ready  = 1'b1;
    frag_data  = '0;
    kill_tag   = '0;
    kill_mask  = '0;
    do_reset(3);

    // Reset clear and restart: frag_ready stays low through R+4, kills are dropped through R+4
    start_edge = edge_count;
    wait_restart();
    if (restart_edge < 0)
      fail("no restart");
    $display("restart seen at edge R = %0d, %0d edges after reset released", restart_edge, restart_edge - start_edge);
    while (edge_count <= restart_edge + 4) begin
      if (frag_ready)
        fail("frag_ready before R+4");
      kill_valid = 1'b1;
      kill_tag   = 6'd0;
      kill_mask  = 16'hffff;
      tick();
    end
    kill_valid = 1'b0;
    if (!frag_ready)
      fail("frag_ready low at R+4");

    // One quad accepted at R+5 with its kill at the same edge; credit 13 edges later
    pixels = {64'd4, 64'd3, 64'd2, 64'd1};
    kill_valid = 1'b1;
    kill_tag   = 6'd0;
    kill_mask  = 16'h0f00;
    frag_valid = 1'b1;
    frag_data  = quad_packet(0, 8'h21, 16'hffff, pixels);
    model_quad(8'h21, 16'hffff, 16'h0f00, pixels);
    tick();
    kill_valid = 1'b0;
    frag_valid = 1'b0;
    if (accept_edge[0] != restart_edge + 5)
      fail($sformatf("first quad accepted at %0d, expected R+5", accept_edge[0]));
    sent = 1;
    wait_credits(40);
    $display("single quad latency %0d", max_latency);
    if (max_latency != 13)
      fail("single quad latency is not 13");

    // A microcode and a state word reach every partition
    send({2'd1, 214'd0, 8'h5a, 64'h0123456789abcdef});
    repeat (3) tick();
    if (dut.u_blend_sw.config_words != 1 || dut.u_blend_se.last_config_row != 8'h5a || dut.u_blend_nw.last_config_data != 64'h0123456789abcdef)
      fail("microcode word not broadcast");
    send({2'd2, 218'd0, 4'd2, 64'h1111});
    repeat (3) tick();
    if (dut.u_blend_ne.config_words != 2 || dut.u_blend_ne.last_config_kind != 2'd2 || dut.u_blend_ne.last_config_row != 8'd2)
      fail("state word not broadcast");

    // Full-rate stream at distinct positions
    max_latency = 0;
    min_latency = 1000;
    first_accept = edge_count;
    stream(400, 0, 1, 0, 0);
    $display("stream: %0d quads in %0d edges", 400, edge_count - first_accept);
    if (edge_count - first_accept > 400 * 100 / 98)
      fail("stream below 98 quads per 100 cycles");
    wait_credits(100);
    $display("stream latency %0d to %0d", min_latency, max_latency);
    if (min_latency != 13 || max_latency != 13)
      fail("stream latency is not 13");
    resolve_and_check(64'h00000000000000aa, 100);

    // A held head leaves a queue behind it, which must still drain at one quad per cycle
    $display("phase: queued stream at edge %0d", edge_count);
    stream(1, 40, 0, 0, 0);
    first_accept = edge_count;
    min_latency = 1000;
    max_latency = 0;
    stream(200, 40, 1, 0, 0);
    wait_credits(100);
    $display("queued stream: latency %0d to %0d, done %0d edges after the first accept", min_latency, max_latency, edge_count - first_accept);
    if (max_latency - min_latency > 14 || max_latency > 13 + 14)
      fail("queued stream fell behind");
    resolve_and_check(64'd0, 100);

    $display("phase: same positions at edge %0d", edge_count);
    // Same positions back to back, gaps, killed quads, ready toggling
    stream(300, 0, 3, 4, 30);
    wait_credits(2000);
    resolve_and_check(64'h0000000000000055, 60);

    $display("phase: clear at edge %0d", edge_count);
    // Clear without output, then quads on top of the clear color
    send({2'd3, 220'd0, 2'd1, 64'h7777});
    for (int r = 0; r < 256; r++)
      for (int j = 0; j < 4; j++)
        tile[r][j] = 64'h7777;
    stream(50, 0, 5, 0, 0);
    wait_credits(200);
    resolve_and_check(64'd0, 100);

    $display("phase: kill order at edge %0d", edge_count);
    // Kill long before and long after its quad
    kill_valid = 1'b1;
    kill_tag   = 6'(sent % 64);
    kill_mask  = 16'h00f0;
    tick();
    kill_valid = 1'b0;
    repeat (5) tick();
    pixels = {64'd40, 64'd30, 64'd20, 64'd10};
    send(quad_packet(sent % 64, 8'h10, 16'h0ff0, pixels));
    model_quad(8'h10, 16'h0ff0, 16'h00f0, pixels);
    sent = sent + 1;
    send(quad_packet(sent % 64, 8'h11, 16'hf00f, pixels));
    model_quad(8'h11, 16'hf00f, 16'hf000, pixels);
    sent = sent + 1;
    repeat (20) tick();
    if (credits != sent - 1)
      fail("quad retired before its kill arrived");
    kill_valid = 1'b1;
    kill_tag   = 6'((sent - 1) % 64);
    kill_mask  = 16'hf000;
    tick();
    kill_valid = 1'b0;
    wait_credits(40);
    resolve_and_check(64'd0, 100);

    // A head held for exactly one cycle issues from the staging copy
    $display("phase: one-cycle hold at edge %0d", edge_count);
    for (int n = 0; n < 4; n++) begin
      int first_edge;
      send_quad(8'h30 + n, 16'hffff, 16'h0000);
      first_edge = edge_count - 1;
      while (edge_count < first_edge + 12 - (n % 2))
        tick();
      send_quad(8'h30 + n, 16'hffff, 16'h0000);
      send_quad(8'h40 + n, 16'hffff, 16'h0000);
      send_quad(8'h50 + n, 16'hffff, 16'h0000);
    end
    wait_credits(40);
    resolve_and_check(64'd0, 100);

    // Kills that land while a held head moves on to their quad
    $display("phase: kill at the head change at edge %0d", edge_count);
    for (int d = 0; d < 16; d++) begin
      logic [255:0] late_pixels;
      int           late_tag;
      send_quad(8'h60 + d, 16'hffff, 16'h0000);
      send_quad(8'h60 + d, 16'hffff, 16'h0000);
      late_pixels = random_pixels();
      late_tag = sent % 64;
      send(quad_packet(late_tag, 8'h80 + d, 16'hffff, late_pixels));
      model_quad(8'h80 + d, 16'hffff, 16'h0ff0, late_pixels);
      sent = sent + 1;
      repeat (d) tick();
      kill_valid = 1'b1;
      kill_tag   = 6'(late_tag);
      kill_mask  = 16'h0ff0;
      tick();
      kill_valid = 1'b0;
      wait_credits(60);
    end
    resolve_and_check(64'd0, 100);

    // A full queue of 64 quads whose kills come last, in reverse order
    $display("phase: full queue at edge %0d", edge_count);
    begin
      int first_tag;
      first_tag = sent;
      for (int n = 0; n < 64; n++) begin
        pixels = random_pixels();
        send(quad_packet(sent % 64, 8'h90 + n, 16'hffff, pixels));
        model_quad(8'h90 + n, 16'hffff, 16'h0000, pixels);
        sent = sent + 1;
      end
      repeat (20) tick();
      for (int n = 63; n >= 0; n--) begin
        kill_valid = 1'b1;
        kill_tag   = 6'((first_tag + n) % 64);
        kill_mask  = 16'h0000;
        tick();
      end
      kill_valid = 1'b0;
      wait_credits(200);
    end
    resolve_and_check(64'd0, 100);

    $display("phase: reset at edge %0d", edge_count);
    // One-cycle reset in mid-stream; the tile must come back cleared to zero
    stream(30, 0, 1, 0, 0);
    restart_edge = -1;
    do_reset(1);
    wait_restart();
    if (restart_edge < 0)
      fail("no restart after the second reset");
    while (!frag_ready)
      tick();
    stream(20, 0, 9, 0, 0);
    wait_credits(100);
    resolve_and_check(64'd0, 100);
    $display("checks done at edge %0d", edge_count);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
