module stream_cases_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 32;
  localparam int HANG_CYCLES = 5000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int SHIFT_DELAY = 1500;
  localparam int SHIFT_CYCLES = 600;
  localparam int INPUT_DRAIN_CYCLES = 10000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int MISMATCH_LIMIT = 8;
  localparam realtime HALF_PERIOD = 0.329ns;

  // clock, reset and scan
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  initial forever #(HALF_PERIOD) clk = ~clk;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case streams
  // Bit 30, 64, 76, 36 or 38 is set at the first and last word that the counts promise and must
  // be cleared by the read, because a short or missing file only draws a warning.
  logic [30:0] tile_words [DEPTH];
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
  string case_name = "";
  string test_name = "";
  string run_name = "";

  // write DMA
  int lead = 0;
  bit serve_wb = 1'b0;
  int pix_ahead = 0;
  int wb_ahead = 0;
  int turns = 0;

  // stream state
  int cycle = 0;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int last_transfer = 0;
  int mismatches = 0;
  int violations = 0;
  int problems = 0;
  bit judging = 1'b0;
  bit watching = 1'b0;
  bit pix_held = 1'b0;
  bit wb_held = 1'b0;
  logic [35:0] pix_held_data;
  logic [37:0] wb_held_data;

  // reset edges
  int low_edges = 0;
  int high_edges = 0;
  int quiet_edges = 0;
  int resets_applied = 0;
  int resets_judged = 0;
  bit released = 1'b0;

  task automatic stop(input string reason);
    $display("%0d: %s", cycle, reason);
    $display("STREAMS tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d pix_out %0d/%0d wb_out %0d/%0d",
             tile_index, tile_count, luma_index, luma_count, acc_index, acc_count,
             pix_index, pix_count, wb_index, wb_count);
    $display("RESULT %s FAIL", run_name);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;

    // E0 is the first edge of a reset, F0 the first edge after it
    if (!rst_n) begin
      if (released) begin
        low_edges = 0;
        quiet_edges = 0;
      end
      released = 1'b0;
      low_edges++;
    end else if (!released) begin
      released = 1'b1;
      high_edges = 0;
    end else begin
      high_edges++;
    end

    // After E2 every ready and valid output is 0 until F2 has passed.
    if ((!rst_n && low_edges > 3) || (rst_n && low_edges != 0 && high_edges <= 2)) begin
      quiet_edges++;
      if ({tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid} !== 5'b0) begin
        violations++;
        $display("%0d: in reset: tile_in_ready %b luma_in_ready %b acc_in_ready %b pix_out_valid %b wb_out_valid %b, expected 0",
                 cycle, tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid);
      end
    end

    // F3 takes the header
    if (rst_n && low_edges != 0 && high_edges == 3) begin
      if (tile_in_ready !== 1'b1 || tile_in_valid !== 1'b1 || tile_index != 0) begin
        violations++;
        $display("%0d: at F3: tile_in_ready %b tile_in_valid %b word %0d, expected the header taken",
                 cycle, tile_in_ready, tile_in_valid, tile_index);
      end
      if (quiet_edges != RESET_CYCLES) begin
        violations++;
        $display("%0d: %0d edges in reset from E3 to F2, expected %0d", cycle, quiet_edges, RESET_CYCLES);
      end
      low_edges = 0;
      resets_judged++;
      judging = 1'b1;
      watching = 1'b1;
      last_transfer = cycle;
    end

    // handshake outputs
    if (judging && $isunknown({tile_in_ready, luma_in_ready, acc_in_ready, pix_out_valid, wb_out_valid})) begin
      violations++;
      $display("%0d: unknown handshake output", cycle);
    end
    if (judging && pix_held && (pix_out_valid !== 1'b1 || pix_out_data !== pix_held_data)) begin
      violations++;
      $display("%0d: pix_out word %0d withdrawn or changed before its transfer", cycle, pix_index);
    end
    if (judging && wb_held && (wb_out_valid !== 1'b1 || wb_out_data !== wb_held_data)) begin
      violations++;
      $display("%0d: wb_out word %0d withdrawn or changed before its transfer", cycle, wb_index);
    end
    pix_held = pix_out_valid === 1'b1 && pix_out_ready === 1'b0;
    pix_held_data = pix_out_data;
    wb_held = wb_out_valid === 1'b1 && wb_out_ready === 1'b0;
    wb_held_data = wb_out_data;

    // input transfers
    if (tile_in_valid && tile_in_ready === 1'b1) begin
      tile_index++;
      last_transfer = cycle;
    end
    if (luma_in_valid && luma_in_ready === 1'b1) begin
      luma_index++;
      last_transfer = cycle;
    end
    if (acc_in_valid && acc_in_ready === 1'b1) begin
      acc_index++;
      last_transfer = cycle;
    end

    // output transfers against the case
    if (pix_out_valid === 1'b1 && pix_out_ready) begin
      if (judging && pix_index >= pix_count) begin
        mismatches++;
        $display("%0d: pix_out word %0d of %s is extra: %09h", cycle, pix_index, case_name, pix_out_data);
      end else if (judging && pix_out_data !== pix_expected[pix_index][35:0]) begin
        mismatches++;
        $display("%0d: pix_out word %0d of %s: expected %09h, received %09h",
                 cycle, pix_index, case_name, pix_expected[pix_index][35:0], pix_out_data);
      end
      pix_index++;
      last_transfer = cycle;
    end
    if (wb_out_valid === 1'b1 && wb_out_ready) begin
      if (judging && wb_index >= wb_count) begin
        mismatches++;
        $display("%0d: wb_out word %0d of %s is extra: %010h", cycle, wb_index, case_name, wb_out_data);
      end else if (judging && wb_out_data !== wb_expected[wb_index][37:0]) begin
        mismatches++;
        $display("%0d: wb_out word %0d of %s: expected %010h, received %010h",
                 cycle, wb_index, case_name, wb_expected[wb_index][37:0], wb_out_data);
      end
      wb_index++;
      last_transfer = cycle;
    end

    // every source from its head again on E3
    if (!rst_n && low_edges == 4) begin
      tile_index = 0;
      luma_index = 0;
      acc_index = 0;
      pix_index = 0;
      wb_index = 0;
      serve_wb = 1'b0;
    end
    if ((!rst_n && low_edges == 4) || !tile_in_valid || tile_in_ready) begin
      tile_in_valid <= tile_index < tile_count;
      tile_in_data <= tile_words[tile_index][29:0];
    end
    if ((!rst_n && low_edges == 4) || !luma_in_valid || luma_in_ready) begin
      luma_in_valid <= luma_index < luma_count;
      luma_in_data <= luma_words[luma_index][63:0];
    end
    if ((!rst_n && low_edges == 4) || !acc_in_valid || acc_in_ready) begin
      acc_in_valid <= acc_index < acc_count;
      acc_in_data <= acc_words[acc_index][75:0];
    end

    // write DMA serving one stream until it leads by the set number of words
    if (test_name == "lead") begin
      if (!serve_wb && pix_index - wb_index >= lead) begin
        serve_wb = 1'b1;
        turns++;
      end else if (serve_wb && wb_index - pix_index >= lead) begin
        serve_wb = 1'b0;
        turns++;
      end
      if (judging && pix_index - wb_index > pix_ahead)
        pix_ahead = pix_index - wb_index;
      if (judging && wb_index - pix_index > wb_ahead)
        wb_ahead = wb_index - pix_index;
      pix_out_ready <= !serve_wb || pix_index >= pix_count || wb_index >= wb_count;
      wb_out_ready <= serve_wb || pix_index >= pix_count || wb_index >= wb_count;
    end

    // watchdogs
    if (mismatches >= MISMATCH_LIMIT)
      stop("too many mismatches");
    if (watching && cycle - last_transfer > HANG_CYCLES)
      stop($sformatf("hang: no transfer on any port for %0d cycles, pix_out %0d and wb_out %0d words taken",
                     HANG_CYCLES, pix_index, wb_index));
    if (cycle > CYCLE_LIMIT)
      stop($sformatf("run longer than %0d cycles", CYCLE_LIMIT));
  end

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    foreach (counts[i])
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    foreach (counts[i])
      if (counts[i] == 33'd0 || counts[i] > 33'(DEPTH))
        stop($sformatf("%scounts.hex missing or line %0d out of range", folder, i + 1));
    tile_count = int'(counts[0]);
    luma_count = int'(counts[1]);
    acc_count = int'(counts[2]);
    pix_count = int'(counts[3]);
    wb_count = int'(counts[4]);

    tile_words[0][30] = 1'b1;
    tile_words[tile_count - 1][30] = 1'b1;
    luma_words[0][64] = 1'b1;
    luma_words[luma_count - 1][64] = 1'b1;
    acc_words[0][76] = 1'b1;
    acc_words[acc_count - 1][76] = 1'b1;
    pix_expected[0][36] = 1'b1;
    pix_expected[pix_count - 1][36] = 1'b1;
    wb_expected[0][38] = 1'b1;
    wb_expected[wb_count - 1][38] = 1'b1;

    $readmemh({folder, "tile_in.hex"}, tile_words);
    $readmemh({folder, "luma_in.hex"}, luma_words);
    $readmemh({folder, "acc_in.hex"}, acc_words);
    $readmemh({folder, "pix_out.hex"}, pix_expected);
    $readmemh({folder, "wb_out.hex"}, wb_expected);

    if (tile_words[0][30] || tile_words[tile_count - 1][30])
      stop({folder, "tile_in.hex missing or short"});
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

  // rst_n low for exactly 32 edges from the next one
  task automatic apply_reset();
    resets_applied++;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (resets_applied == 1) begin
      $timeformat(-12, 0, "", 0);
      $display("RELEASE %0t", $realtime);
    end
  endtask

  // every output word delivered and every input word taken, then silence
  task automatic complete_case();
    int waited;
    while (pix_index < pix_count || wb_index < wb_count)
      @(negedge clk);
    watching = 1'b0;
    waited = 0;
    while ((tile_index != tile_count || luma_index != luma_count || acc_index != acc_count)
           && waited < INPUT_DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (tile_index != tile_count || luma_index != luma_count || acc_index != acc_count) begin
      problems++;
      $display("%0d: inputs left over: tile_in %0d/%0d luma_in %0d/%0d acc_in %0d/%0d", cycle,
               tile_index, tile_count, luma_index, luma_count, acc_index, acc_count);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // The write DMA serves one stream until that stream has taken +lead words more than the other,
  // then turns to the other. A stream that has delivered the whole case frees the other.
  task automatic lead_test();
    apply_reset();
    complete_case();
    $display("LEAD %0d pix_out ahead %0d wb_out ahead %0d turns %0d", lead, pix_ahead, wb_ahead, turns);
  endtask

  // A shift in mid-traffic leaves the state undefined. The reset after it must clear every
  // handshake, and the case sent again from its head must come out whole. Output words from the
  // first shift edge to F2 are not judged.
  task automatic scan_test();
    apply_reset();
    repeat (SHIFT_DELAY) @(negedge clk);
    $display("SHIFT cycle %0d tile_in %0d/%0d pix_out %0d/%0d wb_out %0d/%0d",
             cycle + 1, tile_index, tile_count, pix_index, pix_count, wb_index, wb_count);
    judging = 1'b0;
    watching = 1'b0;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      scan_in = 16'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    apply_reset();
    complete_case();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    run_name = test_name;
    if (test_name == "lead") begin
      if (!$value$plusargs("lead=%d", lead) || lead < 1 || lead > 32)
        stop("+lead must give a lead of 1 to 32 words");
      run_name = $sformatf("lead_%0d", lead);
    end
    $display("test %s, case %s", run_name, case_name);
    load_case(case_name);
    case (test_name)
      "lead": lead_test();
      "scan": scan_test();
      default: stop({"unknown test ", test_name});
    endcase

    if (resets_judged != resets_applied) begin
      problems++;
      $display("%0d: %0d resets judged of %0d", cycle, resets_judged, resets_applied);
    end
    $display("SUMMARY cycles %0d pix_out %0d/%0d wb_out %0d/%0d mismatches %0d violations %0d problems %0d",
             cycle, pix_index, pix_count, wb_index, wb_count, mismatches, violations, problems);
    if (mismatches == 0 && violations == 0 && problems == 0)
      $display("RESULT %s PASS", run_name);
    else
      $display("RESULT %s FAIL", run_name);
    $finish;
  end

endmodule
