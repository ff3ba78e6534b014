module wb_loop_tb;

  localparam int DEPTH = 65536;
  localparam int PLANE = 32768;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 200;
  localparam int MISMATCH_LIMIT = 8;
  localparam logic [75:0] FAULT_MASK = 76'h1 << 13;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.329ns clk = ~clk;

  // ports
  logic [29:0] tile_in_data = '0;
  logic tile_in_valid = 1'b0;
  logic tile_in_ready;
  logic [63:0] luma_in_data = '0;
  logic luma_in_valid = 1'b0;
  logic luma_in_ready;
  logic [75:0] acc_in_data = '0;
  logic acc_in_valid = 1'b0;
  logic acc_in_ready;
  logic [35:0] pix_out_data;
  logic pix_out_valid;
  logic [37:0] wb_out_data;
  logic wb_out_valid;
  logic [15:0] scan_out;

  tde dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_in_data(tile_in_data),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .luma_in_data(luma_in_data),
    .luma_in_valid(luma_in_valid),
    .luma_in_ready(luma_in_ready),
    .acc_in_data(acc_in_data),
    .acc_in_valid(acc_in_valid),
    .acc_in_ready(acc_in_ready),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b1),
    .wb_out_data(wb_out_data),
    .wb_out_valid(wb_out_valid),
    .wb_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // case data
  // The top bit of each array is set at the first and last word that the
  // counts promise and must be cleared by the read, because a short or
  // missing file only draws a warning.
  logic [30:0] tile_words [DEPTH];
  logic [4:0] tile_marks [DEPTH];
  logic [64:0] luma_words [DEPTH];
  logic [76:0] acc_words [DEPTH];
  logic [41:0] acc_sources [DEPTH];
  logic [137:0] luma_sources [DEPTH];
  logic [36:0] pix_expected [DEPTH];
  logic [38:0] wb_expected [DEPTH];
  logic [24:0] wb_places [DEPTH];
  logic [32:0] counts [7];
  logic [32:0] fault_word [1];
  int tile_count = 0;
  int luma_count = 0;
  int acc_count = 0;
  int pix_count = 0;
  int wb_count = 0;
  int fault_index = -1;
  string folder;
  string case_name = "";
  bit loop = 1'b1;
  bit luma_loop = 1'b0;

  // The write-back goes into two planes used by frames in turn, as a system
  // keeps the accumulator of frame F while frame F+1 reads it. Each pixel
  // keeps the frame that wrote it, and a looped acc_in word is offered only
  // once both of its pixels carry the frame before.
  logic [37:0] plane [2][PLANE];
  int plane_frame [2][PLANE];
  int plane_cycle [2][PLANE];

  // With +luma_loop the luma strips are read back from pix_out (Y [11:4]) in the same way.
  logic [7:0] luma_plane [2][PLANE];
  int luma_frame [2][PLANE];
  int luma_cycle [2][PLANE];

  // cycles from an output transfer until its word can be read again
  int latency = 0;

  // control
  bit running = 1'b0;
  bit released = 1'b0;

  // stream state
  int cycle = 0;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int pix_mismatches = 0;
  int wb_mismatches = 0;
  int protocol_errors = 0;
  int total_problems = 0;
  int low_edges = 0;
  int last_progress = 0;
  int case_start = 0;
  int tiles_started = 0;
  int tile_start_cycle = -1;
  int packet_words = 0;
  int longest_interval = 0;
  int longest_tile = -1;
  int waited = 0;
  int waited_total = 0;
  int held = 0;
  int luma_waited = 0;

  task automatic stop(input string reason);
    $display("%0d: %s", cycle, reason);
    $display("STREAMS %s tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d pix_out %0d/%0d wb_out %0d/%0d",
             case_name, tile_index, tile_count, luma_index, luma_count, acc_index, acc_count,
             pix_index, pix_count, wb_index, wb_count);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int source_frame(input int index);
    return int'(acc_sources[index][39:32]);
  endfunction

  function automatic bit from_file(input int index);
    return !loop || acc_sources[index][40];
  endfunction

  function automatic bit written(input int index);
    int frame;
    int left;
    int right;
    frame = source_frame(index);
    left = int'(acc_sources[index][15:0]);
    right = int'(acc_sources[index][31:16]);
    return plane_frame[frame % 2][left] == frame && cycle - plane_cycle[frame % 2][left] >= latency
        && plane_frame[frame % 2][right] == frame && cycle - plane_cycle[frame % 2][right] >= latency;
  endfunction

  function automatic bit luma_from_file(input int index);
    return !luma_loop || luma_sources[index][136];
  endfunction

  function automatic bit luma_written(input int index);
    int frame;
    int pixel;
    frame = int'(luma_sources[index][135:128]);
    for (int i = 0; i < 8; i++) begin
      pixel = int'(luma_sources[index][16 * i +: 16]);
      if (luma_frame[frame % 2][pixel] != frame || cycle - luma_cycle[frame % 2][pixel] < latency)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] luma_value(input int index);
    logic [63:0] value;
    int frame;
    if (luma_from_file(index))
      return luma_words[index][63:0];
    frame = int'(luma_sources[index][135:128]);
    for (int i = 0; i < 8; i++)
      value[8 * i +: 8] = luma_plane[frame % 2][luma_sources[index][16 * i +: 16]];
    return value;
  endfunction

  function automatic logic [75:0] acc_value(input int index);
    logic [75:0] value;
    int frame;
    frame = source_frame(index);
    if (from_file(index))
      value = acc_words[index][75:0];
    else
      value = {plane[frame % 2][acc_sources[index][31:16]], plane[frame % 2][acc_sources[index][15:0]]};
