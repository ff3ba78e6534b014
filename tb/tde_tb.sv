module tde_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 32;
  localparam int TILE_PERIOD = 1296;
  localparam int HOLD_CYCLES = 1600;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MISMATCH_LIMIT = 8;

  localparam int TILE_STREAM = 0;
  localparam int LUMA_STREAM = 1;
  localparam int ACC_STREAM = 2;
  localparam int PIX_STREAM = 3;
  localparam int WB_STREAM = 4;

  // clock and reset
  logic clk;
  logic rst_n = 1'b0;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.658;
    clk = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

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
  logic pix_out_ready = 1'b0;
  logic [37:0] wb_out_data;
  logic wb_out_valid;
  logic wb_out_ready = 1'b0;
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
    .pix_out_ready(pix_out_ready),
    .wb_out_data(wb_out_data),
    .wb_out_valid(wb_out_valid),
    .wb_out_ready(wb_out_ready),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // case data
  // Every array has one bit above the word, set before a file is read and
  // cleared by it, because a missing or short file is only a warning.
  logic [30:0] tile_words [DEPTH];
  logic [4:0] tile_marks [DEPTH];
  logic [64:0] luma_words [DEPTH];
  logic [76:0] acc_words [DEPTH];
  logic [36:0] pix_expected [DEPTH];
  logic [38:0] wb_expected [DEPTH];
  logic [32:0] counts [5];
  int tile_count = 0;
  int luma_count = 0;
  int acc_count = 0;
  int pix_count = 0;
  int wb_count = 0;

  // run settings
  string test_name;
  string case_name;
  string hold_name;
  int seed;
  int valid_percent = 100;
  int ready_percent = 100;
  bit gaps = 1'b0;
  bit judge_intervals = 1'b0;

  // control, written only by the control process
  bit restart_request = 1'b0;
  bit continue_request = 1'b0;
  bit late_start = 1'b0;
  bit outputs_open = 1'b0;
  bit pix_hold = 1'b0;
  bit wb_hold = 1'b0;
  bit pix_steady = 1'b0;
  bit wb_steady = 1'b0;
  bit drain = 1'b0;
  int tile_limit = DEPTH;
  int resets_applied = 0;
  int holds_done = 0;
  int final_errors = 0;

  // stream state, written only by the clocked process
  int cycle = 0;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int pix_mismatches = 0;
  int wb_mismatches = 0;
  int protocol_errors = 0;
  int last_progress = 0;
  int start_cycle = -1;
  int done_cycle = -1;
  int tile_start_cycle = -1;
  int longest_interval = 0;
  int packet_words = 0;
  int frame_interval_errors = 0;
  int low_edges = 0;
  int high_edges = 0;
  int quiet_edges = 0;
  int resets_judged = 0;
  int cut_words [5] = '{default: 0};
  bit quiet = 1'b0;
  bit sources_waiting = 1'b0;
  bit await_first_tile = 1'b0;
  bit pix_waiting = 1'b0;
  bit wb_waiting = 1'b0;
  logic [35:0] pix_waiting_data = '0;
  logic [37:0] wb_waiting_data = '0;
  logic [31:0] random_state [5];
  int gap_left [5];

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // one draw per cycle in which a stream may go active
  function automatic bit draw(input int stream, input int percent);
    logic [31:0] x;
    x = shuffle(random_state[stream]);
    random_state[stream] = x;
    if (percent >= 100)
      return 1'b1;
    if (gap_left[stream] > 0) begin
      gap_left[stream]--;
      return 1'b0;
    end
    if (gaps && x[31:22] == 10'd0) begin
      gap_left[stream] = 16 + int'(x[7:0]);
      return 1'b0;
    end
    return int'(x[15:0]) % 100 < percent;
  endfunction

  task automatic fail_now(input string reason);
    $display("%0d: %s", cycle, reason);
    $display("tile_in %0d/%0d  luma_in %0d/%0d  acc_in %0d/%0d  pix_out %0d/%0d  wb_out %0d/%0d",
             tile_index, tile_count, luma_index, luma_count, acc_index, acc_count,
             pix_index, pix_count, wb_index, wb_count);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string edge_name();
    if (!rst_n)
      return $sformatf("E%0d", low_edges - 1);
    return $sformatf("F%0d", high_edges - 1);
  endfunction

  // drivers and checkers
  always @(posedge clk) begin
    logic [3:0] mark;

    cycle++;

    // reset edges from E0, the first edge with rst_n low
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else if (low_edges != 0) begin
      high_edges++;
    end
    quiet = (!rst_n && low_edges > 3) || (rst_n && low_edges != 0 && high_edges <= 3);
    if (quiet)
      quiet_edges++;

    // words taken on E0 to E2 belong to the traffic that the reset cuts off
    if (!rst_n && low_edges <= 3) begin
      cut_words[TILE_STREAM] += tile_in_valid && tile_in_ready;
      cut_words[LUMA_STREAM] += luma_in_valid && luma_in_ready;
      cut_words[ACC_STREAM] += acc_in_valid && acc_in_ready;
      cut_words[PIX_STREAM] += pix_out_valid && pix_out_ready;
      cut_words[WB_STREAM] += wb_out_valid && wb_out_ready;
    end
    if (!rst_n && low_edges == 4) begin
      if (start_cycle >= 0)
        $display("%0d: E0 to E2 took tile_in %0d, luma_in %0d, acc_in %0d, pix_out %0d, wb_out %0d",
                 cycle, cut_words[TILE_STREAM], cut_words[LUMA_STREAM], cut_words[ACC_STREAM],
                 cut_words[PIX_STREAM], cut_words[WB_STREAM]);
      cut_words = '{default: 0};
    end

    if (quiet && {tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 5'b0) begin
      protocol_errors++;
      $display("%0d: at %s in reset: tile_in_ready %b luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b, expected all 0",
               cycle, edge_name(), tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
    end

    if (rst_n && high_edges == 4) begin
      if (tile_in_ready !== 1'b1 || tile_in_valid !== 1'b1) begin
        protocol_errors++;
        $display("%0d: at F3: tile_in_ready %b tile_in_valid %b, expected the first transfer",
                 cycle, tile_in_ready, tile_in_valid);
      end
      // E3 to E31 and F0 to F2
      if (quiet_edges != RESET_CYCLES) begin
        protocol_errors++;
        $display("%0d: reset judged on %0d edges from E3 to F2, expected %0d",
                 cycle, quiet_edges, RESET_CYCLES);
      end
      resets_judged++;
      quiet_edges = 0;
      low_edges = 0;
      high_edges = 0;
      if (start_cycle < 0)
        start_cycle = cycle;
    end

    if (await_first_tile && {luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 4'b0) begin
      protocol_errors++;
      $display("%0d: before the first tile word: luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b, expected all 0",
               cycle, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
    end

    if (rst_n && low_edges == 0 && $isunknown({tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid})) begin
      protocol_errors++;
      $display("%0d: unknown handshake output after reset", cycle);
    end

    // A word offered and not taken must be offered again unchanged. This is
    // judged from the end of the first reset on, except from E3 to F2.
    if (pix_waiting && !quiet && (pix_out_valid !== 1'b1 || pix_out_data !== pix_waiting_data)) begin
      protocol_errors++;
      $display("%0d: pix_out word %0d dropped or changed before its transfer", cycle, pix_index);
    end
    if (wb_waiting && !quiet && (wb_out_valid !== 1'b1 || wb_out_data !== wb_waiting_data)) begin
      protocol_errors++;
      $display("%0d: wb_out word %0d dropped or changed before its transfer", cycle, wb_index);
    end
    pix_waiting = start_cycle >= 0 && !quiet && pix_out_valid === 1'b1 && !pix_out_ready;
    pix_waiting_data = pix_out_data;
    wb_waiting = start_cycle >= 0 && !quiet && wb_out_valid === 1'b1 && !wb_out_ready;
    wb_waiting_data = wb_out_data;

    // input transfers
    if (tile_in_valid && tile_in_ready) begin
      mark = tile_marks[tile_index][3:0];
      if (mark == 4'd0) begin
        packet_words++;
      end else if (mark == 4'd2) begin
        await_first_tile = 1'b0;
        if (judge_intervals && tile_start_cycle >= 0 && cycle - tile_start_cycle > TILE_PERIOD + 2 * packet_words) begin
          frame_interval_errors++;
          $display("%0d: first tile of a frame taken %0d cycles after the tile before, over %0d with %0d packet words",
                   cycle, cycle - tile_start_cycle, TILE_PERIOD + 2 * packet_words, packet_words);
        end
        tile_start_cycle = cycle;
        packet_words = 0;
      end else if (mark == 4'd1) begin
        if (tile_start_cycle >= 0 && cycle - tile_start_cycle > longest_interval)
          longest_interval = cycle - tile_start_cycle;
        tile_start_cycle = cycle;
        packet_words = 0;
      end
      tile_index++;
    end
    if (luma_in_valid && luma_in_ready)
      luma_index++;
    if (acc_in_valid && acc_in_ready)
      acc_index++;

    // output transfers
    if (pix_out_valid && pix_out_ready) begin
      if (pix_index >= pix_count) begin
        pix_mismatches++;
        $display("%0d: pix_out word %0d is extra: received %09h", cycle, pix_index, pix_out_data);
      end else if (pix_out_data !== pix_expected[pix_index][35:0]) begin
        pix_mismatches++;
        if (pix_mismatches <= MISMATCH_LIMIT)
          $display("%0d: pix_out word %0d: expected %09h (Y %0d Cb %0d Cr %0d), received %09h (Y %0d Cb %0d Cr %0d)",
                   cycle, pix_index, pix_expected[pix_index][35:0],
                   pix_expected[pix_index][11:0], pix_expected[pix_index][23:12], pix_expected[pix_index][35:24],
                   pix_out_data, pix_out_data[11:0], pix_out_data[23:12], pix_out_data[35:24]);
      end
      pix_index++;
      last_progress = cycle;
    end
    if (wb_out_valid && wb_out_ready) begin
      if (wb_index >= wb_count) begin
        wb_mismatches++;
        $display("%0d: wb_out word %0d is extra: received %010h", cycle, wb_index, wb_out_data);
      end else if (wb_out_data !== wb_expected[wb_index][37:0]) begin
        wb_mismatches++;
        if (wb_mismatches <= MISMATCH_LIMIT)
          $display("%0d: wb_out word %0d: expected %010h (Y %0d Cb %0d Cr %0d), received %010h (Y %0d Cb %0d Cr %0d)",
                   cycle, wb_index, wb_expected[wb_index][37:0],
                   wb_expected[wb_index][13:0], wb_expected[wb_index][25:14], wb_expected[wb_index][37:26],
                   wb_out_data, wb_out_data[13:0], wb_out_data[25:14], wb_out_data[37:26]);
      end
      wb_index++;
      last_progress = cycle;
    end
    if (done_cycle < 0 && pix_count != 0 && pix_index >= pix_count && wb_index >= wb_count)
      done_cycle = cycle;

    // restart every stream at the head of the loaded case, after a reset or
    // straight after the last frame of the case before
    if (restart_request || continue_request) begin
      tile_index = 0;
      luma_index = 0;
      acc_index = 0;
      pix_index = 0;
      wb_index = 0;
      done_cycle = -1;
      tile_start_cycle = -1;
      packet_words = 0;
      pix_waiting = 1'b0;
      wb_waiting = 1'b0;
      await_first_tile = restart_request;
      last_progress = cycle;
      sources_waiting = late_start;
      tile_in_valid <= !late_start;
      tile_in_data <= tile_words[0][29:0];
      luma_in_valid <= !late_start;
      luma_in_data <= luma_words[0][63:0];
      acc_in_valid <= !late_start;
      acc_in_data <= acc_words[0][75:0];
    end else if (sources_waiting) begin
      if (rst_n && high_edges == 3) begin
        sources_waiting = 1'b0;
        tile_in_valid <= 1'b1;
        luma_in_valid <= 1'b1;
        acc_in_valid <= 1'b1;
      end
    end else begin
      if (!(tile_in_valid && !tile_in_ready)) begin
        if (tile_index < tile_count && tile_index < tile_limit && draw(TILE_STREAM, valid_percent)) begin
          tile_in_valid <= 1'b1;
          tile_in_data <= tile_words[tile_index][29:0];
        end else begin
          tile_in_valid <= 1'b0;
        end
      end
      if (!(luma_in_valid && !luma_in_ready)) begin
        if (luma_index < luma_count && draw(LUMA_STREAM, valid_percent)) begin
          luma_in_valid <= 1'b1;
          luma_in_data <= luma_words[luma_index][63:0];
        end else begin
          luma_in_valid <= 1'b0;
        end
      end
      if (!(acc_in_valid && !acc_in_ready)) begin
        if (acc_index < acc_count && draw(ACC_STREAM, valid_percent)) begin
          acc_in_valid <= 1'b1;
          acc_in_data <= acc_words[acc_index][75:0];
        end else begin
          acc_in_valid <= 1'b0;
        end
      end
    end
    pix_out_ready <= outputs_open && (drain || (!pix_hold && (pix_steady || draw(PIX_STREAM, ready_percent))));
    wb_out_ready <= outputs_open && (drain || (!wb_hold && (wb_steady || draw(WB_STREAM, ready_percent))));

    // watchdog
    if (pix_mismatches >= MISMATCH_LIMIT || wb_mismatches >= MISMATCH_LIMIT)
      fail_now("too many mismatches");
    if ((pix_index < pix_count || wb_index < wb_count) && cycle - last_progress > IDLE_LIMIT)
      fail_now($sformatf("no output transfer for %0d cycles", IDLE_LIMIT));
    if (cycle > CYCLE_LIMIT)
      fail_now($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
  end

  // case files
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};

    foreach (counts[i])
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    foreach (counts[i])
      if (counts[i] == 33'd0 || counts[i] > 33'(DEPTH))
        fail_now($sformatf("%scounts.hex missing or line %0d out of range", folder, i + 1));
    tile_count = int'(counts[0]);
    luma_count = int'(counts[1]);
    acc_count = int'(counts[2]);
    pix_count = int'(counts[3]);
    wb_count = int'(counts[4]);

    tile_words[0][30] = 1'b1;
    tile_words[tile_count - 1][30] = 1'b1;
    tile_marks[0][4] = 1'b1;
    tile_marks[tile_count - 1][4] = 1'b1;
    luma_words[0][64] = 1'b1;
    luma_words[luma_count - 1][64] = 1'b1;
    acc_words[0][76] = 1'b1;
    acc_words[acc_count - 1][76] = 1'b1;
    pix_expected[0][36] = 1'b1;
    pix_expected[pix_count - 1][36] = 1'b1;
    wb_expected[0][38] = 1'b1;
    wb_expected[wb_count - 1][38] = 1'b1;

    $readmemh({folder, "tile_in.hex"}, tile_words);
    $readmemh({folder, "tile_mark.hex"}, tile_marks);
    $readmemh({folder, "luma_in.hex"}, luma_words);
    $readmemh({folder, "acc_in.hex"}, acc_words);
    $readmemh({folder, "pix_out.hex"}, pix_expected);
    $readmemh({folder, "wb_out.hex"}, wb_expected);

    if (tile_words[0][30] || tile_words[tile_count - 1][30])
      fail_now({folder, "tile_in.hex missing or short"});
    if (tile_marks[0][4] || tile_marks[tile_count - 1][4])
      fail_now({folder, "tile_mark.hex missing or short"});
    if (luma_words[0][64] || luma_words[luma_count - 1][64])
      fail_now({folder, "luma_in.hex missing or short"});
    if (acc_words[0][76] || acc_words[acc_count - 1][76])
      fail_now({folder, "acc_in.hex missing or short"});
    if (pix_expected[0][36] || pix_expected[pix_count - 1][36])
      fail_now({folder, "pix_out.hex missing or short"});
    if (wb_expected[0][38] || wb_expected[wb_count - 1][38])
      fail_now({folder, "wb_out.hex missing or short"});
    $display("case %s: %0d tile words, %0d luma words, %0d accumulator words, %0d output words",
             name, tile_count, luma_count, acc_count, pix_count);
  endtask

  // Reset for exactly the minimum length, starting at the next edge. The new
  // case is loaded after E2, so words still taken at E0 to E2 belong to the
  // old traffic, and every stream restarts at its head from E3 on.
  task automatic apply_reset(input string name);
    resets_applied++;
    rst_n = 1'b0;
    @(posedge clk);
    repeat (3) @(negedge clk);
    load_case(name);
    restart_request = 1'b1;
    outputs_open = 1'b1;
    @(negedge clk);
    restart_request = 1'b0;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // the case after the last frame of the one before, without a reset
  task automatic continue_with(input string name);
    load_case(name);
    continue_request = 1'b1;
    @(negedge clk);
    continue_request = 1'b0;
  endtask

  // all words out, every input taken, then nothing more
  task automatic complete_case();
    while (done_cycle < 0)
      @(negedge clk);
    if (tile_index != tile_count || luma_index != luma_count || acc_index != acc_count) begin
      final_errors++;
      $display("%0d: inputs left over: tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d", cycle,
               tile_index, tile_count, luma_index, luma_count, acc_index, acc_count);
    end
    drain = 1'b1;
    repeat (DRAIN_CYCLES) @(negedge clk);
    drain = 1'b0;
  endtask

  function automatic int tile_start(input int number);
    int found;
    found = 0;
    for (int i = 0; i < tile_count; i++)
      if (tile_marks[i][3:0] == 4'd1 || tile_marks[i][3:0] == 4'd2) begin
        if (found == number)
          return i;
        found++;
      end
    return -1;
  endfunction

  // Each hold is longer than a tile. With one-tile frames the three triggers
  // fall at the end of a frame, in the middle of a tile and at its first word.
  task automatic hold_outputs();
    int triggers [3];
    triggers = '{1000, 2560, 3072};
    foreach (triggers[i]) begin
      while ((hold_name == "wb" ? wb_index : pix_index) < triggers[i])
        @(negedge clk);
      pix_hold = hold_name != "wb";
      wb_hold = hold_name != "pix";
      repeat (HOLD_CYCLES) @(negedge clk);
      pix_hold = 1'b0;
      wb_hold = 1'b0;
      holds_done++;
    end
  endtask

  // first word of the packet ahead of the first tile of a frame
  function automatic int packet_start(input int frame);
    int found;
    found = 0;
    for (int i = 0; i < tile_count; i++)
      if (tile_marks[i][3:0] == 4'd2) begin
        if (found == frame) begin
          while (i > 0 && tile_marks[i - 1][3:0] == 4'd0)
            i--;
          return i;
        end
        found++;
      end
    return -1;
  endfunction

  // output words of the tiles ahead of a tile_in word: 32 for each row of
  // 36 words, less the four halo rows of each tile
  function automatic int outputs_before(input int word);
    int words;
    int tiles;
    words = 0;
    tiles = 0;
    for (int i = 0; i < word; i++) begin
      if (tile_marks[i][3:0] != 4'd0)
        words++;
      if (tile_marks[i][3:0] == 4'd1 || tile_marks[i][3:0] == 4'd2)
        tiles++;
    end
    return 32 * (words / 36) - 4 * 32 * tiles;
  endfunction

  task automatic reset_at_tile_word(input int point, input string next);
    while (!(tile_index >= point && tile_in_valid && tile_in_ready))
      @(negedge clk);
    $display("%0d: reset at tile_in word %0d, pix_out word %0d", cycle, tile_index, pix_index);
    apply_reset(next);
  endtask

  // The tile stream stops at the packet until the frames before it have left
  // the block, so that their output is checked in full. From there to the
  // reset every input offers a word in every cycle.
  task automatic reset_in_packet(input int frame, input bit last, input string next);
    int head;
    int words;
    int saved_percent;
    head = packet_start(frame);
    if (head < 0)
      fail_now($sformatf("case has no frame %0d", frame));
    if (tile_index > head)
      fail_now($sformatf("tile_in word %0d already taken before the packet at word %0d", tile_index, head));
    tile_limit = head;
    words = outputs_before(head);
    while (pix_index < words || wb_index < words)
      @(negedge clk);
    saved_percent = valid_percent;
    valid_percent = 100;
    tile_limit = DEPTH;
    reset_at_tile_word(head + (last ? tile_words[head][7:0] : tile_words[head][7:0] / 2), next);
    valid_percent = saved_percent;
  endtask

  // The blend begins a word of eight pixels only with eight credits free, so
  // both FIFOs fill to 32 words only when both outputs are held from the same
  // multiple of eight words. The hold is longer than a tile. The other output
  // then takes a word on every edge from E0.
  task automatic reset_with_output_held(input string held, input int point, input string next);
    int pix_next;
    int wb_next;
    int target;
    while (pix_index < point)
      @(negedge clk);

    // A hold set now stops transfers from the second edge on, so each count
    // is taken after the next edge.
    pix_next = pix_index + (pix_out_valid && pix_out_ready);
    wb_next = wb_index + (wb_out_valid && wb_out_ready);
    target = ((pix_next > wb_next ? pix_next : wb_next) + 7) / 8 * 8;
    while (!(pix_hold && wb_hold)) begin
      pix_hold = pix_index + (pix_out_valid && pix_out_ready) >= target;
      wb_hold = wb_index + (wb_out_valid && wb_out_ready) >= target;
      @(negedge clk);
    end
    repeat (HOLD_CYCLES) @(negedge clk);
    if (pix_index != target || wb_index != target)
      fail_now($sformatf("outputs held at pix_out word %0d and wb_out word %0d, not %0d",
                         pix_index, wb_index, target));
    pix_hold = held == "pix";
    pix_steady = held != "pix";
    wb_hold = held == "wb";
    wb_steady = held != "wb";
    @(negedge clk);
    $display("%0d: reset with %s_out held, at pix_out word %0d, wb_out word %0d",
             cycle, held, pix_index, wb_index);
    apply_reset(next);
    pix_hold = 1'b0;
    pix_steady = 1'b0;
    wb_hold = 1'b0;
    wb_steady = 1'b0;
  endtask

  task automatic reset_in_traffic();
    int point;
    int saved_percent;

    // mid-tile in the second frame, with a tile_in transfer on E0
    point = tile_start(7);
    if (point < 0)
      fail_now("case has fewer than eight tiles");
    reset_at_tile_word(point + 648, "restart");

    // second restart frame, with a pix_out word not taken on E0
    point = pix_count / 2 + 512;
    while (!(pix_index >= point && pix_out_valid && !pix_out_ready))
      @(negedge clk);
    $display("%0d: reset at tile_in word %0d, pix_out word %0d", cycle, tile_index, pix_index);
    apply_reset("restart");

    // header of the frame after restart taken on E0
    complete_case();
    saved_percent = valid_percent;
    valid_percent = 100;
    continue_with("reset_header");
    reset_at_tile_word(0, "reset_header");
    valid_percent = saved_percent;

    // middle and last word of the packet of frame 2 taken on E0
    reset_in_packet(2, 1'b0, "reset_middle");
    reset_in_packet(2, 1'b1, "reset_last");

    // full output FIFOs, in the first tile of frame 2 and then in a
    // full tile of the first frame of restart
    reset_with_output_held("pix", outputs_before(packet_start(2)) + 512, "restart");
    reset_with_output_held("wb", 1024 + 512, "restart");

    // Every source waits for F2 to raise valid, so each offers its first
    // word on F3. E0 takes an accumulator word in the second frame.
    point = pix_count / 2 + 1024;
    while (!(pix_index >= point && acc_in_valid && acc_in_ready))
      @(negedge clk);
    $display("%0d: reset at acc_in word %0d, pix_out word %0d, sources from F2", cycle, acc_index, pix_index);
    late_start = 1'b1;
    apply_reset("restart");
    late_start = 1'b0;
  endtask

  // control process
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("hold=%s", hold_name))
      hold_name = "both";

    case (test_name)
      "workload", "plain", "hold": begin
        valid_percent = 100;
        ready_percent = 100;
        judge_intervals = test_name == "workload";
      end
      "stalls", "reset": begin
        valid_percent = 70;
        ready_percent = 65;
        gaps = 1'b1;
      end
      "mild": begin
        valid_percent = 90;
        ready_percent = 90;
      end
      default: fail_now({"unknown test ", test_name});
    endcase
    if (test_name == "hold" && hold_name != "pix" && hold_name != "wb" && hold_name != "both")
      fail_now({"unknown hold ", hold_name});
    foreach (random_state[i]) begin
      random_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h0101_0101 * (i + 1);
      gap_left[i] = 0;
    end
    $display("test %s, case %s, seed %0d, period %0.3f ns", test_name, case_name, seed, period_ns);

    apply_reset(case_name);
    if (test_name == "hold")
      fork
        hold_outputs();
      join_none
    if (test_name == "reset")
      reset_in_traffic();

    complete_case();
    if (test_name == "hold" && holds_done != 3) begin
      final_errors++;
      $display("%0d holds of 3 done", holds_done);
    end
    if (resets_judged != resets_applied) begin
      final_errors++;
      $display("%0d resets judged of %0d", resets_judged, resets_applied);
    end

    // figures and verdict
    if (test_name == "workload") begin
      if (longest_interval == 0) begin
        final_errors++;
        $display("no tile interval measured");
      end else if (longest_interval > TILE_PERIOD) begin
        final_errors++;
        $display("tile interval %0d cycles, over %0d", longest_interval, TILE_PERIOD);
      end
      final_errors += frame_interval_errors;
      $display("FIGURE tile_interval_cycles %0d", longest_interval);
    end
    $display("FIGURE cycles %0d", done_cycle - start_cycle);
    $display("pix_out %0d words, %0d mismatches; wb_out %0d words, %0d mismatches; %0d protocol errors",
             pix_index, pix_mismatches, wb_index, wb_mismatches, protocol_errors);
    if (pix_mismatches == 0 && wb_mismatches == 0 && protocol_errors == 0 && final_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
