module blend_latency_tb;

  localparam int DEPTH = 65536;
  localparam int RESET_CYCLES = 32;
  localparam int CYCLE_LIMIT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.329ns clk = ~clk;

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

  // case streams
  logic [29:0] tile_words [DEPTH];
  logic [63:0] luma_words [DEPTH];
  logic [75:0] acc_words [DEPTH];
  logic [31:0] counts [5];
  string folder;
  int tile_index = 0;
  int luma_index = 0;
  int acc_index = 0;
  int pix_index = 0;
  int wb_index = 0;
  int cycle = 0;

  // Each read is queued with the cycle in which the tile buffer takes it. The
  // blend emits eight pixels per read in read order, so output pixel n
  // belongs to read n / 8.
  int read_cycle [$];
  int read_count = 0;
  int pixel_count = 0;
  int first_cycle;

  always @(posedge clk) begin
    cycle++;

    if (rst_n) begin
      if (dut.u_tile_buffer.blend_read === 1'b1) begin
        read_cycle.push_back(cycle);
        read_count++;
      end
      if (dut.u_blend.pixel_valid === 1'b1) begin
        if (read_cycle.size() == 0) begin
          $display("FAULT pixel %0d in cycle %0d has no read", pixel_count, cycle);
        end else if (pixel_count % 8 == 0) begin
          first_cycle = cycle - read_cycle[0];
        end else if (pixel_count % 8 == 7) begin
          $display("READ %0d cycle %0d first %0d eighth %0d", pixel_count / 8, read_cycle[0],
                   first_cycle, cycle - read_cycle[0]);
          void'(read_cycle.pop_front());
        end
        pixel_count++;
      end
      if ($isunknown({dut.u_tile_buffer.blend_read, dut.u_blend.pixel_valid}))
        $display("FAULT unknown read or pixel valid in cycle %0d", cycle);
    end

    // every input offered as soon as the block takes it
    if (tile_in_valid && tile_in_ready)
      tile_index++;
    if (luma_in_valid && luma_in_ready)
      luma_index++;
    if (acc_in_valid && acc_in_ready)
      acc_index++;
    if (pix_out_valid)
      pix_index++;
    if (wb_out_valid)
      wb_index++;
    tile_in_valid <= rst_n && tile_index < counts[0];
    tile_in_data <= tile_words[tile_index];
    luma_in_valid <= rst_n && luma_index < counts[1];
    luma_in_data <= luma_words[luma_index];
    acc_in_valid <= rst_n && acc_index < counts[2];
    acc_in_data <= acc_words[acc_index];
  end

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    counts = '{default: '0};
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/tile_in.hex"}, tile_words);
    $readmemh({folder, "/luma_in.hex"}, luma_words);
    $readmemh({folder, "/acc_in.hex"}, acc_words);
    $display("CASE %s tile %0d luma %0d acc %0d pixels %0d", folder, counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] == 0 || counts[3] == 0) begin
      $display("FAULT case %s not read", folder);
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $timeformat(-12, 0, "", 0);
    $display("RELEASE %0t", $realtime);

    while (pix_index < counts[3] && cycle < CYCLE_LIMIT)
      @(negedge clk);
    repeat (100) @(negedge clk);
    $display("DONE cycles %0d reads %0d pixels %0d outputs %0d expected %0d unmatched %0d",
             cycle, read_count, pixel_count, pix_index, counts[3], read_cycle.size());
    $finish;
  end

endmodule