`ifdef WB_LOOP_FAULT
    if (index == fault_index)
      value ^= FAULT_MASK;
`endif
    return value;
  endfunction

  always @(posedge clk) begin
    logic [3:0] mark;
    int frame;

    cycle++;

    // handshake outputs
    if (released && $isunknown({tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid})) begin
      protocol_errors++;
      $display("%0d: unknown handshake output", cycle);
    end
    if (!rst_n) begin
      low_edges++;
      if (low_edges > 3 && {tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 5'b0) begin
        protocol_errors++;
        $display("%0d: handshake output high in reset", cycle);
      end
    end else begin
      low_edges = 0;
    end
    if (running && tile_index == 0 && {luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 4'b0) begin
      protocol_errors++;
      $display("%0d: before the first tile word: luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b",
               cycle, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
    end
    if ((pix_out_valid === 1'b1 && $isunknown(pix_out_data)) || (wb_out_valid === 1'b1 && $isunknown(wb_out_data))) begin
      protocol_errors++;
      $display("%0d: unknown output data", cycle);
    end

    // input transfers
    if (tile_in_valid && tile_in_ready) begin
      mark = tile_marks[tile_index][3:0];
      if (mark == 4'd0) begin
        packet_words++;
      end else if (mark == 4'd1 || mark == 4'd2) begin
        if (tile_start_cycle >= 0) begin
          $display("TILE %s %0d cycle %0d interval %0d packet %0d waited %0d",
                   case_name, tiles_started, cycle - case_start, cycle - tile_start_cycle, packet_words, waited);
          if (cycle - tile_start_cycle > longest_interval) begin
            longest_interval = cycle - tile_start_cycle;
            longest_tile = tiles_started;
          end
        end
        tiles_started++;
        tile_start_cycle = cycle;
        packet_words = 0;
        waited = 0;
      end
      tile_index++;
      last_progress = cycle;
    end
    if (luma_in_valid && luma_in_ready) begin
      luma_index++;
      last_progress = cycle;
    end
    if (acc_in_valid && acc_in_ready) begin
      acc_index++;
      last_progress = cycle;
    end

    // the block asks for a word that the loop has not written back yet
    if (running && !acc_in_valid && acc_index < acc_count) begin
      held++;
      if (acc_in_ready === 1'b1) begin
        if (waited == 0)
          $display("WAIT %s acc_in word %0d of frame %0d cycle %0d", case_name, acc_index,
                   source_frame(acc_index) + 1, cycle - case_start);
        waited++;
        waited_total++;
      end
    end

    if (running && luma_in_ready === 1'b1 && !luma_in_valid && luma_index < luma_count)
      luma_waited++;

    // output transfers
    if (pix_out_valid === 1'b1) begin
      if (pix_index >= pix_count) begin
        pix_mismatches++;
        $display("%0d: pix_out word %0d is extra: received %09h", cycle, pix_index, pix_out_data);
      end else begin
        if (pix_out_data !== pix_expected[pix_index][35:0]) begin
          pix_mismatches++;
          if (pix_mismatches <= MISMATCH_LIMIT)
            $display("%0d: %s pix_out word %0d: expected %09h, received %09h",
                     cycle, case_name, pix_index, pix_expected[pix_index][35:0], pix_out_data);
        end
        frame = int'(wb_places[pix_index][23:16]);
        luma_plane[frame % 2][wb_places[pix_index][15:0]] = pix_out_data[11:4];
        luma_frame[frame % 2][wb_places[pix_index][15:0]] = frame;
        luma_cycle[frame % 2][wb_places[pix_index][15:0]] = cycle;
      end
      pix_index++;
      last_progress = cycle;
    end
    if (wb_out_valid === 1'b1) begin
      if (wb_index >= wb_count) begin
        wb_mismatches++;
        $display("%0d: wb_out word %0d is extra: received %010h", cycle, wb_index, wb_out_data);
      end else begin
        if (wb_out_data !== wb_expected[wb_index][37:0]) begin
          wb_mismatches++;
          if (wb_mismatches <= MISMATCH_LIMIT)
            $display("%0d: %s wb_out word %0d: expected %010h, received %010h",
                     cycle, case_name, wb_index, wb_expected[wb_index][37:0], wb_out_data);
        end
        frame = int'(wb_places[wb_index][23:16]);
        plane[frame % 2][wb_places[wb_index][15:0]] = wb_out_data;
        plane_frame[frame % 2][wb_places[wb_index][15:0]] = frame;
        plane_cycle[frame % 2][wb_places[wb_index][15:0]] = cycle;
      end
      wb_index++;
      last_progress = cycle;
    end

    // sources: tiles and luma whenever a word is left, accumulator words once written back
    if (!(tile_in_valid && !tile_in_ready)) begin
      tile_in_valid <= running && tile_index < tile_count;
      tile_in_data <= tile_words[tile_index][29:0];
    end
    if (!(luma_in_valid && !luma_in_ready)) begin
      if (running && luma_index < luma_count && (luma_from_file(luma_index) || luma_written(luma_index))) begin
        luma_in_valid <= 1'b1;
        luma_in_data <= luma_value(luma_index);
      end else begin
        luma_in_valid <= 1'b0;
      end
    end
    if (!(acc_in_valid && !acc_in_ready)) begin
      if (running && acc_index < acc_count && (from_file(acc_index) || written(acc_index))) begin
        acc_in_valid <= 1'b1;
        acc_in_data <= acc_value(acc_index);
      end else begin
        acc_in_valid <= 1'b0;
      end
    end

    // watchdog
    if (pix_mismatches >= MISMATCH_LIMIT || wb_mismatches >= MISMATCH_LIMIT)
      stop("too many mismatches");
    if (running && cycle - last_progress > IDLE_LIMIT) begin
      if (acc_index < acc_count && !from_file(acc_index) && !written(acc_index))
        $display("%0d: acc_in word %0d waits for the write-back of frame %0d, pixels %0d and %0d",
                 cycle, acc_index, source_frame(acc_index), acc_sources[acc_index][15:0], acc_sources[acc_index][31:16]);
      $display("%0d: ready tile_in %b luma_in %b acc_in %b, valid pix_out %b wb_out %b",
               cycle, tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
      stop($sformatf("STALL no transfer for %0d cycles", IDLE_LIMIT));
    end
    if (cycle > CYCLE_LIMIT)
      stop($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
  end

  // case files
  task automatic load_case(input string name);
    string path;
    path = {folder, "/", name, "/"};
    case_name = name;

    foreach (counts[i])
      counts[i] = '1;
    fault_word[0] = '1;
    $readmemh({path, "counts.hex"}, counts);
    $readmemh({path, "fault.hex"}, fault_word);
    foreach (counts[i])
      if (counts[i] > 33'(DEPTH))
        stop($sformatf("%scounts.hex missing or line %0d out of range", path, i + 1));
    if (fault_word[0][32])
      stop({path, "fault.hex missing"});
    tile_count = int'(counts[0]);
    luma_count = int'(counts[1]);
    acc_count = int'(counts[2]);
    pix_count = int'(counts[3]);
    wb_count = int'(counts[4]);
    fault_index = fault_word[0] == 33'hFFFF_FFFF ? -1 : int'(fault_word[0]);
    if (tile_count == 0 || acc_count == 0 || pix_count == 0 || pix_count != wb_count)
      stop({path, "counts.hex holds an empty stream"});

    tile_words[0][30] = 1'b1;
    tile_words[tile_count - 1][30] = 1'b1;
    tile_marks[0][4] = 1'b1;
    tile_marks[tile_count - 1][4] = 1'b1;
    luma_words[0][64] = 1'b1;
    luma_words[luma_count - 1][64] = 1'b1;
    acc_words[0][76] = 1'b1;
    acc_words[acc_count - 1][76] = 1'b1;
    acc_sources[0][41] = 1'b1;
    acc_sources[acc_count - 1][41] = 1'b1;
    luma_sources[0][137] = 1'b1;
    luma_sources[luma_count - 1][137] = 1'b1;
    pix_expected[0][36] = 1'b1;
    pix_expected[pix_count - 1][36] = 1'b1;
    wb_expected[0][38] = 1'b1;
    wb_expected[wb_count - 1][38] = 1'b1;
    wb_places[0][24] = 1'b1;
    wb_places[wb_count - 1][24] = 1'b1;

    $readmemh({path, "tile_in.hex"}, tile_words);
    $readmemh({path, "tile_mark.hex"}, tile_marks);
    $readmemh({path, "luma_in.hex"}, luma_words);
    $readmemh({path, "acc_in.hex"}, acc_words);
    $readmemh({path, "acc_source.hex"}, acc_sources);
    $readmemh({path, "luma_source.hex"}, luma_sources);
    $readmemh({path, "pix_out.hex"}, pix_expected);
    $readmemh({path, "wb_out.hex"}, wb_expected);
    $readmemh({path, "wb_place.hex"}, wb_places);

    if (tile_words[0][30] || tile_words[tile_count - 1][30])
      stop({path, "tile_in.hex missing or short"});
    if (tile_marks[0][4] || tile_marks[tile_count - 1][4])
      stop({path, "tile_mark.hex missing or short"});
    if (luma_words[0][64] || luma_words[luma_count - 1][64])
      stop({path, "luma_in.hex missing or short"});
    if (acc_words[0][76] || acc_words[acc_count - 1][76])
      stop({path, "acc_in.hex missing or short"});
    if (acc_sources[0][41] || acc_sources[acc_count - 1][41])
      stop({path, "acc_source.hex missing or short"});
    if (luma_sources[0][137] || luma_sources[luma_count - 1][137])
      stop({path, "luma_source.hex missing or short"});
    if (pix_expected[0][36] || pix_expected[pix_count - 1][36])
      stop({path, "pix_out.hex missing or short"});
    if (wb_expected[0][38] || wb_expected[wb_count - 1][38])
      stop({path, "wb_out.hex missing or short"});
    if (wb_places[0][24] || wb_places[wb_count - 1][24])
      stop({path, "wb_place.hex missing or short"});

    foreach (plane_frame[i, j]) begin
      plane_frame[i][j] = -1;
      luma_frame[i][j] = -1;
    end
    tile_index = 0;
    luma_index = 0;
    acc_index = 0;
    pix_index = 0;
    wb_index = 0;
    tiles_started = 0;
    tile_start_cycle = -1;
    packet_words = 0;
    longest_interval = 0;
    longest_tile = -1;
    waited = 0;
    waited_total = 0;
    held = 0;
    luma_waited = 0;
  endtask

  // Every case starts after a reset of the minimum length. The first frame
  // after a reset is processed with k = 0, so its output does not depend on
  // its accumulator strips. Its words come from acc_in.hex without waiting,
  // as a driver sends whatever its accumulator plane holds at start-up, and
  // every later frame reads the write-back of the frame before.
  task automatic run_case(input string name);
    running = 1'b0;
    pix_mismatches = 0;
    wb_mismatches = 0;
    protocol_errors = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    load_case(name);
    rst_n = 1'b1;
    if (!released) begin
      $timeformat(-12, 0, "", 0);
      $display("RELEASE %0t", $realtime);
    end
    released = 1'b1;
    case_start = cycle;
    last_progress = cycle;
    running = 1'b1;

    while (!(pix_index >= pix_count && wb_index >= wb_count))
      @(negedge clk);
    $display("FIGURE %s cycles %0d", name, cycle - case_start);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (tile_index != tile_count || luma_index != luma_count || acc_index != acc_count) begin
      protocol_errors++;
      $display("%0d: %s inputs left over: tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d", cycle, name,
               tile_index, tile_count, luma_index, luma_count, acc_index, acc_count);
    end
    $display("FIGURE %s longest_interval %0d tile %0d", name, longest_interval, longest_tile);
    $display("SUMMARY %s tiles %0d pix_out %0d/%0d wb_out %0d/%0d mismatches %0d protocol %0d waited %0d held %0d luma_waited %0d",
             name, tiles_started, pix_index, pix_count, wb_index, wb_count, pix_mismatches + wb_mismatches,
             protocol_errors, waited_total, held, luma_waited);
    total_problems += pix_mismatches + wb_mismatches + protocol_errors;
  endtask

  // control process
  initial begin
    int list;
    int width;
    int height;
    int frames;
    int cases_run;
    string name;

    if (!$value$plusargs("cases=%s", folder))
      folder = "build/checks_wide/wb_loop/cases";
    if ($test$plusargs("open_loop"))
      loop = 1'b0;
    if ($test$plusargs("luma_loop"))
      luma_loop = 1'b1;
    if (!$value$plusargs("latency=%d", latency))
      latency = 0;
    $display("test wb_loop, cases %s, columns %0d, latency %0d, luma %s, accumulator %s", folder, dut.SAD_COLUMNS,
             latency, luma_loop ? "from pix_out" : "from luma_in.hex", loop ? "from the write-back" : "from acc_in.hex");
`ifdef WB_LOOP_FAULT
    $display("FAULT one looped accumulator word corrupted");
`endif

    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0)
      stop({folder, "/cases.txt missing"});
    cases_run = 0;
    while ($fscanf(list, "%s %d %d %d", name, width, height, frames) == 4) begin
      $display("CASE %s width %0d height %0d frames %0d", name, width, height, frames);
      run_case(name);
      cases_run++;
    end
    $fclose(list);

    $display("DONE cases %0d cycles %0d", cases_run, cycle);
    if (cases_run != 0 && total_problems == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
