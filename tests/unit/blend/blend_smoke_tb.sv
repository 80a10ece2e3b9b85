// Partition smoke bench: rop_blend alone, driven through its ports as the slice top drives it.
// The bench plays the dispatcher, the crossbar and the tile banks of one
// partition. It checks every tile write against the reference model, the
// slot rule, the eight-cycle write of single-instruction pixels and the
// timing of done.
module blend_smoke_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Device under test
  logic        rst_n;
  logic [1:0]  slot;
  logic        disp_valid;
  logic [1:0]  disp_kind;
  logic [1:0]  disp_pixel;
  logic        disp_last;
  logic [5:0]  disp_tag;
  logic [7:0]  disp_row;
  logic [3:0]  disp_cov;
  logic [63:0] disp_data;
  logic [63:0] tile_rd_data;
  logic        tile_wr_valid;
  logic [7:0]  tile_wr_row;
  logic [63:0] tile_wr_data;
  logic        done_valid;
  logic [5:0]  done_tag;
  logic [3:0]  scan_out;

  rop_blend dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out),
    .slot         (slot),
    .disp_valid   (disp_valid),
    .disp_kind    (disp_kind),
    .disp_pixel   (disp_pixel),
    .disp_last    (disp_last),
    .disp_tag     (disp_tag),
    .disp_row     (disp_row),
    .disp_cov     (disp_cov),
    .disp_data    (disp_data),
    .tile_rd_data (tile_rd_data),
    .tile_wr_valid(tile_wr_valid),
    .tile_wr_row  (tile_wr_row),
    .tile_wr_data (tile_wr_data),
    .done_valid   (done_valid),
    .done_tag     (done_tag)
  );

  // Scenario
  typedef struct {
    bit          is_config;
    int          kind;
    int          index;
    logic [63:0] data;
    logic [5:0]  tag;
    logic [7:0]  row;
    logic [15:0] coverage;
    bit          single;
    logic [63:0] source [4];
    logic [63:0] expected [4];
    logic [3:0]  mask;
  } command_t;

  typedef struct {
    command_t command;
    int       read_edge [4];
    int       last_edge;
    int       done_edge;
    logic [3:0] written;
  } flight_t;

  command_t    commands [$];
  flight_t     quads [$];
  logic [63:0] bank [4][256];
  logic [63:0] final_word [4][256];
  bit          final_set [4][256];
  int          owner [4][256];
  int          partition;
  int          errors = 0;

  // Bench state, updated just after each rising edge
  int          edge_count = 0;
  int          credits = 4;
  int          quiet = 0;
  int          gap_percent = 0;
  int          sending = -1;
  int          send_pixel = 0;
  bit          read_pending = 1'b0;
  int          read_pair;
  int          read_row;
  bit          write_pending = 1'b0;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  int          release_at [$];
  int          release_quad [$];
  int          next_command = 0;
  int          done_count = 0;
  bit          row_busy [256];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at edge %0d: %s", edge_count, message);
  endtask

  task automatic read_scenario(input string path);
    int          file;
    byte         code;
    int          pair;
    int          row;
    logic [63:0] word;
    command_t    command;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, " %c", code) == 1) begin
      case (code)
        "P": void'($fscanf(file, "%d", partition));
        "I": begin
          void'($fscanf(file, "%d %h %h", pair, row, word));
          bank[pair][row] = word;
        end
        "E": begin
          void'($fscanf(file, "%d %h %h", pair, row, word));
          final_word[pair][row] = word;
          final_set[pair][row] = 1'b1;
        end
        "C": begin
          command = '{default: '0};
          command.is_config = 1'b1;
          void'($fscanf(file, "%d %h %h", command.kind, command.index, command.data));
          commands.push_back(command);
        end
        "Q": begin
          command = '{default: '0};
          void'($fscanf(file, "%h %h %h %d", command.tag, command.row, command.coverage, command.single));
          for (int j = 0; j < 4; j++)
            void'($fscanf(file, "%h", command.source[j]));
          for (int j = 0; j < 4; j++)
            void'($fscanf(file, "%h", command.expected[j]));
          void'($fscanf(file, "%h", command.mask));
          commands.push_back(command);
        end
        default: $fatal(1, "bad line in %s", path);
      endcase
    end
    $fclose(file);
  endtask

  function automatic bit idle();
    for (int k = 0; k < quads.size(); k++) begin
      if (quads[k].done_edge < 0 || quads[k].written != quads[k].command.mask)
        return 1'b0;
    end
    return sending < 0 && credits == 4 && release_at.size() == 0 && !write_pending;
  endfunction

  task automatic bank_write(input int bank_edge);
    int pair;
    int k;
    int j;
    pair = (partition + bank_edge) % 4;
    k = owner[pair][write_row];
    if (k < 0) begin
      fail($sformatf("write to pair %0d row %0d with no pixel outstanding", pair, write_row));
      return;
    end
    j = pair;
    if (!quads[k].command.mask[j])
      fail($sformatf("quad %0d pixel %0d has no coverage but was written", k, j));
    if (quads[k].written[j])
      fail($sformatf("quad %0d pixel %0d written twice", k, j));
    if (write_data !== quads[k].command.expected[j])
      fail($sformatf("quad %0d pixel %0d wrote %h, expected %h", k, j, write_data, quads[k].command.expected[j]));
    if ((bank_edge - quads[k].read_edge[j]) % 4 != 0)
      fail($sformatf("quad %0d pixel %0d read at %0d, written at %0d", k, j, quads[k].read_edge[j], bank_edge));
    if (quads[k].command.single && bank_edge - quads[k].read_edge[j] != 8)
      fail($sformatf("single-instruction pixel read at %0d written at %0d", quads[k].read_edge[j], bank_edge));
    if (quads[k].done_edge >= 0 && bank_edge > quads[k].done_edge + 2)
      fail($sformatf("quad %0d pixel %0d written at %0d, done at %0d", k, j, bank_edge, quads[k].done_edge));
    quads[k].written[j] = 1'b1;
    bank[pair][write_row] = write_data;
  endtask

  task automatic observe_done(input int done_edge);
    int found;
    found = -1;
    for (int k = 0; k < quads.size(); k++) begin
      if (quads[k].done_edge < 0 && quads[k].last_edge >= 0 && quads[k].command.tag == done_tag)
        found = k;
    end
    if (found < 0) begin
      fail($sformatf("done for tag %0d, which is not in flight", done_tag));
      return;
    end
    quads[found].done_edge = done_edge;
    if (quads[found].command.single && done_edge != quads[found].last_edge + 6)
      fail($sformatf("single-instruction quad done at %0d, last pixel at %0d", done_edge, quads[found].last_edge));
    done_count++;
    // the top sees done a cycle later and issues on it the cycle after
    release_at.push_back(done_edge + 2);
    release_quad.push_back(found);
  endtask

  task automatic release_quads();
    while (release_at.size() > 0 && release_at[0] <= edge_count) begin
      int k;
      k = release_quad.pop_front();
      void'(release_at.pop_front());
      if (quads[k].written != quads[k].command.mask)
        fail($sformatf("quad %0d not written by two edges after its done", k));
      for (int j = 0; j < 4; j++)
        owner[j][quads[k].command.row] = -1;
      row_busy[quads[k].command.row] = 1'b0;
      credits++;
    end
  endtask

  task automatic drive_cycle();
    disp_valid = 1'b0;
    disp_kind = 2'd0;
    disp_pixel = 2'd0;
    disp_last = 1'b0;
    disp_tag = 6'd0;
    disp_row = 8'd0;
    disp_cov = 4'd0;
    disp_data = {$urandom, $urandom};
    slot = 2'((partition + edge_count + 2) % 4);
    if (quiet > 0)
      quiet--;

    if (sending < 0 && next_command < commands.size()) begin
      // Configuration words only reach an idle partition, and no quad
      // follows in the next four cycles
      if (commands[next_command].is_config) begin
        if (idle()) begin
          disp_valid = 1'b1;
          disp_kind = 2'(commands[next_command].kind);
          disp_row = 8'(commands[next_command].index);
          disp_data = commands[next_command].data;
          quiet = 5;
          next_command++;
        end
        return;
      end

      // A quad needs a credit and a position with nothing in flight
      if (credits > 0 && quiet == 0 && !row_busy[commands[next_command].row] && $urandom_range(99) >= gap_percent) begin
        flight_t entry;
        entry.command = commands[next_command];
        entry.last_edge = -1;
        entry.done_edge = -1;
        entry.written = 4'd0;
        quads.push_back(entry);
        row_busy[entry.command.row] = 1'b1;
        credits--;
        next_command++;
        sending = quads.size() - 1;
        send_pixel = 0;
      end
    end

    // Pixels go out in the order their pairs come round
    if (sending >= 0) begin
      int j;
      int k;
      k = sending;
      j = (partition + edge_count + 1) % 4;
      disp_valid = 1'b1;
      disp_pixel = 2'(j);
      disp_last = send_pixel == 3;
      disp_tag = quads[k].command.tag;
      disp_row = quads[k].command.row;
      disp_cov = quads[k].command.coverage[4*j +: 4];
      disp_data = quads[k].command.source[j];
      quads[k].read_edge[j] = edge_count + 1;
      owner[j][disp_row] = k;
      read_pending = 1'b1;
      read_pair = j;
      read_row = int'(disp_row);
      if (send_pixel == 3) begin
        quads[k].last_edge = edge_count + 1;
        sending = -1;
      end
      send_pixel++;
    end
  endtask

  initial begin
    string path;
    int    limit;
    int    length;
    for (int pair = 0; pair < 4; pair++) begin
      for (int row = 0; row < 256; row++) begin
        owner[pair][row] = -1;
        bank[pair][row] = 64'd0;
      end
    end
    if (!$value$plusargs("scenario=%s", path))
      path = "build/unit_blend/directed.txt";
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 0;
    read_scenario(path);

    rst_n = 1'b0;
    drive_cycle_idle();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    limit = 200 + 40 * commands.size();
    while (edge_count < limit) begin
      @(posedge clk);
      #1;
      edge_count++;

      // Bank read of the pixel that entered the port register at this edge
      if (read_pending)
        tile_rd_data = bank[read_pair][read_row];
      else
        tile_rd_data = {$urandom, $urandom};
      read_pending = 1'b0;

      // Bank write of the tile-write register loaded at the last edge
      if (write_pending)
        bank_write(edge_count);
      write_pending = tile_wr_valid;
      write_row = tile_wr_row;
      write_data = tile_wr_data;

      if (done_valid)
        observe_done(edge_count);
      release_quads();
      drive_cycle();

      if (next_command >= commands.size() && idle())
        break;
    end

    if (!(next_command >= commands.size() && idle()))
      fail($sformatf("stopped with %0d of %0d commands sent and %0d quads done", next_command, commands.size(), done_count));
    for (int pair = 0; pair < 4; pair++) begin
      for (int row = 0; row < 256; row++) begin
        if (final_set[pair][row] && bank[pair][row] !== final_word[pair][row])
          fail($sformatf("pair %0d row %0d holds %h, expected %h", pair, row, bank[pair][row], final_word[pair][row]));
      end
    end
    if (done_count != quads.size())
      fail($sformatf("%0d quads sent, %0d done", quads.size(), done_count));
    $display("%0d quads, %0d edges", quads.size(), edge_count);

    // With +rate=N every quad is expected to cost 4N operand cycles, and the
    // bench allows 3% and the pipeline's fill and drain on top
    if ($value$plusargs("rate=%d", length)) begin
      real per_quad;
      per_quad = real'(quads[quads.size()-1].done_edge - quads[0].read_edge[0]) / real'(quads.size());
      $display("rate: %.2f cycles a quad for N = %0d, ideal %0d", per_quad, length, 4 * length);
      if (per_quad > 1.03 * 4 * length + 30.0 / quads.size())
        fail($sformatf("N = %0d takes %.2f cycles a quad", length, per_quad));
    end
    if (errors != 0)
      $fatal(1, "SMOKE FAIL, %0d errors", errors);
    $display("SMOKE PASS");
    $finish;
  end

  task automatic drive_cycle_idle();
    disp_valid = 1'b0;
    disp_kind = 2'd0;
    disp_pixel = 2'd0;
    disp_last = 1'b0;
    disp_tag = 6'd0;
    disp_row = 8'd0;
    disp_cov = 4'd0;
    disp_data = 64'd0;
    slot = 2'd0;
    tile_rd_data = 64'd0;
  endtask

endmodule
