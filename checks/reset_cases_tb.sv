module reset_cases_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int SEARCH_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int INPUT_DRAIN_CYCLES = 10000;
  localparam int MISMATCH_LIMIT = 8;

  localparam int TILE_STREAM = 0;
  localparam int LUMA_STREAM = 1;
  localparam int ACC_STREAM = 2;
  localparam int PIX_STREAM = 3;
  localparam int WB_STREAM = 4;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.658;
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
  logic pix_out_ready = 1'b1;
  logic [37:0] wb_out_data;
  logic wb_out_valid;
  logic wb_out_ready = 1'b1;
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

  // case streams
  // The top bit of each array is set at the first and last word that the
  // counts promise and must be cleared by the read, because a short or
  // missing file only draws a warning.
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
  string test_name;
  string case_name = "";

  // control
  bit restart_request = 1'b0;
  int resets_applied = 0;
  int case_problems = 0;

  // stream state
  int cycle = 0;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int mismatches = 0;
  int violations = 0;
  int last_output = 0;
  int low_edges = 0;
  int high_edges = 0;
  int quiet_edges = 0;
  int resets_judged = 0;
  bit quiet = 1'b0;
  bit judging = 1'b0;
  bit first_tile_pending = 1'b0;

  // what the last reset cut
  int cut_words [5] = '{default: 0};
  int taken_on_cut [5] = '{default: 0};
  int e0_tile_word = -1;
  bit e0_tile_taken = 1'b0;
  bit e0_luma_taken = 1'b0;
  int pix_before_reset = 0;
  int wb_before_reset = 0;

  task automatic stop(input string reason);
    $display("%0d: %s", cycle, reason);
    $display("STREAMS tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d pix_out %0d/%0d wb_out %0d/%0d",
             tile_index, tile_count, luma_index, luma_count, acc_index, acc_count,
             pix_index, pix_count, wb_index, wb_count);
    $display("RESULT %s FAIL", test_name);
    $finish;
  endtask

  function automatic string edge_name();
    if (!rst_n)
      return $sformatf("E%0d", low_edges - 1);
    return $sformatf("F%0d", high_edges - 1);
  endfunction

  always @(posedge clk) begin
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

    // transfers on E0 to E2 belong to the traffic that the reset cuts off
    if (!rst_n && low_edges == 1) begin
      e0_tile_word = tile_index;
      e0_tile_taken = tile_in_valid && tile_in_ready;
      e0_luma_taken = luma_in_valid && luma_in_ready;
    end
    if (!rst_n && low_edges <= 3) begin
      cut_words[TILE_STREAM] += tile_in_valid && tile_in_ready;
      cut_words[LUMA_STREAM] += luma_in_valid && luma_in_ready;
      cut_words[ACC_STREAM] += acc_in_valid && acc_in_ready;
      cut_words[PIX_STREAM] += pix_out_valid && pix_out_ready;
      cut_words[WB_STREAM] += wb_out_valid && wb_out_ready;
    end
    if (!rst_n && low_edges == 4) begin
      taken_on_cut = cut_words;
      cut_words = '{default: 0};
      pix_before_reset = pix_index;
      wb_before_reset = wb_index;
    end

    // handshake outputs
    if (quiet && {tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 5'b0) begin
      violations++;
      $display("%0d: at %s: tile_in_ready %b luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b, expected 0",
               cycle, edge_name(), tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
    end
    if (judging && !quiet && $isunknown({tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid})) begin
      violations++;
      $display("%0d: unknown handshake output", cycle);
    end
    if (first_tile_pending && {luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 4'b0) begin
      violations++;
      $display("%0d: before the first tile word: luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b, expected 0",
               cycle, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
    end

    // header taken on F3, reset judged
    if (rst_n && high_edges == 4) begin
      if (tile_in_ready !== 1'b1 || tile_in_valid !== 1'b1 || tile_index != 0) begin
        violations++;
        $display("%0d: at F3: tile_in_ready %b tile_in_valid %b word %0d, expected the header taken",
                 cycle, tile_in_ready, tile_in_valid, tile_index);
      end
      if (quiet_edges != RESET_CYCLES) begin
        violations++;
        $display("%0d: %0d edges judged quiet from E3 to F2, expected %0d", cycle, quiet_edges, RESET_CYCLES);
      end
      resets_judged++;
      quiet_edges = 0;
      low_edges = 0;
      high_edges = 0;
      judging = 1'b1;
    end

    // input transfers
    if (tile_in_valid && tile_in_ready) begin
      if (tile_marks[tile_index][3:0] == 4'd2)
        first_tile_pending = 1'b0;
      tile_index++;
    end
    if (luma_in_valid && luma_in_ready)
      luma_index++;
    if (acc_in_valid && acc_in_ready)
      acc_index++;

    // output transfers against the loaded case
    if (pix_out_valid && pix_out_ready) begin
      if (pix_index >= pix_count) begin
        mismatches++;
        $display("%0d: pix_out word %0d of %s is extra: %09h", cycle, pix_index, case_name, pix_out_data);
      end else if (pix_out_data !== pix_expected[pix_index][35:0]) begin
        mismatches++;
        if (mismatches <= MISMATCH_LIMIT)
          $display("%0d: pix_out word %0d of %s: expected %09h (Y %0d Cb %0d Cr %0d), received %09h (Y %0d Cb %0d Cr %0d)",
                   cycle, pix_index, case_name, pix_expected[pix_index][35:0],
                   pix_expected[pix_index][11:0], pix_expected[pix_index][23:12], pix_expected[pix_index][35:24],
                   pix_out_data, pix_out_data[11:0], pix_out_data[23:12], pix_out_data[35:24]);
      end
      pix_index++;
      last_output = cycle;
    end
    if (wb_out_valid && wb_out_ready) begin
      if (wb_index >= wb_count) begin
        mismatches++;
        $display("%0d: wb_out word %0d of %s is extra: %010h", cycle, wb_index, case_name, wb_out_data);
      end else if (wb_out_data !== wb_expected[wb_index][37:0]) begin
        mismatches++;
        if (mismatches <= MISMATCH_LIMIT)
          $display("%0d: wb_out word %0d of %s: expected %010h (Y %0d Cb %0d Cr %0d), received %010h (Y %0d Cb %0d Cr %0d)",
                   cycle, wb_index, case_name, wb_expected[wb_index][37:0],
                   wb_expected[wb_index][13:0], wb_expected[wb_index][25:14], wb_expected[wb_index][37:26],
                   wb_out_data, wb_out_data[13:0], wb_out_data[25:14], wb_out_data[37:26]);
      end
      wb_index++;
      last_output = cycle;
    end

    // every source offers a word in every cycle, from its head again on E3
    if (restart_request) begin
      tile_index = 0;
      luma_index = 0;
      acc_index = 0;
      pix_index = 0;
      wb_index = 0;
      last_output = cycle;
      first_tile_pending = 1'b1;
    end
    if (restart_request || !tile_in_valid || tile_in_ready) begin
      tile_in_valid <= tile_index < tile_count;
      tile_in_data <= tile_words[tile_index][29:0];
    end
    if (restart_request || !luma_in_valid || luma_in_ready) begin
      luma_in_valid <= luma_index < luma_count;
      luma_in_data <= luma_words[luma_index][63:0];
    end
    if (restart_request || !acc_in_valid || acc_in_ready) begin
      acc_in_valid <= acc_index < acc_count;
      acc_in_data <= acc_words[acc_index][75:0];
    end

    // watchdog
    if (mismatches >= MISMATCH_LIMIT)
      stop("too many mismatches");
    if ((pix_index < pix_count || wb_index < wb_count) && cycle - last_output > IDLE_LIMIT)
      stop($sformatf("no output transfer for %0d cycles", IDLE_LIMIT));
    if (cycle > CYCLE_LIMIT)
      stop($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
  end

  // the configuration's own cases carry a prefix (wide_ at 48 columns)
  task automatic load_case(input string name);
    string folder;
    string prefix;
    if (!$value$plusargs("case_prefix=%s", prefix))
      prefix = "";
    folder = {"tests/cases/", prefix, name, "/"};
    case_name = name;

    foreach (counts[i])
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    foreach (counts[i])
      if (counts[i] == 33'd0 || counts[i] > 33'(DEPTH))
        stop($sformatf("%scounts.hex missing or line %0d out of range", folder, i + 1));
    tile_count = int'(counts[TILE_STREAM]);
    luma_count = int'(counts[LUMA_STREAM]);
    acc_count = int'(counts[ACC_STREAM]);
    pix_count = int'(counts[PIX_STREAM]);
    wb_count = int'(counts[WB_STREAM]);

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
      stop({folder, "tile_in.hex missing or short"});
    if (tile_marks[0][4] || tile_marks[tile_count - 1][4])
      stop({folder, "tile_mark.hex missing or short"});
    if (luma_words[0][64] || luma_words[luma_count - 1][64])
      stop({folder, "luma_in.hex missing or short"});
    if (acc_words[0][76] || acc_words[acc_count - 1][76])
      stop({folder, "acc_in.hex missing or short"});
    if (pix_expected[0][36] || pix_expected[pix_count - 1][36])
      stop({folder, "pix_out.hex missing or short"});
    if (wb_expected[0][38] || wb_expected[wb_count - 1][38])
      stop({folder, "wb_out.hex missing or short"});
    $display("CASE %s tile %0d luma %0d acc %0d pix %0d wb %0d",
             name, tile_count, luma_count, acc_count, pix_count, wb_count);
  endtask

  // Reset for exactly 32 edges from the next one. The new case is loaded
  // after E2, so that output words taken on E0 to E2 are still checked
  // against the case that the reset cuts.
  task automatic apply_reset(input string name);
    resets_applied++;
    rst_n = 1'b0;
    @(posedge clk);
    repeat (3) @(negedge clk);
    load_case(name);
    restart_request = 1'b1;
    @(negedge clk);
    restart_request = 1'b0;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    rst_n = 1'b1;
    if (resets_applied == 1) begin
      $timeformat(-12, 0, "", 0);
      $display("RELEASE %0t", $realtime);
    end
  endtask

  // every output word delivered and every input word taken, then silence
  // In a frame without gain the 48-column block does not wait for accumulator strips, so its
  // output can end before the last acc_in words are taken: the inputs get a drain time of their own.
  task automatic complete_case();
    int waited;
    while (pix_index < pix_count || wb_index < wb_count)
      @(negedge clk);
    waited = 0;
    while ((tile_index != tile_count || luma_index != luma_count || acc_index != acc_count)
           && waited < INPUT_DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (tile_index != tile_count || luma_index != luma_count || acc_index != acc_count) begin
      case_problems++;
      $display("%0d: inputs left over: tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d", cycle,
               tile_index, tile_count, luma_index, luma_count, acc_index, acc_count);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // first tile_in word of the packet of a frame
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

  // Output words of the tiles ahead of a packet. A tile of R rows of 36
  // words gives 32 (R - 4) output words.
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
    return 32 * (words / 36) - 128 * tiles;
  endfunction

  task automatic report_cut();
    $display("CUT taken tile_in %0d luma_in %0d acc_in %0d pix_out %0d wb_out %0d",
             taken_on_cut[TILE_STREAM], taken_on_cut[LUMA_STREAM], taken_on_cut[ACC_STREAM],
             taken_on_cut[PIX_STREAM], taken_on_cut[WB_STREAM]);
  endtask

  // A luma_in word is taken on E0 in the second frame of restart, and the
  // source holds valid, so E1 and E2 take the words after it where ready
  // stays high. A word that the block kept would shift every strip after it.
  task automatic luma_cut();
    int point;
    int waited;
    apply_reset("restart");
    point = luma_count * 3 / 4;
    waited = 0;
    while (!(luma_index >= point && luma_in_valid && luma_in_ready)) begin
      @(negedge clk);
      if (++waited > SEARCH_LIMIT)
        stop($sformatf("no luma_in transfer from word %0d on", point));
    end
    $display("%0d: reset at luma_in word %0d, tile_in word %0d, pix_out word %0d",
             cycle, luma_index, tile_index, pix_index);
    apply_reset("restart");
    report_cut();
    if (!e0_luma_taken || taken_on_cut[LUMA_STREAM] == 0) begin
      case_problems++;
      $display("no luma_in word taken on E0");
    end
    complete_case();
  endtask

  // The reset takes write 22 of the 44 writes of the third packet of
  // reset_header on E0. The tile source does not wait at the packet, so the
  // two tiles of the frame before are still in the block.
  task automatic packet_cut();
    int head;
    int point;
    int writes;
    int ahead;
    int waited;
    apply_reset("reset_header");
    head = packet_start(2);
    if (head < 0)
      stop("reset_header has no third frame");
    writes = int'(tile_words[head][7:0]);
    point = head + writes / 2;
    ahead = outputs_before(head);
    waited = 0;
    while (!(tile_index >= point && tile_in_valid && tile_in_ready)) begin
      @(negedge clk);
      if (++waited > SEARCH_LIMIT)
        stop($sformatf("tile_in word %0d not reached", point));
    end
    $display("%0d: reset at tile_in word %0d, pix_out word %0d, wb_out word %0d",
             cycle, tile_index, pix_index, wb_index);
    apply_reset("reset_middle");
    report_cut();
    $display("CUT write %0d of %0d taken %0d output pix_out %0d wb_out %0d of %0d",
             e0_tile_word - head, writes, e0_tile_taken, pix_before_reset, wb_before_reset, ahead);
    if (!e0_tile_taken || e0_tile_word != point) begin
      case_problems++;
      $display("E0 did not take write %0d of the packet", point - head);
    end
    if (pix_before_reset >= ahead || wb_before_reset >= ahead) begin
      case_problems++;
      $display("the frames ahead of the packet had left the block by E2");
    end
    complete_case();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, period %0.3f ns", test_name, period_ns);
    case (test_name)
      "luma_cut": luma_cut();
      "packet_cut": packet_cut();
      default: stop({"unknown test ", test_name});
    endcase

    if (resets_judged != resets_applied) begin
      case_problems++;
      $display("%0d resets judged of %0d", resets_judged, resets_applied);
    end
    $display("SUMMARY cycles %0d pix_out %0d wb_out %0d mismatches %0d violations %0d problems %0d",
             cycle, pix_index, wb_index, mismatches, violations, case_problems);
    if (mismatches == 0 && violations == 0 && case_problems == 0)
      $display("RESULT %s PASS", test_name);
    else
      $display("RESULT %s FAIL", test_name);
    $finish;
  end

endmodule
